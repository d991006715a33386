# Shared loading, saving and pin placement for the layout stages

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $flow_dir/$design.cfg.tcl
set_thread_count $::env(NUM_CORES)

# Kit cells
# Clock gates and the bus keeper come only from the RTL's wrappers; dfrbp_2 stays barred, as the open
# flow's IHP platform bars it.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Liberty of one corner: slow for the layout stages, any of the three for a partition's timing views
# The standard cells come from the platform's Liberty, as sign-off times them. The kit's newer release of
# the same cells, which synthesis reads, timed long paths about 1% slower, 0.1 ns at the top's worst.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Wire capacitance of each corner against the extracted nominal, as sign-off scales it
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# With a list of corners, each corner's Liberty goes into a scene of its own, as the stages from the clock
# tree on need for repair at slow and fast alike.
proc read_libraries {{corners {}}} {
  global kit platform block_views sram_masters corner corner_files
  set scene_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  } else {
    set corners [list $corner]
  }
  foreach name $corners {
    if {[llength $corners] > 1} {
      set scene_option [list -corner $name]
    }
    lassign [dict get $corner_files $name] cells srams
    read_liberty {*}$scene_option $platform/lib/$cells.lib
    foreach master $sram_masters {
      read_liberty {*}$scene_option $kit/sg13g2_sram/lib/${master}_$srams.lib
    }
    foreach view $block_views {
      if {[file exists ${view}_$name.lib]} {
        read_liberty {*}$scene_option ${view}_$name.lib
      }
    }
  }
}

proc read_physical_views {} {
  global kit block_views sram_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  foreach view $block_views {
    read_lef $view.lef
  }
}

# The functional constraints hold the test pins at 0; layout frees them so that shift paths are timed too.
proc read_constraints {} {
  global platform dont_use_cells
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $platform/setRC.tcl
  set_estimate_capacitance
  set_dont_use $dont_use_cells
}

