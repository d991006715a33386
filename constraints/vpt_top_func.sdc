# vpt_top, functional mode

# Clocks
create_clock -name core_clk -period 8.70 [get_ports core_clk]
create_clock -name sample_clk -period 97.75 [get_ports sample_clk]
create_clock -name hclk -period 16.67 [get_ports hclk]

# Scan is off in functional operation, so the test pins are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan port budget, as the partition's link budget
set scan_budget 4.2

source [file join [file dirname [info script]] vpt_top_ports.sdc]

# Asynchronous resets
# core_rst_n and sample_rst_n may change at any time and reach only the first stages of their reset
# synchronizers, so we bound them like a crossing and drop their removal check.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]

# Clock crossings
# Every path between two of the three asynchronous clocks ends in a two-flop synchronizer or carries data
# that a synchronized flag qualifies. We bound each by one core period, the shortest of the three, and drop
# its hold check: the data then settles within one period of its destination clock, before the flag.

# Sample FIFO words and write pointer, sample reset level
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Sample FIFO read pointer and ready flag, core reset into the sample side
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Host request, address and write data
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Host acknowledge, read data and core-ready flag
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
