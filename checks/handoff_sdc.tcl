# Timing of a routed level in one mode and corner under one SDC: what the SDC leaves unmatched, and the
# slack at every port and over the design, written as a CSV and compared with a reference CSV if given

# Final netlist with the corner's libraries and parasitics
source [file join [file dirname [info script]] .. flow routed_netlist.tcl]

# The project's own constraints need the helper's clock arrivals and propagated clocks; a standalone file
# must set its clocks itself.
set original [expr {[info exists ::env(ORIGINAL)] && $::env(ORIGINAL)}]
if {$original} {
  set ::clock_tree_built 1
}
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
if {$original} {
  set_propagated_clock [all_clocks]
}

set findings {}
foreach message [split $messages \n] {
  if {[regexp {WARNING|ERROR} $message]} {
    lappend findings "reading the SDC: [string trim $message]"
  }
}
if {!$original && [info commands at_mean_arrival] ne ""} {
  lappend findings "the SDC loads the clock arrival helper"
}

# What check_setup reports, every port's slack at setup and hold, and the worst and total over the design
# The project's constraints leave the asynchronous reset ports without an input delay, so check_setup is
# compared with theirs rather than required to be empty.
set slacks {}
with_output_to_variable setup_report {check_setup -verbose}
foreach message [split $setup_report \n] {
  if {[string trim $message] ne ""} {
    dict set slacks "check_setup [string map {, ;} [string trim $message]]" {- -}
  }
}
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  dict set slacks "port $port" [list [get_property $object slack_max] [get_property $object slack_min]]
}
dict set slacks "design worst" [list [worst_slack -max] [worst_slack -min]]
dict set slacks "design total" [list [total_negative_slack -max] [total_negative_slack -min]]

set out [open $::env(SLACK_CSV) w]
puts $out "object,setup_ns,hold_ns"
dict for {name pair} $slacks {
  puts $out [format "%s,%s,%s" $name {*}$pair]
}
close $out
puts [format "Slack: worst setup %.4f hold %.4f, total setup %.4f hold %.4f ns, %d ports" \
  {*}[dict get $slacks "design worst"] {*}[dict get $slacks "design total"] [llength [get_ports *]]]

# Comparison with the reference, port by port
# Both files come from the same netlist and parasitics, so slacks must agree to the digits written.
if {[info exists ::env(REFERENCE_CSV)]} {
  set tolerance 0.0005
  set file [open $::env(REFERENCE_CSV)]
  set compared 0
  set largest 0.0
  set seen {}
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line ,] name setup hold
    dict set seen $name 1
    if {![dict exists $slacks $name]} {
      lappend findings "$name is missing"
      continue
    }
    incr compared
    foreach reference [list $setup $hold] value [dict get $slacks $name] check {setup hold} {
      if {$reference eq $value} {
        continue
      }
      if {![string is double -strict $reference] || ![string is double -strict $value] \
          || [string match -nocase *inf* $reference$value]} {
        lappend findings "$name $check slack $value against $reference"
        continue
      }
      set difference [expr {abs($value - $reference)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference > $tolerance} {
        lappend findings [format "%s %s slack %.4f against %.4f ns" $name $check $value $reference]
      }
    }
  }
  close $file
  foreach name [dict keys $slacks] {
    if {![dict exists $seen $name]} {
      lappend findings "$name is new"
    }
  }
  puts [format "Compared with %s: %d rows, largest slack difference %.6f ns" \
    [file tail $::env(REFERENCE_CSV)] $compared $largest]
}

foreach finding $findings {
  puts "FAIL $finding"
}
if {[llength $findings]} {
  puts "[llength $findings] findings"
  exit 1
}
puts "PASS $::env(SDC_FILE)"
