# Clock tree from the south-edge clock pin, early SRAM clock taps, and timing repair at both corners

source $::env(FLOW_DIR)/common.tcl
load_stage 5_dpl $timing_corners
set block [ord::get_db_block]
set slow [lindex $timing_corners 0]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the flops. They join an earlier level of the finished tree.
set sram_clock_iterms {}
foreach master $sram_masters {
  foreach sram [instances_of $master] {
    set iterm [$sram findITerm $sram_clock_pin]
    lappend sram_clock_iterms $iterm
    $iterm disconnect
  }
}

# Clock tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# Timing on fresh global routes
set_global_route_layers
proc estimate_on_global_routes {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Gated groups against the rest
# The tree builder hangs each clock gate on a leaf as if it were a flop, and balances the tree below it on
# placement estimates. The wrappers' gated flops sit in the channel beside the SRAMs, whose clock wires
# run round the SRAMs on the global routes, so those groups came out up to 0.3 ns later than the rest.
# Each round moves every late gate two repeaters up the tree, which keeps the clock's sense, and a gate
# left early then gets delay cells ahead of its clock pin, all judged on fresh global routes.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Net two repeaters up the tree from a net, or the net itself at the root
# A buffer and an inverter between the two would invert the gate's clock, so the gate then stays.
proc tree_parent {net} {
  set parent $net
  set inversions 0
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $net
    }
    if {[string match *_inv_* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set parent [[$driver findITerm A] getNet]
  }
  if {$inversions % 2} {
    return $net
  }
  return $parent
}

# A gate joins a net only while the net stays within the fanout limit
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Repeaters left with no load once a gate has moved up, and their nets
proc drop_unloaded {net} {
  while {[input_loads $net] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Lateness of each gate's flops against the aim, which is the median over the gated groups and the
# flops on the free tree. The two lanes' gates hold two thirds of the flops, so the mean of all flops
# would pull every small group towards them, while they alone can take a delay cell.
proc gate_errors {gates} {
  global slow
  set gated {}
  set means {}
  foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    foreach pin $sinks {
      dict set gated [get_full_name $pin] 1
    }
    lappend means [lindex [arrival_spread $sinks $slow] 1]
  }
  set free {}
  foreach pin [flop_clock_pins] {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set groups [concat $means [lindex [arrival_spread $free $slow] 1]]
  set aim [lindex [lsort -real $groups] [expr {[llength $groups] / 2}]]
  return [lmap mean $means {expr {$mean - $aim}}]
}

set gates [instances_of $clock_gate_cell]
set moves 0
for {set round 0} {$round < $gate_balance_rounds} {incr round} {
  estimate_on_global_routes
  set moved 0
  foreach gate $gates error [gate_errors $gates] {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set parent [tree_parent $net]
    if {$error > $gate_balance_tolerance && $parent ne $net && [input_loads $parent] < $cts_cluster_size} {
      $clock_pin disconnect
      $clock_pin connect $parent
      drop_unloaded $net
      incr moved
    }
  }
  incr moves $moved
  if {$moved == 0} {
    break
  }
}
set pads 0
foreach {cell delay} $gate_pad_cells {
  estimate_on_global_routes
  foreach gate $gates error [gate_errors $gates] {
    set count [expr {int(floor((-$error - $gate_balance_tolerance) / $delay + 1.0))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name gate_pad -net_name gate_pad_out
      incr pads
    }
  }
}
detailed_placement
estimate_on_global_routes
puts [format "Clock gates: %d, %d moves up the tree, %d delay cells ahead of them" [llength $gates] $moves $pads]
foreach gate $gates error [gate_errors $gates] {
  puts [format "Gate %s: %+.3f ns against the aim at %s" [$gate getName] $error $slow]
}

# Nets of the ungated tree, upright (buffered an even number of times)
# The walk goes from the clock port through buffers and inverters, and stops at flops and clock gates.
set clock_net [[$block findBTerm $clock_port] getNet]
set tree_nets {}
set pending [list $clock_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inversions]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![regexp {_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$inversions + ($kind eq "inv")}]
      }
    }
  }
  if {$inversions % 2 == 0 && $loads < $cts_cluster_size} {
    lappend tree_nets $net
  }
}

