# Clock insertion at every partition clock pin, SRAM clock pin and clock gate, and register latency and skew over both levels

source [file join [file dirname [info script]] flat_design.tcl]
set skew_limit $::env(SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)

# Arrivals are midway between early and late, as the flow and the port budgets count them.
proc arrivals {pin} {
  global timing_corners
  return [lmap scene $timing_corners {clock_arrival $pin $scene}]
}

proc ns {times} {
  return [lmap time $times {format %.3f $time}]
}

# Partition clock pins
# A hierarchical pin has no timing node of its own, so each is read at the earliest cell input behind it.
set pin_rows {}
foreach partition $partitions {
  set name [get_full_name $partition]
  set first {}
  foreach pin [get_pins -of_objects [get_nets $name/$block_clock_pin] -filter "direction == input"] {
    set times [arrivals $pin]
    if {$first eq "" || [lindex $times 0] < [lindex $first 1 0]} {
      set first [list $pin $times]
    }
  }
  lassign $first pin times
  lappend pin_rows [list $name/$block_clock_pin $partition_master [get_full_name $pin] {*}[ns $times]]
}

# SRAM clock pins of both levels
set sram_pins {}
foreach master $sram_masters {
  foreach sram [get_cells -hierarchical -filter "ref_name == $master" *] {
    lappend sram_pins {*}[get_pins -of_objects $sram -filter "lib_pin_name =~ $sram_clock_pin"]
  }
}
set sram_pins [lsort -command compare_full_names $sram_pins]
foreach pin $sram_pins {
  set name [get_full_name $pin]
  lappend pin_rows [list $name [get_property [get_cells -of_objects $pin] ref_name] $name {*}[ns [arrivals $pin]]]
}

# Clock gates of both levels, at their clock pins
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate_cell" *] {
  lappend gate_pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}
set gate_pins [lsort -command compare_full_names $gate_pins]
foreach pin $gate_pins {
  set name [get_full_name $pin]
  lappend pin_rows [list $name $clock_gate_cell $name {*}[ns [arrivals $pin]]]
}

# Register arrivals by clock and level
set partition_prefixes [lmap partition $partitions {string cat [get_full_name $partition] /}]
set latencies {}
set levels {}
set insertion {}
foreach scene $timing_corners {
  dict set insertion $scene [list 0.0 {}]
}
set sinks [llength $sram_pins]
set unclocked 0
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach pin [flop_clock_pins $clock] {
    set name [get_full_name $pin]
    set level top-level
    foreach prefix $partition_prefixes {
      if {[string first $prefix $name] == 0} {
        set level partition
      }
    }
    set times [arrivals $pin]
    if {"" in $times} {
      incr unclocked
      continue
    }
    dict set levels $clock_name $level 1
    incr sinks
    foreach scene $timing_corners time $times {
      dict lappend latencies [list $clock_name $level $scene] $time
      if {$time > [lindex [dict get $insertion $scene] 0]} {
        dict set insertion $scene [list $time $name]
      }
    }
  }
}
foreach pin $sram_pins {
  foreach scene $timing_corners time [arrivals $pin] {
    if {$time > [lindex [dict get $insertion $scene] 0]} {
      dict set insertion $scene [list $time [get_full_name $pin]]
    }
  }
}

puts "Registers without a rising clock edge, left out: $unclocked"

proc register_times {clock_name levels scene} {
  global latencies
  return [concat {*}[lmap level $levels {dict get $latencies [list $clock_name $level $scene]}]]
}

# Mean latency of each clock at each level, and over both levels where it reaches both
set figure_rows {}
dict for {clock_name clock_levels} $levels {
  set groups [lmap level [dict keys $clock_levels] {list $level}]
  if {[llength $groups] > 1} {
    lappend groups [dict keys $clock_levels]
  }
  foreach group $groups {
    set means {}
    foreach scene $timing_corners {
      set times [register_times $clock_name $group $scene]
      lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set label [expr {[llength $group] > 1 ? "registers of both levels" : "$group registers"}]
    lappend figure_rows [list "$clock_name mean latency at $label" [llength $times] {*}[ns $means] {}]
  }
}

# Skew over the core clock's registers of both levels, and the largest insertion
set failed 0
set skews {}
foreach scene $timing_corners {
  set times [register_times $block_clock [dict keys [dict get $levels $block_clock]] $scene]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  lappend skews $skew
  puts [format "Core skew at %s: %.3f ns over %d registers of both levels" $scene $skew [llength $times]]
  if {$skew > $skew_limit} {
    puts [format "FAIL core skew: %.3f ns at %s, limit %.2f ns" $skew $scene $skew_limit]
    set failed 1
  }
  lassign [dict get $insertion $scene] time name
  puts [format "Largest insertion at %s: %.3f ns at %s" $scene $time $name]
  if {$time > $insertion_limit} {
    puts [format "FAIL insertion: %.3f ns at %s, limit %.2f ns" $time $scene $insertion_limit]
    set failed 1
  }
}
lappend figure_rows [list "$block_clock skew over registers of both levels" [llength $times] {*}[ns $skews] \
  $skew_limit]
lappend figure_rows [list "largest insertion at a register or SRAM clock pin" $sinks \
  {*}[ns [lmap scene $timing_corners {lindex [dict get $insertion $scene] 0}]] $insertion_limit]

# CSV and reStructuredText
set corner_columns [lmap scene $timing_corners {string cat $scene _ns}]
set pin_header [list pin cell measured_at {*}$corner_columns]
set figure_header [list figure clock_pins {*}$corner_columns limit_ns]
set file [open $::env(TABLE_CSV) w]
puts $file [join [list name cell measured_at clock_pins {*}$corner_columns limit_ns] ,]
foreach row $pin_rows {
  lassign $row name cell measured_at
  puts $file [join [list $name $cell $measured_at {} {*}[lrange $row 3 end] {}] ,]
}
foreach row $figure_rows {
  lassign $row name count
  puts $file [join [list $name {} {} $count {*}[lrange $row 2 end]] ,]
}
close $file

proc write_rst_table {file header rows} {
  set widths [lmap column $header {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}]]
  puts $file $rule
  puts $file [join [lmap width $widths cell $header {format %-*s $width $cell}]]
  puts $file $rule
  foreach row $rows {
    puts $file [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}]]]
  }
  puts $file $rule
  puts $file ""
}

set file [open $::env(TABLE_RST) w]
puts $file ".. Written by checks/clock_table.tcl from the extracted layouts of both levels, mode $::env(MODE)."
puts $file ""
write_rst_table $file $pin_header $pin_rows
write_rst_table $file $figure_header $figure_rows
close $file

foreach row $figure_rows {
  puts "Clock figure: [join $row {, }]"
}
if {$failed} {
  exit 1
}
puts [format "PASS clocks: skew and insertion within %.2f and %.2f ns at %s" $skew_limit $insertion_limit \
  [join $timing_corners { and }]]
