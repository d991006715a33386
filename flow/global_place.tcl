# Timing-driven global placement from the scan placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_scan

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
save_stage 4_gpl
