# Setup and hold repair on the routed layout, timed on its extracted parasitics at each corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 8_route $timing_corners
set_propagated_clock [all_clocks]
set_global_route_layers

# Nets that the repair adds or changes are timed on placement estimates until the layout is extracted again.
estimate_parasitics -placement
read_routed_parasitics 8_route $timing_corners
report_scene_slacks $timing_corners

# Slew and load limits, setup, then hold
# The few nets that miss a limit once extracted get buffers; timing repair leaves cells where they stand.
# Only the nets of new, moved and resized cells are routed again.
set snapshot [layout_snapshot]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin -skip_cell_moves
set before_hold [instance_names]
repair_timing -hold -hold_margin $routed_hold_margin
report_added_cells $before_hold "Hold cells"
route_changes $snapshot
save_stage 9_repair

# Timing on extracted parasitics
extract_corners 9_repair $timing_corners
report_scene_slacks $timing_corners
report_clock_arrivals $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
