# vpt_part, scan shift mode

# Core clock at the tester's 20 MHz
create_clock -name core_clk -period 50.0 [get_ports clk]

# The tester holds both test pins at 1 while it shifts the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Link budget, half of the period after setup uncertainty: (50.0 - 0.26) / 2
set link_budget 24.8

source [file join [file dirname [info script]] vpt_part_ports.sdc]
