# Abstract and timing view of a routed level at one corner, for the level above
# Each corner needs a session of its own, or the fast view takes the slow corner's clock-to-output times.

# The port drivers stay out of the view, or every arc would carry the driver's delay into the top.
set no_port_drivers 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

load_stage final
set_propagated_clock [all_clocks]
# The view of a corner takes that corner's wire capacitance, as sign-off times the level.
read_corner_parasitics final [list $corner]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

# Mean and latest clock arrival at the flops behind the clock pin
# The view's clock tree delay is that of the latest flop, and the level above balances its own flops to
# the mean, so it takes the difference from here.
if {![llength $block_views]} {
  lassign [arrival_spread [flop_clock_pins] default] least mean most
  set file [open $results/${design}_${corner}_clock.txt w]
  puts $file [format "mean %.4f latest %.4f" $mean $most]
  close $file
}