# The level's own capacitance of some layers for the estimates, from the clock tree's repair on
proc set_estimate_capacitance {} {
  global estimate_layer_capacitance
  if {![info exists estimate_layer_capacitance] || ![info exists ::clock_tree_built]} {
    return
  }
  dict for {layer capacitance} $estimate_layer_capacitance {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
}

# Loads the synthesized netlist with its libraries and constraints
proc load_netlist {} {
  global design
  read_physical_views
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $design
  read_constraints
}

# Loads the database of an earlier stage with its libraries and constraints
proc load_stage {stage {corners {}}} {
  global results
  read_libraries $corners
  read_db $results/$stage.odb
  read_constraints
}

# Cells that the stage added join the supply nets before the database is written.
proc save_stage {stage} {
  global results
  global_connect
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
}

# Extracts a saved stage from its DEF in a session of OpenROAD, which writes STAGE.spef at nominal
# capacitance and STAGE_CORNER.spef for every corner, and reads those of the session's corners
# The router's own extraction gave 2.5% more capacitance than sign-off's, and 0.1 ns more delay on the
# top's worst path, so the stages that time the routed layout take sign-off's extraction instead.
proc extract_corners {stage corners} {
  global flow_dir
  set ::env(STAGE) $stage
  exec $::env(OPENROAD_EXE) -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
  read_routed_parasitics $stage $corners
}

# Extracted parasitics of a stage at each corner, and the port budgets taken again from the clock
# arrivals that they give. The budgets count from the register nearest the mean arrival, which
# load_stage chose before any wire was timed; that choice put the top's scan inputs 0.12 ns late and
# their hold 0.07 ns better than sign-off found. The files are read once more, as sign-off does, since
# the timer keeps the reduced nets that the budgets' arrivals were taken on.
proc read_routed_parasitics {stage corners} {
  read_corner_parasitics $stage $corners
  read_constraints
  set_propagated_clock [all_clocks]
  read_corner_parasitics $stage $corners
}

# With one corner in the session, its file is read for all scenes.
proc read_corner_parasitics {stage corners} {
  global results
  if {[llength $corners] == 1} {
    read_spef $results/${stage}_[lindex $corners 0].spef
    return
  }
  foreach name $corners {
    read_spef -corner $name $results/${stage}_$name.spef
  }
}

# Clock arrival at a pin in one scene for the clock's rising edge, midway between early and late, as the
# port budgets count it; empty where the pin sees no rising clock edge
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# Least, mean and largest clock arrival over a list of pins in one scene
proc arrival_spread {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Clock pins of the flops, without those of the SRAMs and hardened blocks, of all clocks or of one
proc flop_clock_pins {{clocks {}}} {
  global sram_masters block_views
  set blocks [concat $sram_masters [lmap view $block_views {file tail $view}]]
  if {$clocks eq ""} {
    set clocks [all_clocks]
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clocks] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pins of the instances of some masters, by a pattern of the pin's name
proc master_pins {masters pattern} {
  set pins {}
  foreach master $masters {
    lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] \
      -filter "lib_pin_name =~ $pattern"]
  }
  return $pins
}

# The pin name may be a pattern, to take both ports of a two-port SRAM.
proc sram_clock_pins {} {
  global sram_masters sram_clock_pin
  return [master_pins $sram_masters $sram_clock_pin]
}

proc block_clock_pins {} {
  global block_views block_clock_pin
  return [master_pins [lmap view $block_views {file tail $view}] $block_clock_pin]
}

# Clock tree delay inside a hardened block from its clock pin to its flops, as its timing view of a corner
# gives it (max_clock_tree_path, rising edge) at a slew at the pin
proc block_clock_delay {view corner slew} {
  global block_clock_pin
  set file [open ${view}_$corner.lib]
  set text [read $file]
  close $file
  set at [string first max_clock_tree_path $text [string first "pin(\"$block_clock_pin\")" $text]]
  regexp -start $at {cell_rise\((\w+)\)[^v]*values\("([^"]*)"\)} $text -> template values
  regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set d0 [lindex $delays [expr {$i - 1}]]
  set fraction [expr {($slew - $s0) / ([lindex $slews $i] - $s0)}]
  return [expr {$d0 + ([lindex $delays $i] - $d0) * $fraction}]
}

# Clock arrival at the flops behind a block's clock pin in one scene, named after its corner
proc block_flop_arrival {pin scene} {
  global block_views
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set view [lsearch -inline -glob $block_views */$master]
  set slew [get_property $pin slew_max]
  return [expr {[clock_arrival $pin $scene] + [block_clock_delay $view $scene $slew]}]
}

# Insertion delay and its spread over the flops and over the SRAM clock pins, at each scene
# With hardened blocks, the flops are counted by clock, and the arrival at each block's clock pin and at the
# flops behind it is added; these join the flops of the blocks' clock in the spread over both levels.
proc report_clock_arrivals {scenes} {
  global block_views block_clock
  foreach scene $scenes {
    set groups [list flops [flop_clock_pins]]
    if {[llength $block_views]} {
      set groups {}
      foreach clock [all_clocks] {
        lappend groups "flops on [get_property $clock name]" [flop_clock_pins $clock]
      }
    }
    foreach {group pins} [concat $groups [list "SRAM clock pins" [sram_clock_pins]]] {
      lassign [arrival_spread $pins $scene] least mean most count
      puts [format "Clock arrival at %s, %s (%d): min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
        $scene $group $count $least $mean $most [expr {$most - $least}]]
    }
    if {![llength $block_views]} {
      continue
    }
    lassign [arrival_spread [flop_clock_pins [get_clocks $block_clock]] $scene] least mean most
    foreach pin [block_clock_pins] {
      set behind [block_flop_arrival $pin $scene]
      puts [format "Clock arrival at %s, %s: %.3f ns, flops behind it %.3f ns" \
        $scene [get_full_name $pin] [clock_arrival $pin $scene] $behind]
      set least [expr {min($least, $behind)}]
      set most [expr {max($most, $behind)}]
    }
    puts [format "Clock arrival at %s, flops of both levels on %s: min %.3f max %.3f ns, spread %.3f ns" \
      $scene $block_clock $least $most [expr {$most - $least}]]
  }
}

# Names of the signal ports, clock inputs aside, whose net meets a cell that is neither a buffer nor an
# inverter, as sign-off's electrical check finds them; macros, blocks and cells without arcs do not count
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set view [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {[$master isBlock] || $view eq "" || [$view is_buffer] || [$view is_inverter]
          || ![llength [$view timing_arc_sets]]} {
        continue
      }
      lappend found [$bterm getName]
      break
    }
  }
  return $found
}

