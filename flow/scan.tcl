# First global placement, spare cells and scan chains by location

source $::env(FLOW_DIR)/common.tcl
load_stage 2_pdn

global_placement -density $place_density -random_seed $place_seed
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

save_stage 3_scan
