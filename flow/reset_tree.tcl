# Buffer trees of the reset nets, built by location ahead of electrical repair

source $::env(FLOW_DIR)/common.tcl
load_stage 4_gpl
set block [ord::get_db_block]

proc is_buffer {inst} {
  set view [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$view ne "" && [$view is_buffer]}]
}

# Input pins of a net or an instance
proc input_iterms {object} {
  set found {}
  foreach iterm [$object getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Reset roots
# A root is the first driver ahead of the reset pins that is not a buffer. Pins held inactive by a tie
# cell, through buffers and inverters that placement put in, are passed over.
# Each root is kept as its driver, a port or an output pin, since removing the buffers below it may
# rename its net. A level may name further nets whose loads are not reset pins.
set roots {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set source $driver
  while {$source ne "NULL" && [[$source getInst] getFirstOutput] eq $source
         && [llength [set inputs [input_iterms [$source getInst]]]] == 1} {
    set source [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  if {$source ne "NULL" && [string match $tie_cells [[[$source getInst] getMaster] getName]]} {
    continue
  }
  if {$driver eq "NULL"} {
    dict set roots [$net getName] [lindex [$net getBTerms] 0]
  } else {
    dict set roots [$net getName] $driver
  }
}
foreach name $reset_extra_nets {
  dict set roots $name [[$block findNet $name] getFirstOutput]
}
set roots [dict values $roots]

# Buffers that placement put on a reset net
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $buffers
}

# Splits pins, each {iterm x y}, in two along the longer side of their box, until no group has more
# than the fanout limit. The halves take whole groups, so the groups come out about equal in size.
proc split_by_location {pins limit} {
  set count [llength $pins]
  if {$count <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 $first-1] $limit] \
    [split_by_location [lrange $sorted $first end] $limit]]
}

proc pin_capacitance {iterm} {
  set lib_pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  if {$lib_pin eq ""} {
    return 0.0
  }
  return [get_property [lindex $lib_pin 0] capacitance]
}

# Smallest buffer that the table allows for a load, which counts the pins and a wire from the
# buffer to each of them
proc buffer_for {pins x y} {
  global reset_buffers reset_wire_capacitance
  set load 0.0
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    set wire [microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    set load [expr {$load + [pin_capacitance $iterm] + $wire * $reset_wire_capacitance}]
  }
  foreach {cell most} $reset_buffers {
    if {$load <= $most} {
      break
    }
  }
  return [list $cell $load]
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [lindex $pin 1]}]
    set y [expr {$y + [lindex $pin 2]}]
  }
  return [list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]]
}

# A port has no instance, and its place is that of its pin.
proc driver_location {driver} {
  if {[catch {$driver getAvgXY} location]} {
    set location [$driver getFirstPinLocation]
  }
  return [lrange $location 1 2]
}

# One level of the tree: a buffer at the centre of each group of pins, returning the buffers' inputs
proc buffer_level {pins name level} {
  global reset_fanout tree_cells
  set inputs {}
  set index 0
  foreach group [split_by_location $pins $reset_fanout] {
    lassign [centre $group] x y
    lassign [buffer_for $group $x $y] cell load
    set loads [lmap pin $group {sta::db_to_sta_pin [lindex $pin 0]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name reset_tree_${name}_${level}_$index -net_name reset_tree_${name}_${level}_$index]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend tree_cells $inst
    lappend inputs [list [$inst findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Trees, from the loads up to a root buffer
set tree_cells {}
set tree_roots {}
foreach driver $roots {
  set name [regsub -all {[^A-Za-z0-9]+} [[$driver getNet] getName] _]
  set placed [tree_buffers [$driver getNet]]
  if {[llength $placed]} {
    remove_buffers [lmap inst $placed {get_cells [$inst getName]}]
  }
  set pins [lmap iterm [input_iterms [$driver getNet]] {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
  set level 0
  while {[llength $pins] > 1 || $level == 0} {
    set pins [buffer_level $pins $name $level]
    incr level
  }
  lappend tree_roots $driver
  puts [format "Reset tree %s: %d buffers removed, %d levels" [[$driver getNet] getName] [llength $placed] $level]
}

# Repeaters on long branches
# A load that stands farther from its driver than the wire limit gets repeaters along the straight line
# between them, so that no branch of a tree is longer than the limit.
proc add_repeaters {driver load name} {
  global reset_max_wire reset_repeater tree_cells
  lassign [driver_location $driver] driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set distance [microns [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]]
  set repeaters [expr {int(ceil($distance / $reset_max_wire)) - 1}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set x [expr {$load_x + ($driver_x - $load_x) * $fraction}]
    set y [expr {$load_y + ($driver_y - $load_y) * $fraction}]
    set repeater [insert_buffer -buffer_cell $reset_repeater -load_pins [sta::db_to_sta_pin $load] \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_$step -net_name ${name}_$step]
    set inst [$::block findInst [get_full_name $repeater]]
    lappend tree_cells $inst
    set load [$inst findITerm A]
  }
  return [expr {max($repeaters, 0)}]
}

set drivers [concat $tree_roots [lmap inst $tree_cells {$inst getFirstOutput}]]
set repeaters 0
foreach driver $drivers {
  set index 0
  foreach load [input_iterms [$driver getNet]] {
    incr repeaters [add_repeaters $driver $load reset_tree_repeater_[llength $tree_cells]_$index]
    incr index
  }
}
puts "Reset repeaters: $repeaters"

# Repair leaves the tree as built
# Its nets below the root stay untouched. The root's own net is left free, so that a port buffer can go
# in ahead of it and repair can size or pad it.
set tree_nets {}
foreach inst $tree_cells {
  lappend tree_nets [[$inst getFirstOutput] getNet]
}
set_dont_touch [concat [lmap inst $tree_cells {get_cells [$inst getName]}] \
  [lmap net $tree_nets {get_nets [$net getName]}]]

# The buffers stay where they were put, as global placement left the rest. Detailed placement
# legalizes them with everything else once electrical repair has run.

source $flow_dir/tie_cells.tcl

# Reports
estimate_parasitics -placement
foreach driver $tree_roots {
  set buffers 0
  set levels 0
  set most_loads 0
  set longest 0.0
  set sinks 0
  set pending [list [$driver getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net level]
    set loads [input_iterms $net]
    set levels [expr {max($levels, $level)}]
    set most_loads [expr {max($most_loads, [llength $loads])}]
    set box [$net getTermBBox]
    set longest [expr {max($longest, [microns [expr {[$box getDX] + [$box getDY]}]])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {$inst in $tree_cells} {
        incr buffers
        lappend pending [[$inst getFirstOutput] getNet] [expr {$level + 1}]
      } else {
        incr sinks
      }
    }
  }
  puts [format "Reset tree %s: %d loads, %d buffers, %d levels, largest fanout %d, longest net %.0f um" \
    [[$driver getNet] getName] $sinks $buffers $levels $most_loads $longest]
}
set reset_pins [get_pins -hierarchical */RESET_B]
report_checks -path_delay max -to $reset_pins -format full_clock_expanded
report_checks -path_delay min -to $reset_pins -format full_clock_expanded
report_design_area
save_stage 4_reset
