# Valerian-VPT correlator partition, one model placed four times in vpt_top
kind = "block"
kit = "ihp-sg13g2"

# Twice the partition's estimate of 17,000 cells
cells = 34000

[limits]
# The 3% static drop per rail is shared with the top, whose drop adds to this one
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.70

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Outline frozen with the RTL: 1,519.56 x 759.78 um, 53% utilization of the finished layout
[[goal]]
figure = "die_area_um2"
max = 1155000
