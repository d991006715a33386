# vpt_part, functional mode

# Core clock
create_clock -name core_clk -period 8.70 [get_ports clk]

# Scan is off in functional operation, so the test pins are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Link budget, half of the period after setup uncertainty: (8.70 - 0.26) / 2
set link_budget 4.2

source [file join [file dirname [info script]] vpt_part_ports.sdc]
