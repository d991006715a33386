# Cell-level patch of the epoch copies: which spare cells take which register bit, written as data

source $::env(FLOW_DIR)/common.tcl
load_stage final
set block [ord::get_db_block]
set plan_file $::env(ECO_CELLS)

# Registers that get an epoch copy, and what the copies are made of
set copied_registers {
  u_regs.reg_kp 5
  u_regs.reg_kf 5
  u_regs.reg_kc 5
  u_regs.reg_ko 5
  u_regs.reg_amp_shift 4
}
set select_net u_pass_seq.seq_epoch_start
set copy_master sg13g2_sdfrbpq_1
set mux_master sg13g2_mux2_1
set select_buffer_masters {sg13g2_buf_2 sg13g2_buf_8}
set max_fanout 8

# The highest layer of each net's wiring in the base. A reset net that reaches a held layer is never taken,
# since its wire is routed anew once it has another load.
set held_layers {TopMetal1 TopMetal2}
set top_layers {}
set file [open $::env(NET_LAYERS)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+) (\S+)$} $line -> name layer]} {
    dict set top_layers $name $layer
  }
}
close $file

# A load belongs to the loop engine when every end point it reaches is one of the engine's registers or a
# partition's input, which the engine writes through the context port. Scan inputs stay with the register.
set engine_patterns {u_loop_engine.* g_partition*}

proc is_engine_end {pin} {
  global engine_patterns
  foreach pattern $engine_patterns {
    if {[string match $pattern [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

# engine, register (read data, the register's own hold logic, scan) or shared
proc load_class {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return register
  }
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set engine 0
  set other 0
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    if {[get_property $end direction] eq "input" && [get_property $end lib_pin_name] eq "SCD"} {
      incr other
    } elseif {[is_engine_end $end]} {
      incr engine
    } else {
      incr other
    }
  }
  if {$engine && $other} {
    return shared
  }
  return [expr {$engine ? "engine" : "register"}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc function_of {inst} {
  set master [[$inst getMaster] getName]
  foreach {kind pattern} {buffer sg13g2_buf_* buffer sg13g2_dlygate* inverter sg13g2_inv_*} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return other
}

# Loads of a net that move to the copy. A buffer whose loads all belong to the engine moves whole; a
# shared buffer is opened and its loads judged one by one. A shared inverter is split: a spare inverter,
# driven by the copy, takes its engine loads. Any other shared gate would need a spare gate of its own
# function and is reported.
set splits {}
set shared_gates {}
proc moved_loads {net} {
  global splits shared_gates
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set class [load_class $iterm]
    puts "Load [$net getName] [pin_name $iterm]: $class"
    if {$class eq "engine"} {
      lappend moved [pin_name $iterm]
    } elseif {$class eq "shared"} {
      set inst [$iterm getInst]
      set function [function_of $inst]
      set output [[$inst getFirstOutput] getNet]
      if {$function eq "buffer"} {
        lappend moved {*}[moved_loads $output]
      } elseif {$function eq "inverter"} {
        lappend splits [list [$inst getName] [moved_loads $output]]
      } else {
        lappend shared_gates [pin_name $iterm]
      }
    }
  }
  return $moved
}

# Spare cells: each input on a tie cell's net, each output open
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] in {CLK SCE SCD}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$mterm getName] ne "Q" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {![tied $iterm]} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [is_free_spare $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  puts "Free spares $master: [llength $insts]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Takes the free spare of one of the masters nearest a point
proc take_spare {masters point} {
  global free
  set best {}
  foreach master $masters {
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      set d [distance [center $inst] $point]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $master $inst]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare of $masters left"
  }
  lassign $best d master inst
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  return $inst
}

# Nets of the core reset tree, from the synchronizer's output through the test bypass and the tree's
# buffers, with their loads
set reset_root u_core_reset.u_release.q
set reset_nets {}
set pending [list [$block findNet $reset_root]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_mux2_* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && ![dict exists $reset_nets [$output getName]]} {
        lappend pending $output
      }
    }
  }
  dict set reset_nets [$net getName] $loads
}
puts "Core reset tree: [dict size $reset_nets] nets"

proc take_reset_net {point} {
  global reset_nets block max_fanout
  set best {}
  global top_layers held_layers
  dict for {name loads} $reset_nets {
    if {$loads >= $max_fanout || ([dict exists $top_layers $name] && [dict get $top_layers $name] in $held_layers)} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set d [distance [center [$iterm getInst]] $point]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $name]
      }
    }
  }
  if {$best eq ""} {
    error "no net of the core reset tree has room for another load"
  }
  set name [lindex $best 1]
  dict incr reset_nets $name
  return $name
}

