# Electrical repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
load_stage 4_gpl

estimate_parasitics -placement
repair_design
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded
save_stage 5_dpl
