# Holds a placed or routed level and its layout settings to the floorplan and scan targets

source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_libraries
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Edge of the die that a pin lies on, or none
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc overlaps {box x1 y1 x2 y2} {
  lassign [box_microns $box] bx1 by1 bx2 by2
  return [expr {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1}]
}

set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Routing layers, against the top layers of the sign-off limits
set limits [read [open $::env(LIMITS_FILE)]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
check routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "signals routed up to $::env(MAX_ROUTING_LAYER), limit $top_layer"
set highest [lsearch $signal_layers $top_layer]
set misplaced {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $top_supply_layer} {
          lappend misplaced "[$bterm getName] on $layer"
        }
      } elseif {[lsearch $signal_layers $layer] > $highest} {
        lappend misplaced "[$bterm getName] on $layer"
      }
    }
  }
}
check pin_layers [expr {[llength $misplaced] == 0}] \
  "signal pins up to $top_layer, supply pins on $top_supply_layer; wrong: [lrange $misplaced 0 9]"

# Utilization
# Partition utilization counts the synthesized cells, with flops at their scan twins and the growth that
# layout adds, and the SRAMs over the core. Placement drops and adds buffers, so the cells come from the
# netlist; the placed figure is shown beside it, without the fill cells of a routed level.
if {$design eq "vpt_part"} {
  set planned 0.0
  set netlist [open $::env(NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+)\s} $line -> master_name]} {
      continue
    }
    if {[dict exists $scan_twins $master_name]} {
      set master_name [dict get $scan_twins $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
      set area [expr {$area * $layout_growth}]
    }
    set planned [expr {$planned + $area}]
  }
  close $netlist
  set placed 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set placed [expr {$placed + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set planned [expr {100 * $planned / $core_area}]
  set placed [expr {100 * $placed / $core_area}]
  check utilization [expr {abs($planned - 53.0) <= 1.0}] \
    [format "%.1f%% of the core from the netlist after layout growth (target 53 +/- 1), %.1f%% as placed" $planned $placed]
}

# Outline
if {$design eq "vpt_part"} {
  set aspect 2.0
} else {
  set aspect 1.5
}
check outline [expr {abs($die_width / $die_height - $aspect) <= 0.005 * $aspect}] \
  [format "die %.2f x %.2f um, aspect %.4f, target %.1f" $die_width $die_height [expr {$die_width / $die_height}] $aspect]

# Macros
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
  } else {
    lappend partitions $inst
  }
}

# An SRAM's pins lie on its master's south edge: R0 faces south and MX faces north.
proc facing {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
  }
  return side
}