# Each bit: its copy flop near the register and the engine loads it takes, its mux next to the copy
proc reaches_held {net} {
  global top_layers held_layers
  set name [$net getName]
  return [expr {[dict exists $top_layers $name] && [dict get $top_layers $name] in $held_layers}]
}

# A register net whose wire reaches a held layer must keep its pins, so that it keeps its wire. Where its
# engine loads sit behind one buffer, the copy takes that buffer's loads instead, and the mux takes the
# register's value from the buffer's output.
set bits {}
foreach {register width} $copied_registers {
  for {set index 0} {$index < $width} {incr index} {
    set net [$block findNet "$register\[$index\]"]
    set splits {}
    set moved [moved_loads $net]
    set tap $net
    if {[reaches_held $net]} {
      set buffer [$block findInst [file dirname [lindex $moved 0]]]
      if {[llength $moved] != 1 || [function_of $buffer] ne "buffer"} {
        error "[$net getName] reaches a held layer, and its engine loads are not behind one buffer"
      }
      set tap [[$buffer getFirstOutput] getNet]
      set moved [moved_loads $tap]
      puts "Held: [$net getName] keeps its wire; the copy takes the loads of [$buffer getName]"
    }
    set points [list [center [[$tap getFirstOutput] getInst]]]
    foreach pin $moved {
      lappend points [center [$block findInst [file dirname $pin]]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set copy [take_spare $copy_master [list $x $y]]
    set mux [take_spare $mux_master [center $copy]]
    set reset [take_reset_net [center $copy]]
    set bit_splits {}
    set touched [list [$tap getName] $select_net $reset]
    foreach pin $moved {
      lappend touched [[[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet] getName]
    }
    foreach split $splits {
      lassign $split gate loads
      set master [[[$block findInst $gate] getMaster] getName]
      set spare [take_spare [list $master sg13g2_inv_1 sg13g2_inv_4] [center [$block findInst $gate]]]
      lappend bit_splits [list $gate [$spare getName] $loads]
      lappend touched [[[[$block findInst $gate] getFirstOutput] getNet] getName]
    }
    foreach name $touched {
      if {[reaches_held [$block findNet $name]]} {
        error "the patch of [$net getName] would route $name again, whose wire reaches a held layer"
      }
    }
    lappend bits [list [$net getName] [$tap getName] [$copy getName] [$mux getName] $reset $moved $bit_splits]
  }
}

if {[llength $shared_gates]} {
  puts "Shared gates that need a spare gate of their own function: $shared_gates"
  exit 1
}

# Select: the muxes in groups of the fanout limit, each behind a spare buffer near its group's middle
set muxes [lmap bit $bits {$block findInst [lindex $bit 3]}]
set muxes [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $muxes]
set groups {}
for {set i 0} {$i < [llength $muxes]} {incr i $max_fanout} {
  set group [lrange $muxes $i [expr {$i + $max_fanout - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [center $inst] 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [center $inst] 1}]] / [llength $group]}]
  set buffer [take_spare $select_buffer_masters [list $x $y]]
  lappend groups [list [$buffer getName] [lmap inst $group {$inst getName}]]
}
set select_loads [expr {[llength [[$block findNet $select_net] getITerms]] - 1}]
if {$select_loads + [llength $groups] > $max_fanout} {
  error "$select_net has $select_loads loads, too many for [llength $groups] more"
}

# Data file
set file [open $plan_file w]
puts $file "# Epoch copies of release 1.4 on the base's spare cells, written by flow/eco_plan.tcl from the base's routed top"
puts $file "# register, net that holds its value for the mux, copy flop, mux, reset net, loads that move to the copy,"
puts $file "# split inverters {gate spare loads}"
puts $file "set eco_bits \{"
foreach bit $bits {
  puts $file "  [list $bit]"
}
puts $file "\}"
puts $file ""
puts $file "# Select net, and the spare buffers on it with the muxes that each drives"
puts $file [list set eco_select_net $select_net]
puts $file "set eco_select_buffers \{"
foreach group $groups {
  puts $file "  [list $group]"
}
puts $file "\}"
close $file
puts "Plan: [llength $bits] bits, [llength $groups] select buffers, written to $plan_file"
