# Functional ECO on a level's routed layout: the patch that flow/eco_patch.py wrote from the released and
# the changed synthesized netlists goes into the released database, the logic that it leaves without loads
# is removed, the new cells are placed beside what they connect to, and the new registers join the clock
# tree, the reset and scan enable nets and a scan chain. Setup, hold and slew are repaired on the nets that
# changed, and only those nets are routed again. The result is saved under the name that the ECO rounds
# of flow/eco.tcl read.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

# Settings of the ECO
# The patch lands in the east end's fence, whose cells are placed again around it; the rest of the layout
# stays where it is. Three rounds of repair on extracted parasitics follow the first route, aiming at
# 0.15 ns of setup slack, since the patch's rerouted wires read up to 2 ns longer than their estimates.
set eco_fence east_end
set eco_density 0.8
set eco_improve_effort 2
set eco_area_per_period 60
set eco_repair_rounds 3
set eco_setup_margin 0.15
read_libraries $timing_corners
read_db $::env(START_DB)
read_constraints
set_propagated_clock [all_clocks]
set_global_route_layers
set block [ord::get_db_block]
set start_insts [instance_names]
report_scene_slacks $timing_corners

# Objects of the patch
set patch_cells {}
set patch_registers {}
set patch_nets 0
set lost_loads {}

proc eco_new_net {} {
  global block patch_nets
  incr patch_nets
  return [odb::dbNet_create $block patch_net_$patch_nets]
}

proc eco_new_cell {master} {
  global block patch_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] patch_cell_[llength $patch_cells]]
  lappend patch_cells $inst
  return $inst
}

proc eco_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# A new register is created as its layout twin; its clock, reset and scan pins are joined once it is placed.
# The database keeps the brackets of a name escaped, as the netlist writers and parasitics expect them.
proc eco_register {name master peers} {
  global block patch_registers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  lappend patch_registers [list $inst [lmap peer $peers {eco_inst $peer}]]
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Net of an existing output pin, made where the released layout left the pin open
proc eco_output_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [eco_new_net]
  }
  return [$iterm getNet]
}

# A net of the released layout that already carries a value the patch needs
proc eco_db_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# An input port's net past its port buffer
proc eco_port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc eco_tie {value} {
  global tie_nets
  if {![info exists tie_nets($value)]} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set tie_nets($value) [eco_new_net]
    eco_connect [eco_new_cell $master] $pin $tie_nets($value)
  }
  return $tie_nets($value)
}

# A changed sink leaves its old net, whose driver may then have no load left.
proc eco_sink {name pin net} {
  global lost_loads
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend lost_loads $old
  }
  $iterm connect $net
}

# The repair's global route session opens ahead of the edits, and the rows are cleared of filler.
set snapshot [layout_snapshot]
remove_fillers
global_route -start_incremental

source $::env(ECO_PATCH)
puts "ECO patch: [llength $patch_cells] cells, [llength $patch_registers] registers, $patch_nets nets"

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removal of the logic without loads, from the nets that lost one
# Antenna diodes do not count as loads, and go with their net.
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc remove_dead_logic {nets} {
  global holes
  set removed 0
  set gone {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $gone $net] || [$net getSigType] in {POWER GROUND CLOCK} || [net_loads $net]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      set view [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {[$master isBlock] || $view eq "" || [get_property $view is_sequential]} {
        continue
      }
      set outputs_loaded 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && [net_loads [$iterm getNet]]} {
          set outputs_loaded 1
        }
      }
      if {$outputs_loaded} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
          lappend nets $input
        }
      }
      lappend holes [inst_centre $driver]
      odb::dbInst_destroy $driver
      incr removed
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
  }
  return $removed
}

set holes {}
puts "ECO removed cells without loads: [remove_dead_logic $lost_loads]"

