# Filler cells, detailed route, and timing of the routed layout on extracted parasitics

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 7_grt $timing_corners
set_propagated_clock [all_clocks]

# Filler cells
# Fillers go in ahead of the router, which then keeps its wires clear of them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $route_seed -output_drc $results/8_route_drc.rpt -verbose 1
check_antennas

save_stage 8_route

# Timing on extracted parasitics
extract_corners 8_route $timing_corners
report_scene_slacks $timing_corners
report_clock_arrivals $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_wire_length -summary