# Early SRAM clock tap
# A buffer between the SRAMs' facing clock pins drives them, and a feed buffer beside a net of the tree drives
# it. The pins face each other across a channel that opens only at its ends, so the feed's wire runs around an
# SRAM, which placement estimates miss by several tenths of a nanosecond. The feed is therefore tried on each
# upright tree net that arrives early enough, judge it on global routes, and keep the net whose SRAM clock
# arrival comes nearest to the aimed lead over the flops.
set x 0
set y 0
foreach iterm $sram_clock_iterms {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set x [expr {$x + $pin_x / [llength $sram_clock_iterms]}]
  set y [expr {$y + $pin_y / [llength $sram_clock_iterms]}]
}
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_cell] sram_clock_tap]
$tap setLocation [expr {round($x)}] [expr {round($y)}]
$tap setPlacementStatus PLACED
set feed [odb::dbInst_create $block [[ord::get_db] findMaster $sram_feed_cell] sram_clock_feed]
$feed setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block sram_clock]
set feed_net [odb::dbNet_create $block sram_clock_trunk]
[$feed findITerm X] connect $feed_net
[$tap findITerm A] connect $feed_net
[$tap findITerm X] connect $tap_net
foreach iterm $sram_clock_iterms {
  $iterm connect $tap_net
}
set feed_input [$feed findITerm A]


# Feed on a tree net, beside the net's driver
proc connect_feed {net} {
  global feed feed_input
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  $feed setLocation $x $y
  $feed_input connect $net
  estimate_on_global_routes
}

# Lead of the SRAM clock pins over the flops' mean at the slow corner
proc sram_clock_lead {} {
  global slow
  set flops [lindex [arrival_spread [flop_clock_pins] $slow] 1]
  return [expr {$flops - [lindex [arrival_spread [sram_clock_pins] $slow] 1]}]
}

connect_feed $clock_net
lassign [arrival_spread [flop_clock_pins] $slow] least flop_mean
set aim [expr {$flop_mean - $sram_clock_lead}]
set candidates {}
foreach net $tree_nets {
  set driven_pin [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
  set arrival [clock_arrival $driven_pin $slow]
  if {$arrival ne "" && $arrival < $aim} {
    lappend candidates $net
  }
}
set best_error inf
foreach net $candidates {
  $feed_input disconnect
  connect_feed $net
  set error [expr {abs([lindex [arrival_spread [sram_clock_pins] $slow] 1] - $aim)}]
  if {$error < $best_error} {
    set best_error $error
    set best_net $net
  }
}
$feed_input disconnect
connect_feed $best_net
set_dont_touch [list [get_cells [$tap getName]] [get_cells [$feed getName]]]
puts [format "SRAM clock feed on %s, of %d nets tried" [$best_net getName] [llength $candidates]]

# Root delay of the register tree
# The feed needs about half a nanosecond to reach the SRAMs, and the shallow register tree little more than a
# nanosecond, so the lead may fall short even from the clock port. Buffers then go in ahead of the tree's root,
# one at a time, while each brings the lead nearer to its aim.
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $feed_input} {
    lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set lead [sram_clock_lead]
set root_delays 0
if {$best_net eq $clock_net} {
  while {1} {
    set delay [insert_buffer -buffer_cell $root_delay_cell -load_pins $root_loads \
      -buffer_name clock_root_delay -net_name clock_root]
    estimate_on_global_routes
    set new_lead [sram_clock_lead]
    if {abs($new_lead - $sram_clock_lead) >= abs($lead - $sram_clock_lead)} {
      remove_buffers [list $delay]
      estimate_on_global_routes
      break
    }
    set lead $new_lead
    set root_loads [get_pins -of_objects $delay -filter "direction == input"]
    incr root_delays
  }
}
puts [format "SRAM clock lead %.3f ns at %s, aimed at %.3f ns, with %d buffers ahead of the tree's root" \
  $lead $slow $sram_clock_lead $root_delays]
report_clock_arrivals $timing_corners
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_on_global_routes
report_scene_slacks $timing_corners

# Setup, then hold at both corners
# Repairs go by the global routes, because placement estimates lead the nets of the SRAMs round them farther
# still and would pad the SRAM inputs for hold that they do not need.
global_route -start_incremental
repair_timing -setup
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
report_added_cells $before_hold "Hold cells"

# Reports
estimate_parasitics -global_routing
report_scene_slacks $timing_corners
report_clock_arrivals $timing_corners
report_design_area
save_stage 6_cts
