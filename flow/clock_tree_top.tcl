# Clock trees of vpt_top from a trunk and H placed by this script, and timing repair at both corners

source $::env(FLOW_DIR)/common.tcl
load_stage 5_dpl $timing_corners
set block [ord::get_db_block]
set db [ord::get_db]
set slow [lindex $timing_corners 0]

# This script places the core clock's trunk and H itself and gives the tree builder only the nets below the
# taps (clock_tree_synthesis -clk_nets). Given the whole clock, it would balance every sink from the
# port by its own routes: the trunk would not keep to the centre channel, the partitions would not get
# equal wire, and the SRAMs would be balanced with the flops instead of ahead of them.

# Sinks of the core clock
set clock_net [[$block findBTerm $clock_port] getNet]
set partition_pins {}
set sram_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partition_pins $iterm
  } elseif {$master in $sram_masters} {
    lappend sram_pins $iterm
  } elseif {$master eq $clock_gate_cell} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
  $iterm disconnect
}
puts [format "Core clock sinks: %d partitions, %d SRAM pins, %d clock gates, %d flops" \
  [llength $partition_pins] [llength $sram_pins] [llength $gate_pins] [llength $flop_pins]]

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Places a clock buffer centred on x y (microns), driven from the input net, and returns its output net,
# which is named after the buffer with _out, since a netlist cannot give a cell and a net one name
proc clock_buffer {name master_name x y input} {
  global block db clock_cells
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend clock_cells $name
  return $output
}
set clock_cells {}

# Floorplan points
# The lower SRAM row is mirrored to face the upper one across the centre channel.
set lower_bottom inf
set row_end -inf
foreach master $sram_masters {
  foreach sram [instances_of $master] {
    lassign [box_of $sram] x1 y1 x2 y2
    set row_end [expr {max($row_end, $x2)}]
    if {[$sram getOrient] eq "MX"} {
      set lower_bottom [expr {min($lower_bottom, $y1)}]
      set lower_top $y2
    } else {
      set upper_bottom $y1
    }
  }
}
set channel_y [expr {($lower_top + $upper_bottom) / 2}]
set core_x1 [lindex [box_microns [$block getCoreArea]] 0]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Partition clock pins
set pin_x {}
set pin_y {}
foreach iterm $partition_pins {
  lassign [pin_place $iterm] x y
  lappend pin_x $x
  lappend pin_y $y
}
set west_x [tcl::mathfunc::min {*}$pin_x]
set east_x [tcl::mathfunc::max {*}$pin_x]
set south_y [tcl::mathfunc::min {*}$pin_y]
set north_y [tcl::mathfunc::max {*}$pin_y]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]
puts [format "H centre at %.2f %.2f um, channel at %.2f um" $centre_x $centre_y $channel_y]

# Trunk
# North from the port along the west edge to below the lower SRAM row, over the row into the centre
# channel, and east along the channel to the centre of the H. Buffers stand at the turns and evenly
# along the channel; the climb over the row has none, since no rows lie beside an SRAM.
lassign [[$block findBTerm $clock_port] getFirstPinLocation] found x y
set port_y [microns $y]
set trunk_x [expr {$core_x1 + $trunk_edge_gap}]
set turn_y [expr {$lower_bottom - $macro_halo - $row_height}]
set net [clock_buffer clock_root $trunk_cell $trunk_x $port_y $clock_net]
set net [clock_buffer clock_turn $trunk_cell $trunk_x $turn_y $net]
set net [clock_buffer clock_channel_0 $trunk_cell $trunk_x $channel_y $net]
set steps [expr {int(ceil(($centre_x - $trunk_x) / $trunk_spacing))}]
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$trunk_x + ($centre_x - $trunk_x) * $step / $steps}]
  set net [clock_buffer clock_channel_$step $trunk_cell $x $channel_y $net]
}
set centre_net $net

