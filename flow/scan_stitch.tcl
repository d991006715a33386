# Scan chains stitched by location, one clock domain each
# The flops of a clock are cut into strips, one per chain, across the edge that holds the scan pins.
# Each chain leaves its scan input away from that edge on one half of its strip and comes back on
# the other half, in bands that alternate direction, so it ends near its scan output.

set block [ord::get_db_block]
set band_width 10.0

# Returns 1 where the pin lies on the south or north edge
proc on_horizontal_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set to_south [expr {[$box yMin] - [$die yMin]}]
  set to_north [expr {[$die yMax] - [$box yMax]}]
  set to_west [expr {[$box xMin] - [$die xMin]}]
  set to_east [expr {[$die xMax] - [$box xMax]}]
  return [expr {min($to_south, $to_north) <= min($to_west, $to_east)}]
}

# Location of a flop as {along across}: along runs away from the pin edge
proc flop_place {inst vertical away_sign} {
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$vertical} {
    return [list [expr {$away_sign * $y}] $x]
  }
  return [list [expr {$away_sign * $x}] $y]
}

# Orders flops into bands along the chain, each band crossed in turn from alternate sides
proc serpentine {places flops descending} {
  global band_width
  set keyed {}
  foreach flop $flops {
    lassign [dict get $places $flop] along across
    set band [expr {int(floor($along / $band_width))}]
    if {$descending} {
      set band [expr {-$band}]
    }
    set sense [expr {($band % 2) ? -1 : 1}]
    lappend keyed [list $band [expr {$sense * $across}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the driver of a net, and behind it every cell left driving nothing
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loaded 0
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isOutputSignal]} {
        set loaded 1
      } else {
        lappend inputs [$pin getNet]
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Chains of each clock
set chains_of_clock [dict create]
foreach chain $scan_chains {
  lassign $chain index clock
  dict lappend chains_of_clock $clock $index
}

set output_buffer [[ord::get_db] findMaster sg13g2_buf_1]
dict for {clock indexes} $chains_of_clock {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }

  set first_in [$block findBTerm "scan_in\[[lindex $indexes 0]\]"]
  set vertical [on_horizontal_edge $first_in]
  set die [$block getDieArea]
  set pin_box [$first_in getBBox]
  if {$vertical} {
    set away_sign [expr {[$pin_box yMin] - [$die yMin] < [$die yMax] - [$pin_box yMax] ? 1 : -1}]
  } else {
    set away_sign [expr {[$pin_box xMin] - [$die xMin] < [$die xMax] - [$pin_box xMax] ? 1 : -1}]
  }
  set places [dict create]
  foreach flop $flops {
    dict set places $flop [flop_place $flop $vertical $away_sign]
  }

  # Strips across the pin edge, one per chain, with equal counts
  set across_sorted {}
  foreach flop $flops {
    lappend across_sorted [list [lindex [dict get $places $flop] 1] $flop]
  }
  set across_sorted [lsort -real -index 0 $across_sorted]
  set count [llength $indexes]
  set total [llength $across_sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set begin [expr {$strip * $total / $count}]
    set end [expr {($strip + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $across_sorted $begin $end] {
      lappend members [lindex $entry 1]
    }
    set half [expr {[llength $members] / 2}]
    set chain [concat \
      [serpentine $places [lrange $members 0 [expr {$half - 1}]] 0] \
      [serpentine $places [lrange $members $half end] 1]]

    # A chain must not end on a synchronizer's first stage, which would put the crossing on a scan output.
    set last [llength $chain]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $chain $last-1] getName]]} {
      incr last -1
    }
    if {$last < [llength $chain]} {
      set tail [lindex $chain $last-1]
      set chain [concat [lreplace $chain $last-1 $last-1] [list $tail]]
    }

    set index [lindex $indexes $strip]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q]
    }
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    remove_driver $scan_out
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    puts "Scan: chain $index on $clock has [llength $chain] flops"
  }
}
