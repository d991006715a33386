# Nets that cross the top's SRAM rows on their global routes, by layer and by the units at their ends

set block [ord::get_db_block]

# Unit of a path's start or end: the module of a register, an SRAM, a partition's pin group or a port
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[.*} [get_full_name $pin] {}]"
  }
  set cell [get_cells -of_objects $pin]
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  if {$master eq $::partition_master} {
    set port [get_property $pin lib_pin_name]
    if {$port ni {clk rst_n scan_en test_mode}} {
      regexp {^([a-z]+)_} $port -> port
    }
    return "partition $port"
  }
  if {$master in $::sram_masters} {
    return "SRAM"
  }
  regsub {^g_partition\[\d+\]\.} $name {} name
  if {[regexp {^(u_\w+|g_\w+)[.\[]} $name -> unit]} {
    return $unit
  }
  return $master
}

# Units at the starts and ends of the paths through a net; clock nets count as such
proc net_ends {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set sta_net [get_nets -quiet [$net getName]]
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $sta_net]
  }
  if {$driver eq ""} {
    return unknown
  }
  set starts [lsort -unique [lmap pin [get_fanin -to $driver -startpoints_only -flat] {unit_of $pin}]]
  set ends [lsort -unique [lmap pin [get_fanout -from $driver -endpoints_only -flat] {unit_of $pin}]]
  return "[join $starts {, }] to [join $ends {, }]"
}

# Rows: the upper one faces south, the lower one is mirrored
set rows {}
foreach master $sram_masters {
  foreach sram [instances_of $master] {
    set row [expr {[$sram getOrient] eq "MX" ? "lower" : "upper"}]
    lassign [box_of $sram] x1 y1 x2 y2
    if {[dict exists $rows $row]} {
      lassign [dict get $rows $row] rx1 ry1 rx2 ry2
      set x1 [expr {min($x1, $rx1)}]
      set y1 [expr {min($y1, $ry1)}]
      set x2 [expr {max($x2, $rx2)}]
      set y2 [expr {max($y2, $ry2)}]
    }
    dict set rows $row [list $x1 $y1 $x2 $y2]
  }
}

# A net crosses a row where its guides inside the row's length span the row's whole height.
dict for {row box} $rows {
  lassign $box x1 y1 x2 y2
  set crossing 0
  set layers {}
  set kinds {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set low inf
    set high -inf
    set net_layers {}
    foreach guide [$net getGuides] {
      lassign [box_microns [$guide getBox]] gx1 gy1 gx2 gy2
      if {$gx2 <= $x1 || $gx1 >= $x2 || $gy2 <= $y1 || $gy1 >= $y2} {
        continue
      }
      set low [expr {min($low, $gy1)}]
      set high [expr {max($high, $gy2)}]
      if {[[$guide getLayer] getDirection] eq "VERTICAL"} {
        dict set net_layers [[$guide getLayer] getName] 1
      }
    }
    if {$low > $y1 || $high < $y2} {
      continue
    }
    incr crossing
    foreach layer [dict keys $net_layers] {
      dict incr layers $layer
    }
    dict incr kinds [net_ends $net]
  }
  puts [format "Row crossings, %s row: %d nets; on upright layers over the row: %s" $row $crossing \
    [join [lmap {layer count} $layers {string cat $layer " " $count}] {, }]]
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "  %4d  %s" $count $kind]
  }
}
