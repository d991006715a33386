# vpt_top, scan shift mode

# Clocks
# The tester drives all three clock ports at 20 MHz. Every chain stays inside one clock domain, so the only
# paths between domains are the functional crossings, which keep their synchronizer bound in this mode too.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name sample_clk -period 50.0 [get_ports sample_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

# The functional core period, which bounds the resets and the crossings in this mode too
source [file join [file dirname [info script]] vpt_period.sdc]

# The tester holds both test pins at 1 while it shifts the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Scan port budget, half of the period after setup uncertainty: (50.0 - 0.26) / 2
set scan_budget 24.8

source [file join [file dirname [info script]] vpt_top_ports.sdc]

# Resets from the tester
# test_mode bypasses the reset synchronizers, so core_rst_n and sample_rst_n reach registers of every clock
# domain straight from their ports, through the whole reset tree of both levels. The tester holds them
# still while it shifts, so they are bounded like asynchronous inputs, as in functional mode, without a
# removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]

source [file join [file dirname [info script]] vpt_top_crossings.sdc]
