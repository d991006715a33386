# Timing-driven global placement from the scan placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_scan

# Fences that steer only the first placement are taken down here. The timing-driven placement starts
# from that split and may then ease the crowding at the fences' edges, and the buffers that later stages
# add beside their loads need not join a fence.
set block [ord::get_db_block]
if {[info exists placement_fences]} {
  foreach name $placement_fences {
    set group [$block findGroup $name]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  puts "Placement fences taken down: $placement_fences"
}

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

save_stage 4_gpl
