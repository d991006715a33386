# Global route of a placed level, for its congestion; the database is not saved

source $::env(FLOW_DIR)/common.tcl
load_stage 5_dpl

source $platform/fastroute.tcl
global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose
