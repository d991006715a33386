# Sign-off of the vpt_part partition in release 1.4, whose bench runs around the patched top
include = "signoff/vpt_part.limits.toml"
design = "build/eco/vpt_part.json"

[files]
synth = "build/vpt_part/synth/vpt_part.v"
def = "build/vpt_part/final.def"
gds = "build/vpt_part/final.gds"

# Release 1.4 changes only the top, so the partition's layout is the base's own file. That leaves no start
# to compare it with: sign-off refuses a [frozen] table whose start is the final layout itself.

# The layout reads the kit's own LEF views, whose via rules are named otherwise than in the flow platform's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Context SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Ring and loop SRAMs of the top, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vpt_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpt_part_shift.sdc"]

# Partition port budgets
# Every data port is registered on both sides of the boundary with only wire between, so each level
# takes half of the core period after setup uncertainty. The hold sides allow the other level's
# register 0.2 ns from the mean clock arrival.
[[timing.port]]
name = ["*"]
input_ns = [-0.1, 3.87]
output_ns = [-0.2, 3.87]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Test mode at the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizer and its test bypass sit at the top, which hands each partition a synchronized rst_n; the pin stays so that the partition has the test pins of the plan"
