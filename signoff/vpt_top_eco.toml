# Sign-off of vpt_top release 1.4: the loop gains' epoch copies, wired in metal alone on the base's routed top
include = "signoff/vpt_top.limits.toml"
design = "build/eco/design.json"

# The top's decks and flat timing run long on a die of 8.6 mm2
patience = 4

[files]
synth = "build/eco/synth/vpt_top.v"
def = "build/eco/src/build/vpt_top/final.def"
gds = "build/eco/src/build/vpt_top/final.gds"

# Every cell of the base and its fill stays where it is; only wiring changes. The rewired nets are routed
# again below TopMetal1, which the top's own signal routing reaches, so the top metals and their vias keep
# the base's masks. The metals from Metal1 to Metal5 and their vias change: the nets that lose loads to the
# copies have wires up to Metal5 in the base, and every rewired net is routed afresh.
[frozen]
start = "build/vpt_top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only ECO of the base's routed top, whose cells, outline and pins the chip uses"

# The ECO's own targets: no cell added, removed, moved or resized, and the rewired nets with the few
# neighbours that the router moves aside
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# The layout reads the kit's own LEF views, whose via rules are named otherwise than in the flow platform's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# SRAMs: the ring and loop stores at the top, and the context SRAMs inside each partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Partition
[[macro]]
name = "vpt_part"
lef = "build/vpt_part/vpt_part.lef"
gds = "build/vpt_part/final.gds"
lib = { slow = "build/vpt_part/vpt_part_slow.lib", typical = "build/vpt_part/vpt_part_typ.lib", fast = "build/vpt_part/vpt_part_fast.lib" }

# The extra rules run on one core and took 2.6 hours on this die, so the whole run leaves them out,
# as a release does at this size
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vpt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpt_top_shift.sdc"]

# Scan port budgets, half of each mode's core period after setup uncertainty
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.87]
output_ns = [0.0, 3.87]

[[timing.port]]
name = ["scan_in*", "scan_out*", "core_rst_n", "sample_rst_n"]
modes = ["shift"]
input_ns = [0.0, 24.8]
output_ns = [0.0, 24.8]

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name = ["sample_i*", "sample_q*"]
modes = ["shift"]
input_ns = [0.0, 44.0]

# hresetn is released in step with hclk, so it takes the budget of the other AHB inputs
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["irq_*"]
modes = ["shift"]
output_ns = [0.0, 4.3]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_pointer", "u_sample_fifo.read_pointer"]
reason = "Gray-coded pointers of the sample FIFO, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.host_req", "u_host_bridge.host_ack"]
reason = "request and acknowledge of the four-phase handshake between hclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_release.q"]
to = ["u_ahb_slave.u_core_sync.meta*"]
reason = "the core-ready flag, which is the synchronized core reset, into the AHB slave's two-flop synchronizer on hclk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_release.q", "u_sample_fifo.u_sample_reset_sync.q"]
reason = "the synchronized core reset into the sample side of the FIFO; the sample reset level back into sample_clk as the read side's ready flag"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n"]
modes = ["func"]
reason = "outside reset pins, released through two-flop reset synchronizers; the sample reset level also enters core_clk through one"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.host_addr", "u_ahb_slave.host_wdata", "u_ahb_slave.host_write"]
reason = "address, data and direction that the AHB slave holds while its request is raised; the bridge takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.host_rdata"]
reason = "read data that the bridge holds while it acknowledges; the slave takes it on the synchronized acknowledge"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ are served alike, so htrans[1] alone decides"

