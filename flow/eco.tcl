# ECO on the repaired routed layout: what the repair left, mended cell by cell on extracted parasitics

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 9_repair $timing_corners
set_propagated_clock [all_clocks]
set_global_route_layers
estimate_parasitics -placement
read_routed_parasitics 9_repair $timing_corners
report_scene_slacks $timing_corners

# Endpoint pins that miss a check at any corner, from the timer's end report
proc missed_ends {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-[0-9.]+} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Rounds
# Setup misses get larger cells along their paths, without new buffers or moved cells. A hold miss gets
# a delay cell ahead of its endpoint, where the endpoint's setup slack can pay for it, because hold repair
# stops at a few endpoints in every round (RSZ-0064). Each round routes the touched nets again, and the
# next round times these on estimates until the saved layout is extracted.
set eco_cells 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_ends [missed_ends max]
  set hold_ends {}
  set held_back 0
  foreach pin [missed_ends min] {
    if {[get_property [get_pins $pin] slack_max] > $eco_hold_setup_reserve} {
      lappend hold_ends $pin
    } else {
      incr held_back
    }
  }
  puts [format "ECO round %d: %d setup and %d hold endpoints to mend, %d hold endpoints without the setup slack" \
    $round [llength $setup_ends] [llength $hold_ends] $held_back]
  if {![llength $setup_ends] && ![llength $hold_ends]} {
    break
  }
  set snapshot [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  if {[llength $setup_ends]} {
    repair_timing -setup -sequence {size swap}
  }
  foreach pin $hold_ends {
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold_net
    incr eco_cells
  }
  route_changes $snapshot
  report_scene_slacks $timing_corners
}
puts "ECO delay cells: $eco_cells"

save_stage final
drt::check_drc -output_file $results/final_drc.rpt

# Timing on extracted parasitics, in the files that hand-off and the partition's views take
extract_corners final $timing_corners
report_scene_slacks $timing_corners
report_clock_arrivals $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_wire_length -summary