# H
# Bars run west and east along the channel to below the partition pins, and legs run north and south
# from there over the SRAM rows. Each leg ends in a buffer in the partition's interface band, which
# drives the partition's clock pin and the tap of its link registers, and nothing else hangs on the H.
# With equal wire and like loads on every branch, each copy takes the clock at the latency of the
# farthest one (u_part3, beyond the keep-out).
set leg_offset [expr {$macro_halo + $row_height}]
set ends {}
foreach side {west east} pin_column [list $west_x $east_x] {
  set x [expr {($centre_x + $pin_column) / 2}]
  set net [clock_buffer clock_bar_$side $trunk_cell $x $channel_y $centre_net]
  set leg_net [clock_buffer clock_leg_$side $trunk_cell $pin_column $channel_y $net]
  foreach row {north south} y [list [expr {$north_y - $leg_offset}] [expr {$south_y + $leg_offset}]] {
    dict set ends $row$side [clock_buffer clock_end_$row$side $trunk_cell $pin_column $y $leg_net]
  }
}

# Partition pins on the ends of the H
# The end buffer joins the fence of the partition's interface band, or legalization would push it out.
set partition_end {}
foreach iterm $partition_pins {
  lassign [pin_place $iterm] x y
  set end [expr {$y > $centre_y ? "north" : "south"}][expr {$x < $centre_x ? "west" : "east"}]
  $iterm connect [dict get $ends $end]
  set partition [[$iterm getInst] getName]
  dict set partition_end $partition $end
  [$block findGroup band_$partition] addInst [$block findInst clock_end_$end]
}

# Spine of the top's own sinks
# A second chain runs from the centre west and east along the channel, and the taps of the top's flops
# and SRAMs hang from it. Every sink then shares the trunk up to the centre, which keeps short the part
# of the clock paths that on-chip variation derates apart.
set sink_x [lmap iterm [concat $flop_pins $sram_pins $gate_pins] {lindex [pin_place $iterm] 0}]
set feeds {}
foreach side {west east} end_x [list [tcl::mathfunc::min {*}$sink_x] [tcl::mathfunc::max {*}$sink_x]] {
  set steps [expr {int(ceil(abs($end_x - $centre_x) / $trunk_spacing))}]
  set net $centre_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$centre_x + ($end_x - $centre_x) * ($step - 0.5) / $steps}]
    set net [clock_buffer clock_spine_${side}_$step $trunk_cell $x $channel_y $net]
    lappend feeds $net $x
  }
}

# Nearest feed along the channel to a point
proc nearest_feed {x} {
  global feeds
  set best_distance inf
  foreach {net feed_x} $feeds {
    if {abs($feed_x - $x) < $best_distance} {
      set best_distance [expr {abs($feed_x - $x)}]
      set best $net
    }
  }
  return $best
}

