# Global route of a placed level, for its congestion; the database is not saved

source $::env(FLOW_DIR)/common.tcl
load_stage 5_dpl

# The routing stage's own layers and adjustments, so that the figures foretell it
set_global_route_layers
global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose

if {$design eq "vpt_top"} {
  source $flow_dir/row_crossings.tcl
}
