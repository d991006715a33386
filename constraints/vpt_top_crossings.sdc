# vpt_top clock crossings, the same in both modes

# Every path between two of the three asynchronous clocks ends in a two-flop synchronizer or carries data
# that a synchronized flag qualifies. Each is bounded by one functional core period, the shortest of the three, and loses
# its hold check: the data then settles within one period of its destination clock, before the flag.

# Sample FIFO words and write pointer, sample reset level
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Sample FIFO read pointer and ready flag, core reset into the sample side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Host request, address and write data
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Host acknowledge, read data and core-ready flag
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