# Tap groups
# Each group of sinks gets a tap buffer at its centroid, driven from its feed through delay cells added
# later. A group keeps the pin that takes the clock from the feed, the net below it, its sinks, their lead
# on the flops, its delay cells and how much later the routes make it than placement estimates.
set groups {}
proc add_group {name feed_net tap_cell tap_x tap_y sinks lead} {
  global groups
  set net [clock_buffer tap_$name $tap_cell $tap_x $tap_y $feed_net]
  foreach iterm $sinks {
    $iterm connect $net
  }
  dict set groups $name [dict create tap [get_pins tap_$name/A] net $net \
    sinks [lmap iterm $sinks {sta_pin $iterm}] lead $lead pads {} offset 0.0]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Link registers of each partition, on the end of the H next to its clock pin
set band_flops {}
set other_flops {}
foreach iterm $flop_pins {
  set plain [string map {\\ {}} [[$iterm getInst] getName]]
  set band ""
  foreach partition [lsort [dict keys $partition_end]] pattern $partition_links {
    if {[string match $pattern $plain]} {
      set band $partition
    }
  }
  if {$band eq ""} {
    lappend other_flops $iterm
  } else {
    dict lappend band_flops $band $iterm
  }
}
dict for {partition sinks} $band_flops {
  set end [dict get $partition_end $partition]
  add_group link_$partition [dict get $ends $end] $tap_cell {*}[centroid $sinks] $sinks 0.0
  [$block findGroup band_$partition] addInst [$block findInst tap_link_$partition]
}

# Other flops by side of the centre channel and nearest feed
# Taps of the channel's flops stay in the channel, clear of the SRAMs. The east end's flops form groups of
# their own, since a tree over flops on both sides of the channel's mouth crowds it with clock nets.
proc channel_side {y} {
  global lower_top upper_bottom
  if {$y < $lower_top} {
    return south
  } elseif {$y > $upper_bottom} {
    return north
  }
  return channel
}

set regions {}
foreach iterm $other_flops {
  lassign [pin_place $iterm] x y
  set side [channel_side $y]
  if {$x > $row_end} {
    set side east_$side
  }
  dict lappend regions "$side [[nearest_feed $x] getName]" $iterm
}
set index 0
foreach key [lsort [dict keys $regions]] {
  lassign $key side feed_name
  set sinks [dict get $regions $key]
  lassign [centroid $sinks] x y
  if {$side eq "channel" && $x < $row_end} {
    set y $channel_y
  }
  add_group ${side}_$index [$block findNet $feed_name] $tap_cell $x $y $sinks 0.0
  incr index
}

# Clock gates of the core clock
# Gates are grouped like the flops, by side of the channel and nearest feed, and each group of at most a
# cluster's size hangs on a gate tap of its own, so that no feed drives more than the kit's fanout limit.
# Every gate is a balance group of its own, padded ahead of its clock pin, and the tree builder builds
# the gated net below it.
set gate_regions {}
foreach iterm $gate_pins {
  lassign [pin_place $iterm] x y
  dict lappend gate_regions "[channel_side $y] [[nearest_feed $x] getName]" $iterm
}
set gated_nets {}
set gate_taps 0
foreach key [lsort [dict keys $gate_regions]] {
  lassign $key side feed_name
  set members [dict get $gate_regions $key]
  for {set first 0} {$first < [llength $members]} {incr first $cts_cluster_size} {
    set cluster [lrange $members $first [expr {$first + $cts_cluster_size - 1}]]
    set tap_net [clock_buffer gate_tap_$gate_taps $tap_cell {*}[centroid $cluster] [$block findNet $feed_name]]
    incr gate_taps
    foreach iterm $cluster {
      set gate [$iterm getInst]
      set name [string map {\\ {} . _ [ _ ] _} [$gate getName]]
      $iterm connect $tap_net
      set gated [[$gate findITerm GCLK] getNet]
      lappend gated_nets $gated
      set sinks {}
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [sta_pin $load]
        }
      }
      dict set groups $name [dict create tap [sta_pin $iterm] net $gated sinks $sinks lead 0.0 pads {} offset 0.0]
    }
  }
}
puts [format "Core clock gates: %d on %d gate taps" [llength $gate_pins] $gate_taps]

# Gates of the other two clocks hang on those clocks' trees, and their gated nets get trees of their own
set other_gates 0
foreach port {sample_clk hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
      incr other_gates
    }
  }
}
puts "Gates on sample_clk and hclk: $other_gates"

# Early SRAM taps
# The facing SRAMs of a column share a tap in the channel between their clock pins.
set columns {}
foreach iterm $sram_pins {
  dict lappend columns [lindex [box_of [$iterm getInst]] 0] $iterm
}
set index 0
foreach column [lsort -real [dict keys $columns]] {
  set sinks [dict get $columns $column]
  set x [lindex [centroid $sinks] 0]
  add_group sram_$index [nearest_feed $x] $sram_tap_cell $x $channel_y $sinks $sram_clock_lead
  incr index
}
puts [format "Tap groups: %d, feeds: %d" [dict size $groups] [expr {[llength $feeds] / 2}]]

# Trees below the taps, and of the other two clocks from their ports
set tree_nets [concat [lmap {name group} $groups {dict get $group net}] $gated_nets]
set tree_nets [lsort -unique [concat [lmap net $tree_nets {$net getName}] sample_clk hclk]]
join_fences
detailed_placement

# The tree builder fills each leaf up to the cluster size, but would let a tap drive any number of leaves
# unless the design carries a fanout limit; the kit's limit of 8 binds clock nets too.
set_max_fanout $cts_cluster_size [current_design]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -no_timing
join_fences
set_propagated_clock [all_clocks]

