# Spare cells, after the first global placement and ahead of scan stitching and the clock tree
# Spares come in clusters of one mix of kinds, each input on a tie cell of its own cluster and each output
# open. The flops sit on the level's root clock net and scan enable, so that stitching puts them in the
# chains and the tree clocks them like any other sink. Clusters are placed FIRM on legal sites, so that
# later placement works round them and a metal-only change finds them where they were.
# Counts follow the rule of the specification's floorplan section: a share of the cells of each region,
# control or other, and enough control clusters that every control register has a spare flop and mux
# within spare_control_distance.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_kinds {
  ff0 sg13g2_sdfrbpq_1 ff1 sg13g2_sdfrbpq_1
  mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1
  nand0 sg13g2_nand2_1 nor0 sg13g2_nor2_1
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_4
  buf0 sg13g2_buf_2 buf1 sg13g2_buf_8
  aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1
}
set cluster_cells [expr {[dict size $spare_kinds] + 4}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_control {name} {
  global spare_control_patterns
  set plain [string map {\\ {}} $name]
  foreach pattern $spare_control_patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# Regions
# The core is cut into square bins. A bin is control where at least half of its registers are control
# registers by name, and every placed standard cell counts for the class of its bin.
set flops {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend flops $inst
  }
}
set bins [dict create]
foreach flop $flops {
  lassign [centre $flop] x y
  set key [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]]
  dict incr bins [concat $key total]
  if {[is_control [$flop getName]]} {
    dict incr bins [concat $key control]
  }
}
proc bin_class {x y} {
  global bins spare_bin
  set key [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]]
  if {![dict exists $bins [concat $key control]]} {
    return other
  }
  return [expr {2 * [dict get $bins [concat $key control]] >= [dict get $bins [concat $key total]] ? "control" : "other"}]
}
set region_cells [dict create control 0 other 0]
set places [dict create control {} other {}]
foreach inst $cells {
  lassign [centre $inst] x y
  set class [bin_class $x $y]
  dict incr region_cells $class
  dict lappend places $class [list $x $y]
}
set control_registers {}
foreach flop $flops {
  if {[is_control [$flop getName]]} {
    lappend control_registers [centre $flop]
  }
}

# Cluster places
# Farthest-first over a region's cells: each next cluster goes to the cell farthest from every cluster so
# far, which spreads them evenly and keeps the largest distance low. Control clusters continue until
# every control register lies within the stated distance of one.
proc farthest_first {points count {targets {}} {limit 0.0} {chosen {}}} {
  set distance {}
  foreach point $points {
    set nearest 1e30
    foreach place $chosen {
      set d [expr {abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])}]
      set nearest [expr {min($nearest, $d)}]
    }
    lappend distance $nearest
  }
  set added {}
  while {[llength $points]} {
    set covered 1
    if {[llength $targets]} {
      foreach target $targets {
        set nearest 1e30
        foreach place [concat $chosen $added] {
          set d [expr {abs([lindex $target 0] - [lindex $place 0]) + abs([lindex $target 1] - [lindex $place 1])}]
          set nearest [expr {min($nearest, $d)}]
        }
        if {$nearest > $limit} {
          set covered 0
          break
        }
      }
    }
    if {[llength $added] >= $count && $covered} {
      break
    }
    set best 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[lindex $distance $index] > [lindex $distance $best]} {
        set best $index
      }
    }
    set place [lindex $points $best]
    lappend added $place
    set next {}
    foreach point $points old $distance {
      set d [expr {abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])}]
      lappend next [expr {min($old, $d)}]
    }
    set distance $next
  }
  return $added
}

set control_count [expr {int(ceil($spare_share_control * [dict get $region_cells control] / $cluster_cells))}]
set other_count [expr {int(ceil($spare_share_other * [dict get $region_cells other] / $cluster_cells))}]
set control_places [farthest_first $control_registers $control_count $control_registers $spare_control_distance]
set other_places [farthest_first [dict get $places other] $other_count {} 0.0 $control_places]
puts "Spare regions: [dict get $region_cells control] control cells, [dict get $region_cells other] other cells"
puts "Spare clusters: [llength $control_places] control (share $control_count), [llength $other_places] other"

