# Bad input for the floorplan check: the placed partition with one pin moved to the north edge

source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_def $::env(GOOD_DEF)

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {corr_data[0]} -layer Metal4 -force_to_die_boundary \
  -location [list [microns [expr {[$die xMax] / 2}]] [microns [$die yMax]]]
write_def $::env(BAD_DEF)