# Gates of the other two clocks
# The tree builder puts their gates on the leaves among the free flops, so the gated flops came a gate and a
# subtree later than the free ones (0.49 ns on hclk, against the port skew limit of 0.5 ns). Each gate moves
# to the clock's port net, and the free flops' root then takes delay cells while they stay earlier than the
# gated flops by more than half the smallest cell's delay.
proc port_tree {net} {
  set flops {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      lappend gates $inst
    } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [port_tree [$output getNet]] more_flops more_gates
          lappend flops {*}$more_flops
          lappend gates {*}$more_gates
        }
      }
    } else {
      lappend flops [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [list $flops $gates]
}

set trim_delay [lindex $pad_cells end]
foreach port {sample_clk hclk} {
  set port_net [[$block findBTerm $port] getNet]
  lassign [port_tree $port_net] free_pins gates
  if {![llength $gates]} {
    continue
  }
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $port_net
  }
  estimate_parasitics -placement
  set gated_pins {}
  foreach gate $gates {
    lappend gated_pins {*}[lindex [port_tree [[$gate findITerm GCLK] getNet]] 0]
  }
  set root_loads [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} continue
    sta_pin $iterm
  }]
  set pads 0
  foreach {cell delay} $pad_cells {
    while {[lindex [arrival_spread $gated_pins $slow] 1] - [lindex [arrival_spread $free_pins $slow] 1] \
        > $delay + $trim_delay / 2 && $pads < 12} {
      set pad [insert_buffer -buffer_cell $cell -load_pins $root_loads -buffer_name pad_$port -net_name pad_${port}_out]
      set root_loads [get_pins -of_objects $pad -filter "direction == input"]
      lappend clock_cells [get_full_name $pad]
      estimate_parasitics -placement
      incr pads
    }
  }
  puts [format "Gates of %s: %d on its port net, %d delay cells ahead of its free flops, gated mean %.3f ns, free %.3f ns" \
    $port [llength $gates] $pads [lindex [arrival_spread $gated_pins $slow] 1] [lindex [arrival_spread $free_pins $slow] 1]]
}

# Mean arrival at the partitions' flops in one scene
# The view gives the clock tree delay to the partition's latest flop. Its flops' mean lies earlier by the
# difference that the partition's abstract session measured, 0.14 ns at slow, and aiming the top's flops at
# the latest flop had put them that much after the partitions' flops in flat timing.
set file [open $::env(BUILD_DIR)/$partition_master/${partition_master}_slow_clock.txt]
regexp {mean ([-0-9.]+) latest ([-0-9.]+)} [read $file] -> partition_mean partition_latest
close $file
set partition_mean_lead [expr {$partition_latest - $partition_mean}]
puts [format "Partition flops: mean %.3f ns ahead of the latest at slow" $partition_mean_lead]

proc partition_flop_arrival {scene} {
  global partition_mean_lead
  set sum 0.0
  set pins [block_clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [block_flop_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins] - $partition_mean_lead}]
}

proc group_mean {group} {
  global slow
  return [lindex [arrival_spread [dict get $group sinks] $slow] 1]
}

# Lateness of a group's sinks against their aim at the slow corner, on placement estimates with the
# offsets of the routes
proc group_error {group} {
  global slow partition_offset
  set aim [expr {[partition_flop_arrival $slow] + $partition_offset}]
  return [expr {[group_mean $group] + [dict get $group offset] + [dict get $group lead] - $aim}]
}

# Delay cells ahead of a tap
proc add_pads {name cell count} {
  global groups
  set tap [dict get $groups $name tap]
  for {set i 0} {$i < $count} {incr i} {
    set pad [insert_buffer -buffer_cell $cell -load_pins $tap -buffer_name pad_$name -net_name pad_${name}_out]
    set pads [dict get $groups $name pads]
    lappend pads [list [get_full_name $pad] $cell]
    dict set groups $name pads $pads
  }
}