# Legal sites
# A cluster takes one run of free sites in a row near its place, inside one region box or outside all of
# them, and clear of macros, blockages and earlier clusters.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Region of a span: {} outside every region, the region whose box holds it, or "cut" across an edge
proc span_region {span} {
  global region_boxes
  foreach entry $region_boxes {
    if {[overlaps $span $entry]} {
      if {[lindex $span 0] >= [lindex $entry 0] && [lindex $span 2] <= [lindex $entry 2] &&
          [lindex $span 1] >= [lindex $entry 1] && [lindex $span 3] <= [lindex $entry 3]} {
        return [lindex $entry 4]
      }
      return cut
    }
  }
  return {}
}

set masters {}
set width 0
foreach {kind name} [concat $spare_kinds tielo0 sg13g2_tielo tielo1 sg13g2_tielo tielo2 sg13g2_tielo tiehi0 sg13g2_tiehi] {
  set master [[ord::get_db] findMaster $name]
  lappend masters $kind $master
  incr width [$master getWidth]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}

proc find_site {x y} {
  global rows taken width dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set candidates {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2 pitch orient
    if {$x2 - $x1 < $width} {
      continue
    }
    set start [expr {max($x1, min($x2 - $width, $px - $width / 2))}]
    set start [expr {$x1 + (($start - $x1) / $pitch) * $pitch}]
    set cost [expr {abs($start + $width / 2 - $px) + abs(($y1 + $y2) / 2 - $py)}]
    lappend candidates [list $cost $start $y1 $y2 $orient]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost start y1 y2 orient
    if {$cost > 200 * $dbu} {
      break
    }
    foreach shift {0 -1 1 -2 2 -3 3} {
      set x1 [expr {$start + $shift * $width}]
      set span [list $x1 $y1 [expr {$x1 + $width}] $y2]
      set clear 1
      foreach box $taken {
        if {[overlaps $span $box]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set row_ok 0
      foreach row $rows {
        if {[lindex $row 1] == $y1 && [lindex $row 0] <= $x1 && [lindex $row 2] >= $x1 + $width} {
          set row_ok 1
          break
        }
      }
      if {!$row_ok} {
        continue
      }
      set region [span_region $span]
      if {$region eq "cut"} {
        continue
      }
      lappend taken $span
      return [list $x1 $y1 $orient $region]
    }
  }
  return {}
}

# Nets that every spare flop shares
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set placed 0
set counts [dict create]
set cluster 0
foreach {class list} [list control $control_places other $other_places] {
  foreach place $list {
    set site [find_site {*}$place]
    if {$site eq ""} {
      error "no free sites for a spare cluster near $place"
    }
    lassign $site x y orient region
    set group [expr {$region eq "" ? "NULL" : [lindex [$region getGroups] 0]}]
    set prefix "spare_${cluster}_"
    set ties {}
    set members {}
    foreach {kind master} $masters {
      set inst [odb::dbInst_create $block $master "$prefix$kind"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if {$group ne "NULL" && $group ne ""} {
        $group addInst $inst
      }
      if {[string match tie* $kind]} {
        set net [odb::dbNet_create $block "$prefix${kind}_net"]
        [$inst getFirstOutput] connect $net
        dict set ties $kind $net
        continue
      }
      dict incr counts [$master getName]
      lappend members $inst
    }

    # Tie-low pins, eight to a tie cell
    set low_pins {}
    set flop_resets {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          SCE { $iterm connect $scan_enable_net }
          SCD { }
          RESET_B { $iterm connect [dict get $ties tiehi0] }
          default { lappend low_pins $iterm }
        }
      }
    }
    foreach iterm $low_pins index [lsearch -all $low_pins *] {
      $iterm connect [dict get $ties tielo[expr {$index / 8}]]
    }
    dict for {kind net} $ties {
      $net setDoNotTouch 1
    }
    foreach inst $members {
      if {[$inst findITerm SCD] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    incr cluster
    incr placed
  }
}
puts "Spare cells: $placed clusters, [dict size $spare_kinds] cells and 4 tie cells each"
dict for {name count} $counts {
  puts "Spare kind $name: $count"
}