if {$design eq "vpt_part"} {
  lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams] upper lower
  set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  lassign [box_of $upper] upper_x1 upper_y1 upper_x2 upper_y2
  set centre_offset [expr {($upper_x1 + $upper_x2 - [microns [$core xMin]] - [microns [$core xMax]]) / 2}]
  check sram_count [expr {[llength $srams] == 2}] "[llength $srams] context SRAMs"
  check sram_stack [expr {[facing $upper] eq "south" && [facing $lower] eq "north" && abs($channel - 80.0) < 1.0}] \
    "upper [$upper getOrient] faces [facing $upper], lower [$lower getOrient] faces [facing $lower],\
 channel $channel um"
  check sram_north_centre [expr {[[$upper getBBox] yMax] == [$core yMax] && abs($centre_offset) < 1.0 \
      && [[$upper getBBox] xMin] == [[$lower getBBox] xMin]}] \
    [format "upper SRAM top at the core's north edge, %.2f um off the centre line" $centre_offset]
} else {
  set spine_centre [expr {$die_height / 2}]
  set ring_count 0
  set rows [dict create north {} south {}]
  foreach sram $srams {
    lassign [box_microns [$sram getBBox]] x1 y1 x2 y2
    set side [expr {$y1 > $spine_centre ? "north" : "south"}]
    dict lappend rows $side [list $x1 $x2 [$sram getOrient] [[$sram getMaster] getName]]
  }
  foreach side {north south} facing_wanted {south north} {
    set row [lsort -real -index 0 [dict get $rows $side]]
    set masters {}
    set faces 1
    foreach entry $row {
      lappend masters [lindex $entry 3]
      set orient [lindex $entry 2]
      if {($facing_wanted eq "south" && $orient ne "R0") || ($facing_wanted eq "north" && $orient ne "MX")} {
        set faces 0
      }
    }
    set wanted [list RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
      RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist]
    # The engine block stands between the last ring SRAM and the loop SRAM, which ends near the east edge.
    set clearance [expr {$die_width - [lindex $row end 1]}]
    set engine_room [expr {[lindex $row end 0] - [lindex $row end-1 1]}]
    check sram_row_$side [expr {$masters eq $wanted && $faces && $clearance <= 100.0 && $engine_room >= 450.0}] \
      "three ring SRAMs then a loop SRAM from the west, facing $facing_wanted, [format %.1f $engine_room] um\
 apart for the engine block (at least 450), ending [format %.1f $clearance] um from the east edge (at most 100)"
  }

  # Partitions: two columns, pins toward the spine
  set placed_partitions {}
  foreach partition $partitions {
    lassign [box_microns [$partition getBBox]] x1 y1 x2 y2
    set side [expr {$y1 > $spine_centre ? "north" : "south"}]
    set wanted [expr {$side eq "north" ? "R0" : "MX"}]
    lappend placed_partitions [list [$partition getName] $side $x1 $x2 [$partition getOrient] $wanted]
  }
  set orientations_ok 1
  foreach entry $placed_partitions {
    if {[lindex $entry 4] ne [lindex $entry 5]} {
      set orientations_ok 0
    }
  }
  check partition_orientation [expr {[llength $partitions] == 4 && $orientations_ok}] \
    "north copies R0 and south copies MX: $placed_partitions"
  foreach side {north south} {
    set row {}
    foreach entry $placed_partitions {
      if {[lindex $entry 1] eq $side} {
        lappend row [lrange $entry 2 3]
      }
    }
    set row [lsort -real -index 0 $row]
    set channel [expr {[lindex $row 1 0] - [lindex $row 0 1]}]
    check partition_channel_$side [expr {[llength $row] == 2 && $channel <= 30.0 && $channel >= 0}] \
      [format "%.2f um between the columns, at most 30" $channel]
  }

  # Keep-out at the south-west corner
  set keepout [expr {$die_height / 5}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] 0 0 $keepout $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  check keepout_clear [expr {[llength $intruders] == 0}] \
    [format "no cell or macro in the %.1f um keep-out; found %d %s" \
      $keepout [llength $intruders] [lrange $intruders 0 4]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] x1 y1 x2 y2
    if {$x1 <= 0 && $y1 <= 0 && $x2 >= $keepout - 0.01 && $y2 >= $keepout - 0.01 && ![$blockage isSoft]} {
      set covered 1
    }
  }
  check keepout_placement_blockage $covered "hard placement blockage over the keep-out"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_microns $box] x1 y1 x2 y2
    if {$x1 <= 0 && $y1 <= 0 && $x2 >= $keepout - 0.01 && $y2 >= $keepout - 0.01} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [lrange $signal_layers 0 $highest] {
    if {$layer ni $blocked} {
      lappend open_layers $layer
    }
  }
  check keepout_routing_blockage [expr {[llength $open_layers] == 0}] \
    "routing blockages on every signal layer over the keep-out; open: $open_layers"
}

# TopMetal2 spacing
# Lines over 5 um wide keep 5 um from their neighbours where both run side by side for over 50 um (TM2.bR).
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [box_microns $box]
      }
    }
  }
}
set too_close {}
for {set first 0} {$first < [llength $lines]} {incr first} {
  lassign [lindex $lines $first] ax1 ay1 ax2 ay2
  for {set second [expr {$first + 1}]} {$second < [llength $lines]} {incr second} {
    lassign [lindex $lines $second] bx1 by1 bx2 by2
    set wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > 5.0 || min($bx2 - $bx1, $by2 - $by1) > 5.0}]
    set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$wide && (($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0))} {
      lappend too_close [list [lindex $lines $first] [lindex $lines $second]]
    }
  }
}
check topmetal2_spacing [expr {[llength $too_close] == 0}] \
  "[llength $lines] TopMetal2 lines, [llength $too_close] wide pairs closer than 5 um over 50 um:\
 [lrange $too_close 0 1]"