# Adds delay cells of one kind ahead of each group's tap, as many as fit into its gap to the aim less a
# reserve; with no reserve, to the nearest count, taking surplus cells of that kind out again
proc pad_groups {cell delay reserve} {
  global groups
  dict for {name group} $groups {
    set gap [expr {-[group_error $group] - $reserve}]
    if {$reserve > 0} {
      set count [expr {int(floor($gap / $delay))}]
    } else {
      set count [expr {int(round($gap / $delay))}]
    }
    if {$count > 0} {
      add_pads $name $cell $count
    }
    foreach pad [lreverse [dict get $groups $name pads]] {
      lassign $pad pad_name pad_cell
      if {$count < 0 && $pad_cell eq $cell} {
        remove_buffers [get_cells $pad_name]
        dict set groups $name pads [lsearch -all -inline -exact -not [dict get $groups $name pads] $pad]
        incr count
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Offsets of the routes
# Global routes of this crowded channel move by up to a tenth of a nanosecond from one call to the next,
# which would leave a balance on them chasing noise. The channel is routed once, the offset of every group's
# sinks on the routes against placement estimates is noted, and the balance works on the estimates with these
# offsets, which the short nets of the delay cells hardly change.
set_global_route_layers
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_means [lmap {name group} $groups {group_mean $group}]
set partition_offset [partition_flop_arrival $slow]
estimate_parasitics -placement
foreach {name group} $groups routed $routed_means {
  dict set groups $name offset [expr {$routed - [group_mean $group]}]
}
set partition_offset [expr {$partition_offset - [partition_flop_arrival $slow]}]

# Balance of the taps
# Each group's sinks are brought to the mean arrival at the partitions' flops at the slow corner, and
# the SRAM pins to their lead ahead of it, by delay cells ahead of the group's tap. The partitions' flops
# take the clock the view's clock tree delay after their pin. The longer kinds go in first and leave the
# smallest kind's delay in hand, which then trims twice, since every round moves cells and routes a little.
lassign [lrange $pad_cells end-1 end] trim_cell trim_delay
foreach {cell delay} [lrange $pad_cells 0 end-2] {
  pad_groups $cell $delay $trim_delay
}
pad_groups $trim_cell $trim_delay 0.0
pad_groups $trim_cell $trim_delay 0.0

dict for {name group} $groups {
  puts [format "Tap %s: %d sinks, %d delay cells, %.3f ns late on the routes foreseen" $name \
    [llength [dict get $group sinks]] [llength [dict get $group pads]] [group_error $group]]
}

# Clock cells stay as built
# Timing repair would size the trunk's, the taps' and the tree's cells and undo the balance.
foreach group [dict values $groups] {
  lappend clock_cells {*}[lmap pad [dict get $group pads] {lindex $pad 0}]
}
set_dont_touch [concat [get_cells $clock_cells] [get_cells clkbuf_*]]

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
report_scene_slacks $timing_corners
report_clock_arrivals $timing_corners

# Long wires, setup, then hold at both corners
# A net that crosses an SRAM row can come out of detailed routing at three times its global route, once
# TopMetal1 over the row is full, and a weak driver then misses its slew limit. Every net is buffered at a
# length limit first, so that each such crossing has a driver sized for it.
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_slack_margin
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_slack_margin
join_fences
detailed_placement
global_route -end_incremental
check_placement -verbose
report_added_cells $before_hold "Hold cells"

# Scan enable tree
# The scan enable reaches every scan flop and clock gate of the level and the four partitions through the
# buffers that placement's electrical repair gave it; the fanout report below shows any net of it over
# the kit's limit.
set scan_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" \
  [get_fanout -from [get_ports $scan_enable_port] -only_cells -flat]]
puts "Scan enable tree: [llength $scan_buffers] buffers"

# Antenna diodes at the partitions
# The partition's abstract gives its pins no antenna values, so a net across its edge can break the
# antenna rule in the GDS while the router's check passes. Each net into a partition gets a diode beside
# the pin, and each input that a partition drives gets one beside its cell. They go in now, so that the
# repairs of the routing stage see their load. A diode joins the fence of the cell beside it.
set diode_master [$db findMaster $antenna_diode]
set diodes 0
foreach partition [instances_of $partition_master] {
  set band [$block findGroup band_[$partition getName]]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [list $iterm $band]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend places [list $load [[$load getInst] getGroup]]
        }
      }
    }
    foreach place $places {
      lassign $place pin group
      set diode [odb::dbInst_create $block $diode_master antenna_block_[incr diodes]]
      lassign [$pin getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      if {$group ne "NULL"} {
        $group addInst $diode
      }
    }
  }
}
detailed_placement
puts "Antenna diodes at the partitions: $diodes"

# Reports
estimate_parasitics -global_routing
report_scene_slacks $timing_corners
report_clock_arrivals $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 6_cts
