# Valerian-VPT top level with four vpt_part partitions
kind = "block"
kit = "ihp-sg13g2"

# Twice the top level's own estimate of 13,000 cells
cells = 26000

[limits]
# The 3% static drop per rail is shared with the partition, whose drop adds to this one
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.70

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 97.75
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.67
uncertainty_ns = [0.05, 0.26]

# Scan shift at 20 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Samples from the front end
[[timing.port]]
name = "sample_i*"
modes = ["func"]
input_ns = [0.0, 44.0]

[[timing.port]]
name = "sample_q*"
modes = ["func"]
input_ns = [0.0, 44.0]

# AHB-Lite inputs
[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [0.0, 8.0]

# AHB-Lite outputs
[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 8.0]

# Interrupts on the core clock
[[timing.port]]
name = "irq_*"
modes = ["func"]
output_ns = [0.0, 4.3]

# Every port, clocks and scan included, in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Real-time throughput: one epoch's work within 1 ms of core cycles
[[goal]]
figure = "bench_epoch_cycles"
max = 115000

# Outline frozen with the RTL: 3,589.11 x 2,392.74 um (3:2), set by the partitions, keep-out and spine
[[goal]]
figure = "die_area_um2"
max = 8590000
