# Floorplan of vpt_part: 2:1 core at 53%, context SRAMs stacked at the north centre, pins on the south edge

source $::env(FLOW_DIR)/common.tcl
load_netlist
set block [ord::get_db_block]

# Planned utilization of the netlist
# Flops count at the area of their scan twins, which replace them before placement.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set cell_area [expr {$cell_area * $layout_growth}]

# Die frozen with the RTL, twice as wide as high
# The outline was sized at RTL freeze for 53% of the finished layout and the top is built on it, so a later
# netlist keeps it. Margins are whole rows and sites, so the core needs no snapping.
set die_height $frozen_die_height
set die_width [format %.3f [expr {$die_height / $core_aspect}]]
set rows [expr {round($die_height / $row_height) - 2 * $core_margin_rows}]
set margin_x [expr {$core_margin_sites * $site_width}]
set sites [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
set core_area [expr {$rows * $row_height * $sites * $site_width}]
puts [format "Core area %.0f um2 for %.0f um2 of cells after layout and %.0f um2 of SRAM: %.1f%% planned" \
  $core_area $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x [expr {$core_margin_rows * $row_height}] \
    [expr {$margin_x + $sites * $site_width}] [expr {($core_margin_rows + $rows) * $row_height}]]

# Tracks
# Metal1 to Metal5 run on the cells' own grid, which the technology's pitches miss.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Context SRAMs, stacked face to face at the north centre
# The upper SRAM keeps its pins on its south edge; the lower one is mirrored to face it across the channel.
set srams [instances_of [lindex $sram_masters 0]]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_x [expr {([microns [$core xMin]] + [microns [$core xMax]] - $sram_width) / 2}]
set sram_x [expr {round($sram_x / $site_width) * $site_width}]
set upper_y [expr {$core_top - $sram_height}]
set lower_y [expr {$upper_y - $sram_channel - $sram_height}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_x $lower_y] -orientation MX -exact
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# Mouths of the channel
# Every wire between the wrappers' flops in the channel and the lanes leaves the channel at one of its ends
# and turns round a lower corner of the SRAM pair. Cells beside those ends and below the corners stand
# more thinly, so that the turns have free tracks.
set end_east [expr {$sram_x + $sram_width + $sram_end_halo}]
set end_west [expr {$sram_x - $sram_end_halo}]
set mouth_bottom [expr {$lower_y - $macro_halo - $mouth_below}]
set mouth_top [expr {$upper_y - $macro_halo}]
create_blockage -region [list $end_east $mouth_bottom [expr {$end_east + $mouth_depth}] $mouth_top] \
  -max_density $mouth_density
create_blockage -region [list [expr {$end_west - $mouth_depth}] $mouth_bottom $end_west $mouth_top] \
  -max_density $mouth_density

# Lane fences
# Lane 0 keeps to the west of the middle and lane 1 to the east. Left free, the placer sometimes split the
# lanes north and south, and global route then overflowed at the SRAM pair's ends. Each fence runs up the
# side of the SRAM pair and along the south below it, stopping short of the middle. The channel between
# the SRAMs and the strip at the middle stay outside both fences for the wrappers' flops, the port
# registers and the context unit. The fences steer the first global placement only, since the placer
# keeps all other cells out of them and the later stages' buffers would need to join them.
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_middle [expr {($core_left + $core_right) / 2}]
set fence_top [expr {$lower_y - $macro_halo}]
set lane_boxes [dict create \
  0 [list [list $core_left $fence_top $sram_x $core_top] \
    [list $core_left $core_bottom [expr {$core_middle - $lane_fence_gap / 2}] $fence_top]] \
  1 [list [list [expr {$sram_x + $sram_width}] $fence_top $core_right $core_top] \
    [list [expr {$core_middle + $lane_fence_gap / 2}] $core_bottom $core_right $fence_top]]]

# A lane's registers are found by name. Synthesis flattens its logic, so a gate joins the lane whose
# registers it reaches in fewest gates, and a gate that is as near to another lane or to a register
# outside the lanes joins neither. Nets of more than a bus's fanout (reset, enables) are not followed.
set lane_of {}
set frontier {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set label other
  foreach lane {0 1} {
    foreach prefix $lane_fence_prefixes {
      if {[string first [format $prefix $lane] $name] == 0} {
        set label $lane
      }
    }
  }
  set inst [$block findInst $name]
  dict set lane_of $inst $label
  lappend frontier $inst
}
while {[llength $frontier]} {
  set reached {}
  foreach inst $frontier {
    set label [dict get $lane_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getITermCount] > $lane_fence_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $lane_of $neighbour]} {
          continue
        }
        if {[dict exists $reached $neighbour] && [dict get $reached $neighbour] ne $label} {
          dict set reached $neighbour other
        } else {
          dict set reached $neighbour $label
        }
      }
    }
  }
  set lane_of [dict merge $lane_of $reached]
  set frontier [dict keys $reached]
}