# Routing layers, and the share of each layer that global routing leaves to detailed routing
# A level may keep the nets of its clock trunks to a range of its own.
proc set_global_route_layers {} {
  global route_layer_adjustments clock_route_layers
  set clock_layers {}
  if {[info exists clock_route_layers]} {
    set clock_layers [list -clock $clock_route_layers]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) {*}$clock_layers
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Worst and total negative slack of setup and hold at each scene
proc report_scene_slacks {scenes} {
  foreach scene $scenes {
    puts [format "Slack at %s: setup worst %.3f total %.3f, hold worst %.3f total %.3f ns" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Pins of every net and place of every instance, to tell later which nets a repair touched
proc layout_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [list $nets $places]
}

# Signal nets that are new, joined other pins, or reach an instance that moved or changed its cell
proc touched_nets {snapshot} {
  lassign $snapshot nets places
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
      if {$changed || ![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $place} {
        set changed 1
        break
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

# Legalizes the cells that a repair added or resized, fills the rows again, and routes the nets that it
# touched afresh, the rest staying as routed. A global route session must have been opened ahead of the
# repair (global_route -start_incremental).
proc route_changes {snapshot} {
  global fill_cells route_seed
  join_fences
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set touched [touched_nets $snapshot]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets routed again: [llength $touched]"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $route_seed -verbose 1
  check_antennas
}

# Cells that a step put down inside a fence join it, and so do clock buffers whose sinks all lie in one
# fence. A fence takes no other cells, so without this the buffers that repair and the tree builder add
# beside their loads would be legalized out of it, and their nets would run back in.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      foreach box [$region getBoundaries] {
        lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined 0
  set clock_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach {group fence} $fences {
      lassign $fence x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        set inside 1
        break
      }
    }
    set output [$inst getFirstOutput]
    if {!$inside && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
    }
  }

  # Clock buffers join from the leaves up, a level of the tree each round.
  # The tree builder cannot put a buffer inside a fence that the buffer does not yet belong to, so it
  # leaves one that drives the east end's flops at the nearest free row, in the gap between the SRAM
  # rows and the fence. A buffer that joins therefore moves to the middle of its loads, or its net would
  # run from the channel's mouth across the east end.
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $clock_cells {
      set groups {}
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lappend groups [[$load getInst] getGroup]
          set box [[$load getInst] getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr loads
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $inst
        set box [$inst getBBox]
        $inst setLocation [expr {$sum_x / $loads - [$box getDX] / 2}] [expr {$sum_y / $loads - [$box getDY] / 2}]
        incr moved
        incr joined
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set clock_cells $left
  }
  puts "Cells joined to fences: $joined, clock cells moved to their loads: $moved"
}

# Names of all instances, to tell later which cells a step added
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Count and area of the cells added since the names were taken, against the standard-cell area
proc report_added_cells {before label} {
  set added_area 0.0
  set added 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
      set added_area [expr {$added_area + $area}]
      incr added
    }
  }
  puts [format "%s: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $label $added $added_area [expr {100 * $added_area / $cell_area}] $cell_area]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {inst} {
  return [box_microns [$inst getBBox]]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Expands port patterns into single-bit port names, buses in ascending bit order
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Places ports in a row along one edge at a fixed pitch, from a given start
proc place_pin_row {names layer edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list $position [microns [$die yMin]]] }
      north { set location [list $position [microns [$die yMax]]] }
      west  { set location [list [microns [$die xMin]] $position] }
      east  { set location [list [microns [$die xMax]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