# Places: each new cell is drawn to the mean place of the cells that it shares a signal net with, the
# patch's own cells taking their places from the round before, and nets of more than 16 pins do not pull.
# It then takes the nearest place of a removed cell that no other new cell has taken, the cells with the
# most pins on placed cells choosing first, so that the patch spreads as the logic it replaces did. A cell
# whose nearest free place of that kind lies further than this stays at its mean place for legalization.
set hole_reach [expr {50 * [$block getDbUnitsPerMicron]}]
proc place_new_cells {insts} {
  set places {}
  set neighbours {}
  foreach inst $insts {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[$peer isPlaced]} {
          lappend fixed [inst_centre $peer]
        } else {
          lappend moving $peer
        }
      }
    }
    dict set neighbours $inst [list $fixed $moving]
  }
  set all_fixed [concat {*}[lmap inst $insts {lindex [dict get $neighbours $inst] 0}]]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap p $all_fixed {lindex $p 0}]] / [llength $all_fixed]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap p $all_fixed {lindex $p 1}]] / [llength $all_fixed]}]
  foreach inst $insts {
    dict set places $inst [list $mean_x $mean_y]
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $insts {
      lassign [dict get $neighbours $inst] fixed moving
      set points $fixed
      foreach peer $moving {
        if {[dict exists $places $peer]} {
          lappend points [dict get $places $peer]
        }
      }
      if {[llength $points]} {
        dict set places $inst [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
          [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
      }
    }
  }
  global holes hole_reach
  set free $holes
  set order [lsort -integer -decreasing -index 1 [lmap inst $insts {
    list $inst [llength [lindex [dict get $neighbours $inst] 0]]
  }]]
  foreach entry $order {
    set inst [lindex $entry 0]
    if {![llength $free]} {
      break
    }
    lassign [dict get $places $inst] x y
    set best 0
    set best_distance {}
    set index 0
    foreach hole $free {
      set distance [expr {abs([lindex $hole 0] - $x) + abs([lindex $hole 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best_distance > $hole_reach} {
      continue
    }
    dict set places $inst [lindex $free $best]
    set free [lreplace $free $best $best]
  }
  foreach inst $insts {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# Outside the east end's fence the released cells stay where they are; inside it, the placer takes the
# fence's cells with the new ones from their present places, clock buffers held.
set new_insts [concat $patch_cells [lmap pair $patch_registers {lindex $pair 0}]]
place_new_cells $new_insts
join_fences
# The released logic that drives the partitions' link registers stays where it is too: its wires cross the
# die to the far partitions, were sized and buffered for that in release 1.0, and once placed again missed
# setup into the far link by 14 ps.
set new_set {}
foreach inst $new_insts {
  dict set new_set $inst 1
}
proc link_driver_cone {new_set} {
  global block
  set held {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match {g_partition*u_ctx_link.*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend nets [[$inst findITerm D] getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set view [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
      if {[dict exists $new_set $driver] || $view eq "" || [get_property $view is_sequential]} {
        continue
      }
      dict set held $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $held
}
set link_held [link_driver_cone $new_set]
puts "ECO cells held on the partition links: [dict size $link_held]"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_set $inst]} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq $eco_fence && ![string match clk* [$inst getName]]
      && ![dict exists $link_held $inst]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "ECO cells held in place: [llength $locked]"

global_placement -incremental -skip_io -density $eco_density
detailed_placement
estimate_parasitics -placement
improve_placement -effort $eco_improve_effort
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock, reset and scan enable of a new register: the nearest net that drives that pin of one of its peers
# (registers of the same clock and reset) and has room under the fanout limit of the cells
proc unit_nets {prefix pin} {
  global block scan_twins
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match $prefix [$inst getName]] || [[$inst getMaster] getName] ni $scan_twins} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
  return [dict keys $nets]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  return [list 0 0]
}

# The cells' Liberty allows a fanout of 8, which the clock tree's leaves fill to 5 to 8.
set fanout_limit 8

proc nearest_with_room {nets inst limit} {
  lassign [inst_centre $inst] x y
  set best NULL
  set best_distance {}
  foreach net $nets {
    if {[net_loads $net] >= $limit} {
      continue
    }
    lassign [driver_centre $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no net with room for [$inst getName]"
  }
  return $best
}

proc nearest_register {prefix inst skip} {
  global block
  lassign [inst_centre $inst] x y
  set best NULL
  set best_distance {}
  foreach other [$block getInsts] {
    if {![string match $prefix [$other getName]] || $other in $skip || [$other findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [inst_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# A new register goes into the scan chain just ahead of the nearest register of its unit, which then
# shifts from the new one.
set new_registers [lmap pair $patch_registers {lindex $pair 0}]
foreach pair $patch_registers {
  lassign $pair inst peers
  set prefix [lindex [split [[lindex $peers 0] getName] .] 0].*
  foreach pin {CLK RESET_B SCE} {
    set nets {}
    foreach peer $peers {
      dict set nets [[$peer findITerm $pin] getNet] 1
    }
    set net [nearest_with_room [dict keys $nets] $inst $fanout_limit]
    [$inst findITerm $pin] connect $net
  }
  set next [nearest_register $prefix $inst $new_registers]
  set shift_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $shift_in
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "ECO register [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], scan ahead of [$next getName]"
}

# Timing of the changed nets on placement estimates, the rest on the released layout's extraction
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $::env(START_SPEF_DIR)/final_$corner.spef
}
report_scene_slacks $timing_corners

# Repair and routing of what changed
# The repair weighs area against slack over the whole die, which holds far more cells than the patch, and
# stopped after sizing 70 cells with setup still missed by 1.6 ns at its default weight.
set_opt_config -area_per_period $eco_area_per_period
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
set before_hold [instance_names]
repair_timing -hold -hold_margin $routed_hold_margin
report_added_cells $before_hold "Hold cells"
route_changes $snapshot

# Further rounds on the extracted layout, as the released layout's repair stage does
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  save_stage 9_route
  extract_corners 9_route $timing_corners
  report_scene_slacks $timing_corners
  report_checks -path_delay max -group_path_count 5 -format end
  if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
    break
  }
  set snapshot [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  set before_hold [instance_names]
  repair_timing -hold -hold_margin $routed_hold_margin
  report_added_cells $before_hold "Hold cells"
  route_changes $snapshot
}
save_stage 9_repair

# Timing on extracted parasitics
extract_corners 9_repair $timing_corners
report_scene_slacks $timing_corners
report_checks -path_delay max -group_path_count 5 -format end
report_clock_arrivals $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
