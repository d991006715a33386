# Release 1.4 on the base's routed top: epoch copies of the loop gains and AMP_SHIFT, wired from spare cells

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_CELLS)
set start_dir $::env(START_DIR)

# Metal only: every cell and fill stays. The touched nets get global routes below TopMetal1, which the
# detailed router keeps to, so that the top metals keep the base's masks. The detailed router itself takes
# the level's whole range, because with a lower top layer it routes anew every net that has wire above it.
set eco_bottom_layer Metal2
set eco_top_layer Metal5
set max_fanout 8

# Base
read_libraries $timing_corners
read_db $start_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed_results $results
set results $start_dir
read_routed_parasitics final $timing_corners
set results $routed_results
puts "Base:"
report_scene_slacks $timing_corners

proc find_iterm {pin} {
  global block
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "no instance for $pin"
  }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL"} {
    error "no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The patch takes only spares whose inputs are still on tie cells and whose outputs are open
set failures 0
proc expect {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    puts "ECO check failed: $message"
    incr failures
  }
}

proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}

proc expect_spare {name master pins} {
  global block
  set inst [$block findInst $name]
  expect {$inst ne "NULL"} "$name is missing"
  if {$inst eq "NULL"} {
    return
  }
  expect {[string match spare_* $name]} "$name is not a spare"
  expect {[[$inst getMaster] getName] in $master} "$name is [[$inst getMaster] getName], not $master"
  foreach pin $pins {
    expect {[on_tie [$inst findITerm $pin]]} "$name/$pin is not tied"
  }
}

# Loads of a net and of the buffers behind it
proc reached_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[reached_pins [[$inst getFirstOutput] getNet]]
    }
  }
  return $pins
}

set used {}
foreach bit $eco_bits {
  lassign $bit register tap copy mux reset loads splits
  set net [find_net $register]
  expect_spare $copy sg13g2_sdfrbpq_1 {D RESET_B}
  expect_spare $mux sg13g2_mux2_1 {A0 A1 S}
  lappend used $copy $mux
  find_net $reset
  set reached [reached_pins $net]
  set tap_driver [[find_net $tap] getFirstOutput]
  expect {$tap eq $register || "[[$tap_driver getInst] getName]/A" in $reached} "$tap does not carry $register"
  foreach pin $loads {
    expect {$pin in $reached} "$pin is not a load of $register"
  }
  foreach split $splits {
    lassign $split gate spare gate_loads
    expect_spare $spare {sg13g2_inv_1 sg13g2_inv_4} {A}
    lappend used $spare
    set gate_net [[[$block findInst $gate] getFirstOutput] getNet]
    foreach pin $gate_loads {
      expect {[[[find_iterm $pin] getNet] getName] eq [$gate_net getName]} "$pin is not a load of $gate"
    }
  }
}
foreach group $eco_select_buffers {
  lassign $group buffer muxes
  expect_spare $buffer {sg13g2_buf_2 sg13g2_buf_8} {A}
  lappend used $buffer
}
expect {[llength $used] == [llength [lsort -unique $used]]} "a spare is used twice"
if {$failures} {
  error "the cell patch does not fit this layout"
}

# Worst paths into and out of some flops at each corner
proc report_flops {label names} {
  global timing_corners
  set flops [get_cells $names]
  foreach corner $timing_corners {
    foreach {side check} {max setup min hold} {
      set worst_in [get_property [lindex [find_timing_paths -to [get_pins -of_objects $flops -filter "lib_pin_name == D"] \
        -path_delay $side -scenes $corner] 0] slack]
      set worst_out [get_property [lindex [find_timing_paths -from [get_pins -of_objects $flops -filter "lib_pin_name == CLK"] \
        -path_delay $side -scenes $corner] 0] slack]
      puts [format "ECO %s %s at %s: into them %.3f, from them %.3f ns" $label $check $corner $worst_in $worst_out]
    }
  }
}
set registers [lmap bit $eco_bits {[[[find_net [lindex $bit 0]] getFirstOutput] getInst] getName}]
set copies [lmap bit $eco_bits {lindex $bit 2}]
report_flops "base, registers" $registers