[power]
# Written by flow/power_feed.py from build/vpt_top/final.def: both ends of every TopMetal2 strap at the
# outline, where the chip's grid joins the block
sources.VDD = [
  ["TopMetal2", 1.000, 83.780], ["TopMetal2", 3588.110, 83.780],
  ["TopMetal2", 1.000, 183.780], ["TopMetal2", 3588.110, 183.780],
  ["TopMetal2", 1.000, 283.780], ["TopMetal2", 3588.110, 283.780],
  ["TopMetal2", 1.000, 383.780], ["TopMetal2", 3588.110, 383.780],
  ["TopMetal2", 1.000, 483.780], ["TopMetal2", 3588.110, 483.780],
  ["TopMetal2", 1.000, 583.780], ["TopMetal2", 3588.110, 583.780],
  ["TopMetal2", 1.000, 683.780], ["TopMetal2", 3588.110, 683.780],
  ["TopMetal2", 1.000, 783.780], ["TopMetal2", 3588.110, 783.780],
  ["TopMetal2", 1.000, 883.780], ["TopMetal2", 3588.110, 883.780],
  ["TopMetal2", 1.000, 983.780], ["TopMetal2", 3588.110, 983.780],
  ["TopMetal2", 1.000, 1083.780], ["TopMetal2", 3588.110, 1083.780],
  ["TopMetal2", 1.000, 1183.780], ["TopMetal2", 3588.110, 1183.780],
  ["TopMetal2", 1.000, 1283.780], ["TopMetal2", 3588.110, 1283.780],
  ["TopMetal2", 1.000, 1383.780], ["TopMetal2", 3588.110, 1383.780],
  ["TopMetal2", 1.000, 1483.780], ["TopMetal2", 3588.110, 1483.780],
  ["TopMetal2", 1.000, 1583.780], ["TopMetal2", 3588.110, 1583.780],
  ["TopMetal2", 1.000, 1683.780], ["TopMetal2", 3588.110, 1683.780],
  ["TopMetal2", 1.000, 1783.780], ["TopMetal2", 3588.110, 1783.780],
  ["TopMetal2", 1.000, 1883.780], ["TopMetal2", 3588.110, 1883.780],
  ["TopMetal2", 1.000, 1983.780], ["TopMetal2", 3588.110, 1983.780],
  ["TopMetal2", 1.000, 2083.780], ["TopMetal2", 3588.110, 2083.780],
  ["TopMetal2", 1.000, 2183.780], ["TopMetal2", 3588.110, 2183.780],
  ["TopMetal2", 1.000, 2283.780], ["TopMetal2", 3588.110, 2283.780],
  ["TopMetal2", 1.000, 2383.780], ["TopMetal2", 3588.110, 2383.780],
]
sources.VSS = [
  ["TopMetal2", 1.000, 33.780], ["TopMetal2", 3588.110, 33.780],
  ["TopMetal2", 1.000, 133.780], ["TopMetal2", 3588.110, 133.780],
  ["TopMetal2", 1.000, 233.780], ["TopMetal2", 3588.110, 233.780],
  ["TopMetal2", 1.000, 333.780], ["TopMetal2", 3588.110, 333.780],
  ["TopMetal2", 1.000, 433.780], ["TopMetal2", 3588.110, 433.780],
  ["TopMetal2", 1.000, 533.780], ["TopMetal2", 3588.110, 533.780],
  ["TopMetal2", 1.000, 633.780], ["TopMetal2", 3588.110, 633.780],
  ["TopMetal2", 1.000, 733.780], ["TopMetal2", 3588.110, 733.780],
  ["TopMetal2", 1.000, 833.780], ["TopMetal2", 3588.110, 833.780],
  ["TopMetal2", 1.000, 933.780], ["TopMetal2", 3588.110, 933.780],
  ["TopMetal2", 1.000, 1033.780], ["TopMetal2", 3588.110, 1033.780],
  ["TopMetal2", 1.000, 1133.780], ["TopMetal2", 3588.110, 1133.780],
  ["TopMetal2", 1.000, 1233.780], ["TopMetal2", 3588.110, 1233.780],
  ["TopMetal2", 1.000, 1333.780], ["TopMetal2", 3588.110, 1333.780],
  ["TopMetal2", 1.000, 1433.780], ["TopMetal2", 3588.110, 1433.780],
  ["TopMetal2", 1.000, 1533.780], ["TopMetal2", 3588.110, 1533.780],
  ["TopMetal2", 1.000, 1633.780], ["TopMetal2", 3588.110, 1633.780],
  ["TopMetal2", 1.000, 1733.780], ["TopMetal2", 3588.110, 1733.780],
  ["TopMetal2", 1.000, 1833.780], ["TopMetal2", 3588.110, 1833.780],
  ["TopMetal2", 1.000, 1933.780], ["TopMetal2", 3588.110, 1933.780],
  ["TopMetal2", 1.000, 2033.780], ["TopMetal2", 3588.110, 2033.780],
  ["TopMetal2", 1.000, 2133.780], ["TopMetal2", 3588.110, 2133.780],
  ["TopMetal2", 1.000, 2233.780], ["TopMetal2", 3588.110, 2233.780],
  ["TopMetal2", 1.000, 2333.780], ["TopMetal2", 3588.110, 2333.780],
]
