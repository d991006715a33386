# Global route, repair on the global routes, and antenna repair

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 6_cts $timing_corners
set_propagated_clock [all_clocks]

set_global_route_layers
global_route

# Repair on the global routes
# Nets to the SRAM pins run around an SRAM to reach the channel, which the placement estimates did not see.
estimate_parasitics -global_routing
report_scene_slacks $timing_corners
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_slack_margin
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $results/7_grt_congestion.rpt -verbose
report_added_cells $before_hold "Hold cells"

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_antennas
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_scene_slacks $timing_corners
report_clock_arrivals $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 7_grt