set dbu [$block getDbUnitsPerMicron]
dict for {lane boxes} $lane_boxes {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType $lane_fence_type
  set fence_area 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    lassign $box x1 y1 x2 y2
    set fence_area [expr {$fence_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region lane_$lane]
  set members 0
  set area 0.0
  dict for {inst label} $lane_of {
    if {$label eq $lane} {
      $group addInst $inst
      incr members
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "Fence lane_%d: %d cells, %.0f um2 in %.0f um2" $lane $members $area $fence_area]
}

# Wrapper fence
# The SRAM wrappers' flops belong in the channel beside the SRAM pins. Left to the lanes' pull, some
# went below the lower SRAM, and their nets then turned round its corner out of the channel's mouth,
# where global route ended a track over. Their fence also steers the first placement only.
set region [odb::dbRegion_create $block channel]
$region setRegionType $lane_fence_type
odb::dbBox_create $region [expr {round($sram_x * $dbu)}] [expr {round(($lower_y + $sram_height + $macro_halo) * $dbu)}] \
  [expr {round(($sram_x + $sram_width) * $dbu)}] [expr {round(($upper_y - $macro_halo) * $dbu)}]
set group [odb::dbGroup_create $region channel]
set members 0
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach prefix $channel_fence_prefixes {
    if {[string first $prefix $name] == 0} {
      $group addInst [$block findInst $name]
      incr members
    }
  }
}
puts "Fence channel: $members wrapper flops"

# The kit's cells tie their own wells, so the rows take no tap or end cap cells.
cut_rows -halo_width_x $sram_end_halo -halo_width_y $macro_halo

# Rows at the mouths
# A TopMetal1 strap takes a via stack down to every rail that it crosses, and the stacks cost three of a
# routing tile's 22 horizontal tracks. One strap crosses the west mouth at the pair's end, one runs 7 um
# beyond the east end, and the next lie 30 to 40 um inside the channel, so every wire that left the
# channel crossed two railed straps. The rows are therefore cut at each end, from the strip beside the
# pair to well inside the channel and down to the foot of the mouth, so that no rail meets a strap where
# the channel's wires run out and turn.
set cuts [list [list [expr {$sram_x - $sram_end_halo}] [expr {$sram_x + $channel_row_inset}]] \
  [list [expr {$sram_x + $sram_width - $channel_row_inset}] [expr {$sram_x + $sram_width + $sram_end_halo}]]]
set site_step [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $mouth_bottom || [microns [$box yMax]] > $upper_y} {
    continue
  }
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $cuts {
    lassign [lmap value $cut {expr {round($value * $dbu)}}] cut_left cut_right
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$cut_right <= $left || $cut_left >= $right} {
        lappend kept $piece
        continue
      }
      if {$cut_left > $left} {
        lappend kept [list $left $cut_left]
      }
      if {$cut_right < $right} {
        lappend kept [list $cut_right $right]
      }
    }
    set pieces $kept
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set left [expr {$left + ($site_step - ($left - [$core xMin]) % $site_step) % $site_step}]
    set count [expr {($right - $left) / $site_step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $count $site_step
      incr index
    }
  }
}

# Pins on the south edge, clock at the middle
set pins [expand_ports $pin_order]
set middle [expr {([microns [[$block getDieArea] xMin]] + [microns [[$block getDieArea] xMax]]) / 2}]
set middle [expr {round($middle / $pin_track) * $pin_track}]
set start [expr {$middle - [lsearch -exact $pins $clock_port] * $pin_pitch}]
place_pin_row $pins $pin_layer south $start $pin_pitch

save_stage 1_floorplan
