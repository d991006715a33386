# Spare cells of a routed level: counts by kind, their hold on the rules, and the shapes for a picture
# The distance limit comes from the level's settings (spare_distance_limit) unless SPARE_DISTANCE gives
# another.

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set spare_control_distance $spare_distance_limit
if {[info exists ::env(SPARE_DISTANCE)]} {
  set spare_control_distance $::env(SPARE_DISTANCE)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set failures 0
proc verdict {name ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} {
    incr failures
  }
}

# Spares and control registers
set spares {}
set control {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"
      || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set plain [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $plain]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  foreach pattern $spare_control_patterns {
    if {[string match $pattern $plain]} {
      lappend control $inst
      break
    }
  }
}
set kinds [dict create]
set flops {}
set muxes {}
foreach inst $spares {
  set name [[$inst getMaster] getName]
  dict incr kinds $name
  switch -glob -- $name {
    *sdfrbpq* { lappend flops [centre $inst] }
    *mux2* { lappend muxes [centre $inst] }
  }
}
dict for {name count} $kinds {
  puts "Spare kind $name: $count"
}
puts [format "Spare area: %.0f um2 of %.0f um2 of standard cells, %.2f%%" $spare_area $cell_area \
  [expr {100.0 * $spare_area / $cell_area}]]
verdict spare_count [expr {[llength $flops] > 0 && [llength $muxes] > 0}] \
  "[llength $spares] spare cells, [llength $flops] flops, [llength $muxes] muxes"

# Largest distance from a control register to its nearest spare flop and mux
proc nearest {point places} {
  set best 1e30
  foreach place $places {
    set d [expr {abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])}]
    set best [expr {min($best, $d)}]
  }
  return $best
}
set worst 0.0
set worst_name ""
foreach inst $control {
  set point [centre $inst]
  set d [expr {max([nearest $point $flops], [nearest $point $muxes])}]
  if {$d > $worst} {
    set worst $d
    set worst_name [$inst getName]
  }
}
verdict spare_distance [expr {[llength $control] > 0 && $worst <= $spare_control_distance}] \
  [format "%d control registers, largest distance to a spare flop and mux %.1f um at %s, limit %.1f um" \
  [llength $control] $worst $worst_name $spare_control_distance]

# Spares as placed: fixed, untouched by repair, inputs on tie cells, outputs open
set loose {}
set untied {}
set loaded {}
set touchable {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose [$inst getName]
  }
  set master [[$inst getMaster] getName]
  if {[string match *tie* $master]} {
    continue
  }
  set flop [expr {[$inst findITerm SCD] ne "NULL"}]
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$pin in {CLK SCD SCE}} {
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
        lappend untied [$inst getName]/$pin
      }
    } elseif {$net ne "NULL" && !$flop} {
      lappend loaded [$inst getName]/$pin
    }
  }
}
verdict spare_fixed [expr {[llength $loose] == 0}] "[llength $loose] spares not fixed in place [lrange $loose 0 4]"
verdict spare_untouched [expr {[llength $touchable] == 0}] \
  "[llength $touchable] combinational spares open to repair [lrange $touchable 0 4]"
verdict spare_tied [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not on a tie cell [lrange $untied 0 4]"
verdict spare_open [expr {[llength $loaded] == 0}] "[llength $loaded] combinational spare outputs wired [lrange $loaded 0 4]"

# Shapes for the picture, in microns: die, macros, control registers, spares
if {[info exists ::env(SPARE_SHAPES)]} {
  set file [open $::env(SPARE_SHAPES) w]
  puts $file "die [box_microns [$block getDieArea]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $file "macro [box_microns [$inst getBBox]]"
    }
  }
  foreach inst $control {
    puts $file "control [box_microns [$inst getBBox]]"
  }
  foreach inst $spares {
    puts $file "spare [box_microns [$inst getBBox]]"
  }
  close $file
}

if {$failures} {
  error "$failures spare checks failed"
}