# Rewiring
set snapshot [layout_snapshot]
set instances_before [instance_names]
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -start_incremental

# The reset tree's nets and the combinational spares are dont_touch, which guards them against repair; the
# patch lifts it for each connection it makes and sets it back.
proc move_pin {pin net} {
  set iterm [find_iterm $pin]
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set guarded [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects flag $guarded {
    $object setDoNotTouch $flag
  }
}

proc output_net {inst pin} {
  global block
  set iterm [[$block findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${inst}_[string tolower $pin]]
    move_pin $inst/$pin $net
  }
  return $net
}

foreach bit $eco_bits {
  lassign $bit register tap copy mux reset loads splits
  set hold [output_net $copy Q]
  move_pin $copy/D [output_net $mux X]
  move_pin $copy/RESET_B [find_net $reset]
  move_pin $mux/A0 $hold
  move_pin $mux/A1 [find_net $tap]
  foreach pin $loads {
    move_pin $pin $hold
  }
  foreach split $splits {
    lassign $split gate spare gate_loads
    move_pin $spare/A $hold
    set inverted [output_net $spare Y]
    foreach pin $gate_loads {
      move_pin $pin $inverted
    }
  }
}
set select [find_net $eco_select_net]
foreach group $eco_select_buffers {
  lassign $group buffer muxes
  move_pin $buffer/A $select
  set branch [output_net $buffer X]
  foreach mux $muxes {
    move_pin $mux/S $branch
  }
}

# The rewired layout keeps every cell, in place
set cells_added 0
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    incr cells_added
  }
}
set cells_changed 0
lassign $snapshot nets places
foreach inst [$block getInsts] {
  set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict get $places [$inst getName]] ne $place} {
    incr cells_changed
  }
}
puts "ECO cells added: $cells_added, moved or resized: $cells_changed, instances: [dict size $places] before, [llength [$block getInsts]] after"
if {$cells_added || $cells_changed || [dict size $places] != [llength [$block getInsts]]} {
  error "the patch changed the cells"
}

# Fan-out of every net that the patch touched
set touched [touched_nets $snapshot]
foreach net $touched {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $max_fanout} {
    puts "ECO fanout: [$net getName] drives $loads pins"
  }
}

# Routing of the touched nets
set old_nets {}
foreach net $touched {
  if {[dict exists $nets [$net getName]]} {
    lappend old_nets [$net getName]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $results/eco_nets.txt w]
puts $file [join [lsort [lmap net $touched {$net getName}]] \n]
close $file
puts "ECO nets routed again: [llength $touched], of which [llength $old_nets] nets of the base"
global_route -end_incremental

# Timing before detailed route: the touched nets on their global routes, every other net as extracted
set file [open $results/eco_base_nets.txt w]
puts $file [join $old_nets \n]
close $file
estimate_parasitics -global_routing
foreach corner $timing_corners {
  exec $::env(PYTHON) $flow_dir/eco_spef.py $results/eco_base_nets.txt $start_dir/final_$corner.spef \
    $results/eco_estimate_$corner.spef >@ stdout
  read_spef -corner $corner $results/eco_estimate_$corner.spef
}
puts "ECO before detailed route:"
report_scene_slacks $timing_corners

report_flops "before detailed route, copies" $copies
report_flops "before detailed route, registers" $registers

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $route_seed -output_drc $results/final_drc.rpt -verbose 1
check_antennas
save_stage final

# Timing on extracted parasitics
extract_corners final $timing_corners
puts "ECO routed:"
report_scene_slacks $timing_corners
report_flops "routed, copies" $copies
report_flops "routed, registers" $registers
report_clock_arrivals $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_wire_length -summary
