# vpt_part, functional mode

# Core clock at the 125 MHz grade, 8.00 ns; CORE_PERIOD times the same layout at another grade
source [file join [file dirname [info script]] vpt_period.sdc]
create_clock -name core_clk -period $core_period [get_ports clk]

# Scan is off in functional operation, so the test pins are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]


source [file join [file dirname [info script]] vpt_part_ports.sdc]