# Pin sides
# Each pattern names the edge and, at the top, the band of that edge where the pins belong.
if {$design eq "vpt_part"} {
  set pin_sides [list * south 0 $die_width]
} else {
  set spine_bottom 1e9
  set spine_top 0
  foreach entry $placed_partitions {
    lassign $entry name side x1 x2
    lassign [box_microns [[$block findInst $name] getBBox]] x1 y1 x2 y2
    if {$side eq "south"} {
      set spine_bottom [expr {min($spine_bottom, $y2)}]
    } else {
      set spine_top [expr {max($spine_top, $y1)}]
    }
  }
  set pin_sides [list \
    core_* west $keepout $die_height \
    sample_* west $keepout $die_height \
    scan_* west $spine_bottom $spine_top \
    test_mode west $spine_bottom $spine_top \
    h* east $spine_bottom $spine_top \
    irq_* east $spine_bottom $spine_top]
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  lassign [pin_centre $bterm] x y
  set matched 0
  foreach {pattern wanted low high} $pin_sides {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    set position [expr {$wanted in {west east} ? $y : $x}]
    if {$edge ne $wanted || $position < $low || $position > $high} {
      lappend wrong "$name on $edge at [format %.1f $position], wanted $wanted [format %.1f-%.1f $low $high]"
    }
    break
  }
  if {!$matched} {
    lappend wrong "$name has no side"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins misplaced: [lrange $wrong 0 4]"

if {$design eq "vpt_part"} {
  set clock [$block findBTerm clk]
  set offset [expr {[lindex [pin_centre $clock] 0] - $die_width / 2}]
  check clock_pin_middle [expr {abs($offset) <= 1.0}] [format "clk %.2f um from the middle of the south edge" $offset]
  set order {}
  foreach group {{smp_* pass_*} {ctx_*} {corr_*} {scan_* test_mode}} {
    set positions {}
    foreach bterm [$block getBTerms] {
      foreach pattern $group {
        if {[string match $pattern [$bterm getName]]} {
          lappend positions [lindex [pin_centre $bterm] 0]
        }
      }
    }
    lappend order [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  }
  set ordered 1
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index 0] < [lindex $order $index-1 1]} {
      set ordered 0
    }
  }
  check pin_group_order $ordered "samples and pass control, context, correlations, test from west to east: $order"
}

# Scan chains
# Each chain is traced from its scan input to the scan output of the same index through every cell with one
# input and one output whose Liberty function is that input or its complement. Routing puts hold delay cells
# and repair buffers on the shift paths, so the cells come from the libraries rather than from a name list.
set repeater_masters [dict create]
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    dict set repeater_masters [get_name $cell] 1
  }
}
puts "Shift paths may pass through [dict size $repeater_masters] cells: [lsort [dict keys $repeater_masters]]"

proc is_repeater {inst} {
  global repeater_masters
  return [dict exists $repeater_masters [[$inst getMaster] getName]]
}

proc next_scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$inst findITerm SCD] ne "NULL" && $pin eq "SCD"} {
      lappend found $iterm
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found $iterm
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_pins [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set clock_of [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    dict lappend clock_of [$inst getName] [get_name $clock]
  }
}

set chained [dict create]
set chain_count 0
set chain_faults {}
foreach chain $scan_chains {
  lassign $chain index clock
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index forks or stops after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends on [$next getName]"
      }
      break
    }
    set inst [$next getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $index loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $index
    set clocks [lsort -unique [concat $clocks [dict get $clock_of [$inst getName]]]]
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    incr length
  }
  if {$length > 0} {
    incr chain_count
  }
  if {$clocks ne [list $clock]} {
    lappend chain_faults "chain $index has clocks $clocks, wanted $clock"
  }
  if {[string match $synchronizer_first_stage $last]} {
    lappend chain_faults "chain $index ends on the synchronizer stage $last"
  }
  puts "  chain $index: $length flops on $clocks, last $last"
}
# Partition chains pass straight through the top: chain 4p + c is chain c of the p-th partition.
if {$design eq "vpt_top"} {
  set through 0
  set sorted_partitions [lsort -command compare_names $partitions]
  for {set index 0} {$index < $partition_chain_count} {incr index} {
    set partition [lindex $sorted_partitions [expr {$index / 4}]]
    set pin [expr {$index % 4}]
    set entry [next_scan_pins [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set exit [next_scan_pins [[$partition findITerm "scan_out\[$pin\]"] getNet]]
    if {$entry eq [list [$partition findITerm "scan_in\[$pin\]"]] \
        && $exit eq [list [$block findBTerm "scan_out\[$index\]"]]} {
      incr through
    }
  }
  check scan_partition_chains [expr {$through == $partition_chain_count}] \
    "$through of $partition_chain_count partition chains wired from scan_in to scan_out"
}

set unchained {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
check scan_chain_count [expr {$chain_count == [llength $scan_chains]}] \
  "$chain_count chains stitched of [llength $scan_chains]"
check scan_chains [expr {[llength $chain_faults] == 0}] "one clock each, no synchronizer stage last: $chain_faults"
check scan_every_flop [expr {[llength $unchained] == 0 && [llength $plain_flops] == 0}] \
  "[llength $unchained] scan flops off the chains [lrange $unchained 0 4], [llength $plain_flops] flops without scan"

set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
check scan_enable_tree [expr {$enable_loads <= 8}] "$scan_enable_port drives $enable_loads pins from its port"

if {$failures > 0} {
  puts "Floorplan check of $design: $failures failed"
  exit 1
}
puts "Floorplan check of $design: all passed"
