# vpt_top, functional mode

# Clocks
# The core clock runs at the 125 MHz grade, 8.00 ns, which the layout is closed for. CORE_PERIOD times the
# same layout at another grade: 8.70 ns is the 115 MHz grade, the longest period that the specification allows.
source [file join [file dirname [info script]] vpt_period.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period 97.75 [get_ports sample_clk]
create_clock -name hclk -period 16.67 [get_ports hclk]

# Scan is off in functional operation, so the test pins are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan port budget, as the partition's link budget: half of the period after setup uncertainty
set scan_budget $link_budget

source [file join [file dirname [info script]] vpt_top_ports.sdc]

# Asynchronous resets
# core_rst_n and sample_rst_n may change at any time and reach only the first stages of their reset
# synchronizers, so they are bounded like a crossing, without a removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]

source [file join [file dirname [info script]] vpt_top_crossings.sdc]
