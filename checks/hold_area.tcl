# Area of the hold buffers of one routed level against its standard-cell area

source $::env(FLOW_DIR)/common.tcl
load_stage final
set limit $::env(HOLD_AREA_LIMIT)

# Hold cells
# Hold repair names its buffers holdN. A delay cell under any other name counts too, since other repairs
# may have resized a buffer into one and a delay cell serves only hold; those on a clock network balance
# the tree's taps and stay out.
set delay_cells sg13g2_dlygate*
set others {}
set masters {}
set renamed 0
set clock_delays 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set hold [regexp {^hold[0-9]+$} $name]
  if {!$hold && [string match $delay_cells $master]} {
    set output [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
    set hold [expr {![llength [get_property $output clocks]]}]
    incr renamed $hold
    incr clock_delays [expr {!$hold}]
  }
  if {$hold} {
    dict incr masters $master
  } else {
    dict set others $name 1
  }
}
dict for {master count} $masters {
  puts "Hold cells of $master: $count"
}
puts "Delay cells under other names: $renamed on data nets, counted; $clock_delays on clock nets, left out"

with_output_to_variable line {report_added_cells $others "Hold cells of $design"}
puts $line
if {![regexp {([0-9.]+)% of} $line -> percent]} {
  puts "FAIL $design: no hold-cell area in '$line'"
  exit 1
}
if {$percent > $limit} {
  puts "FAIL $design: hold cells take $percent% of the standard-cell area, limit $limit%"
  exit 1
}
puts "PASS $design: hold cells take $percent% of the standard-cell area, limit $limit%"
