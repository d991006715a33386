# Floorplan of vpt_top: 3:2 outline sized from the partition, keep-out at the south-west corner,
# four partitions around the spine, two facing rows of SRAMs in the spine

source $::env(FLOW_DIR)/common.tcl
load_netlist
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Outline from the partition's size
# W = 1.5 H must hold the keep-out (H/5), its gap, two partition columns, their channel and a margin.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set height [expr {(2 * $partition_width + $column_channel + $keepout_gap + $east_margin) \
  / ($outline_aspect - $keepout_fraction)}]
set rows [expr {int(ceil($height / $row_height))}]
set die_height [format %.3f [expr {$rows * $row_height}]]
set die_width [format %.3f [expr {$die_height * $outline_aspect}]]
set keepout [expr {$keepout_fraction * $die_height}]
set spine_bottom [expr {$edge_margin + $partition_height}]
set spine_top [expr {$die_height - $edge_margin - $partition_height}]
puts "Outline $die_width x $die_height um, keep-out $keepout um, spine [expr {$spine_top - $spine_bottom}] um"

set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set sites [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $sites * $site_width}] [expr {$die_height - $margin_y}]]

make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Keep-out for the synthesizer
# No cells, macros or signal wires; the TopMetal2 supply straps may pass over it.
create_blockage -region [list 0 0 $keepout $keepout]
set keepout_dbu [expr {round($keepout * [$block getDbUnitsPerMicron])}]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $keepout_dbu $keepout_dbu
}

# Partitions
# Columns start east of the keep-out; columns sit at most the channel apart, on the site grid.
set west_x [expr {ceil(($keepout + $keepout_gap) / $site_width) * $site_width}]
set east_x [expr {floor(($west_x + $partition_width + $column_channel) / $site_width) * $site_width}]
set row_y [dict create north [expr {$die_height - $edge_margin - $partition_height}] south $edge_margin]
set column_x [dict create west $west_x east $east_x]
foreach inst [instances_of $partition_master] place $partition_places {
  lassign $place row column orientation
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [dict get $column_x $column] [dict get $row_y $row]]
  $inst setPlacementStatus FIRM
}

# The channel between the columns stays plain
foreach y [dict values $row_y] {
  create_blockage -region [list [expr {$west_x + $partition_width}] $y $east_x [expr {$y + $partition_height}]]
}

# Keeps the cells whose unescaped names match one of the patterns inside a box, and any further instances
# given that belong to no other fence
proc fence {name boxes patterns {instances {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  foreach inst $instances {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts "Fence $name: $members cells in $boxes"
}

# Interface bands
# Each partition's launch registers and context link stay in the spine's edge band opposite its pin group,
# so that links run along the band and only the replay stream crosses the SRAM rows.
set pin_west 1e9
set pin_east 0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_west [expr {min($pin_west, [microns [$box xMin]])}]
  set pin_east [expr {max($pin_east, [microns [$box xMax]])}]
}
foreach inst [instances_of $partition_master] pattern $partition_links {
  lassign [box_of $inst] x1 y1 x2 y2
  if {[$inst getOrient] eq "R0"} {
    set band [list [expr {$x1 + $pin_west - $band_margin}] [expr {$y1 - $macro_halo - $band_depth}] \
      [expr {$x1 + $pin_east + $band_margin}] [expr {$y1 - $macro_halo}]]
  } else {
    set band [list [expr {$x1 + $pin_west - $band_margin}] [expr {$y2 + $macro_halo}] \
      [expr {$x1 + $pin_east + $band_margin}] [expr {$y2 + $macro_halo + $band_depth}]]
  }
  fence "band_[$inst getName]" [list $band] [list $pattern]
  lappend band_boxes $band
}

# SRAM rows in the spine
# Each row holds the ring SRAMs from the west and its loop SRAM near the east edge. Between them lies the
# engine block: the loop engine, the registers, the host interface and the pass sequencer, at the middle of
# the spine. The links of the west partitions then reach the loop engine in half the distance of an east
# end beyond the loop SRAMs, and its clock taps stand one feed from the centre of the H. The upper row faces
# south and the lower row is mirrored to face north.
set rings [instances_of $ring_master]
set loops [instances_of $loop_master]
set ring_width [microns [[[lindex $rings 0] getMaster] getWidth]]
set loop_width [microns [[[lindex $loops 0] getMaster] getWidth]]
set row_start [expr {$margin_x + $macro_halo}]
set rings_east [expr {$row_start + $rings_per_row * $ring_width + ($rings_per_row - 1) * $sram_gap}]
set loop_x [expr {floor(($die_width - $sram_east_clearance - $loop_width) / $site_width) * $site_width}]
set engine_x1 [expr {$rings_east + $engine_mouth}]
set engine_x2 [expr {$loop_x - $engine_gap}]
if {$engine_x2 - $engine_x1 < $engine_width} {
  error "the engine block between the SRAMs is [expr {$engine_x2 - $engine_x1}] um wide, short of $engine_width um"
}
puts "SRAM rows: rings from $row_start um, $sram_gap um apart; engine block $engine_x1 to $engine_x2 um; loop SRAMs from $loop_x um"
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
foreach row {0 1} orientation {R0 MX} {
  set members [lrange $rings [expr {$row * $rings_per_row}] [expr {($row + 1) * $rings_per_row - 1}]]
  set x $row_start
  foreach inst [concat $members [lindex $loops $row]] {
    set master [$inst getMaster]
    if {$inst eq [lindex $loops $row]} {
      set x $loop_x
    }
    if {$orientation eq "R0"} {
      set y [expr {round(($spine_centre + $sram_channel / 2) / $row_height) * $row_height}]
    } else {
      set y [expr {round(($spine_centre - $sram_channel / 2) / $row_height) * $row_height \
        - [microns [$master getHeight]]}]
    }
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr {round($x / $site_width) * $site_width}] $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [microns [$master getWidth]] + $sram_gap}]
  }
}

# Corridors between the SRAM rows and the partitions
# Outside the interface bands and the engine block they take cells only thinly, so that the logic between
# the links, the loop engine and the host interface settles in the engine block rather than across a row.
set spine_srams [concat $rings $loops]
set rows_bottom [tcl::mathfunc::min {*}[lmap inst $spine_srams {lindex [box_of $inst] 1}]]
set rows_top [tcl::mathfunc::max {*}[lmap inst $spine_srams {lindex [box_of $inst] 3}]]
set rows_east [tcl::mathfunc::max {*}[lmap inst $spine_srams {lindex [box_of $inst] 2}]]
proc corridor {x1 y1 x2 y2} {
  global engine_x1 engine_x2 corridor_density
  foreach {from to} [list $x1 [expr {min($x2, $engine_x1)}] [expr {max($x1, $engine_x2)}] $x2] {
    if {$to > $from} {
      create_blockage -region [list $from $y1 $to $y2] -max_density $corridor_density
    }
  }
}
foreach {y1 y2} [list $spine_bottom [expr {$rows_bottom - $macro_halo}] [expr {$rows_top + $macro_halo}] $spine_top] {
  set x1 $margin_x
  foreach band [lsort -real -index 0 $band_boxes] {
    lassign $band band_x1 band_y1 band_x2 band_y2
    if {$band_y1 >= $y1 && $band_y2 <= $y2} {
      corridor $x1 $y1 $band_x1 $y2
      set x1 $band_x2
    }
  }
  corridor $x1 $y1 [expr {$rows_east + $macro_halo}] $y2
}

# Engine block
# The loop engine, the registers, the host interface and the pass sequencer, which samples its slot enables
# from the registers, fill the engine block, where the links along the interface bands reach them without
# crossing a row. Synthesis keeps module names on registers only, and
# a fence takes no cells but its own, so the fence also takes every gate on the paths into and out of
# these registers' data pins. A gate left outside would settle in the spine across a row from them.
set east_registers {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  foreach pattern $east_end_units {
    if {[string match $pattern $plain]} {
      lappend east_registers [$inst getName]
      break
    }
  }
}
set data_pins [get_pins -quiet [lmap name $east_registers {string cat $name /D}]]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set cone {}
foreach cell [concat [get_fanin -to $data_pins -only_cells -flat] \
  [get_fanout -from [get_pins -quiet [lmap name $east_registers {string cat $name /Q}]] -only_cells -flat]] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $registers $name] && [[$inst getMaster] getType] eq "CORE"} {
    dict set cone [$inst getName] $inst
  }
}
# The east partitions' interface bands reach into the block's east side, and regions must not overlap, or
# sign-off finds the cells in the overlap placed in a region not their own. The block keeps the spine's
# whole height west of the bands and the height between them east of that.
set engine_y1 [expr {$spine_bottom + $macro_halo}]
set engine_y2 [expr {$spine_top - $macro_halo}]
set engine_boxes [list [list $engine_x1 $engine_y1 $engine_x2 $engine_y2]]
set band_x1 [tcl::mathfunc::min {*}[lmap band $band_boxes {
  expr {[lindex $band 0] < $engine_x2 && [lindex $band 2] > $engine_x1 ? [lindex $band 0] : $engine_x2}}]]
if {$band_x1 < $engine_x2} {
  set inner_y1 [tcl::mathfunc::max {*}[lmap band $band_boxes {
    expr {[lindex $band 3] < $spine_centre ? [lindex $band 3] : $engine_y1}}]]
  set inner_y2 [tcl::mathfunc::min {*}[lmap band $band_boxes {
    expr {[lindex $band 1] > $spine_centre ? [lindex $band 1] : $engine_y2}}]]
  set engine_boxes [list [list $engine_x1 $engine_y1 $band_x1 $engine_y2] \
    [list $band_x1 $inner_y1 $engine_x2 $inner_y2]]
}
fence east_end $engine_boxes $east_end_units [dict values $cone]

# Mouth of the channel
# The nets between the channel and the engine block enter the fence beside the ring SRAMs, past the via
# stacks of the TopMetal1 straps. Timing-driven placement packed the fence's west edge there well above
# the fence's mean, so that strip takes cells more thinly.
create_blockage -region [list $engine_x1 $rows_bottom [expr {$engine_x1 + $mouth_depth}] $rows_top] \
  -max_density $mouth_density

# Sample front end and core reset in the corner above the keep-out, next to their pins
# In scan the test-mode mux passes core_rst_n straight to every register of both levels. Left to the
# placer, the synchronizer and that mux went to the east end with most of their loads, so the reset ran
# across the die and back to the western partitions. The mux is unnamed, so it is found on the
# synchronizer's output net.
set reset_bypass {}
foreach iterm [[$block findNet $reset_release_net] getITerms] {
  set inst [$iterm getInst]
  if {[string match $reset_bypass_master [[$inst getMaster] getName]]} {
    lappend reset_bypass $inst
  }
}
puts "Reset bypass muxes: [lmap inst $reset_bypass {$inst getName}]"
fence front_corner [list [list $margin_x [expr {$keepout + $keepout_gap}] \
  [expr {$west_x - $macro_halo}] [expr {$spine_bottom - $macro_halo}]]] $front_end_units $reset_bypass

# The kit's cells tie their own wells, so the rows take no tap or end cap cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows of the keep-out
# cut_rows leaves rows under placement blockages, and their rails would enter the keep-out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set origin_y [lindex [$row getOrigin] 1]
  set orientation [$row getOrient]
  set start [expr {int(ceil(double($keepout_dbu) / $spacing)) * $spacing}]
  set count [expr {([$box xMax] - $start) / $spacing}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $row_site $start $origin_y $orientation HORIZONTAL $count $spacing
  }
}

# Pins
# Clock and samples enter on the west edge above the keep-out, scan on the west edge in the spine
# band, and the host interface and interrupts on the east edge.
set names [expand_ports $west_pins_above_keepout]
set start [expr {round(($keepout + $pin_gap) / $pin_track) * $pin_track}]
place_pin_row $names $pin_layer west $start $pin_pitch
foreach {edge patterns} [list west $west_pins_spine east $east_pins_spine] {
  set names [expand_ports $patterns]
  set start [expr {$spine_centre - ([llength $names] - 1) * $pin_pitch / 2}]
  place_pin_row $names $pin_layer $edge [expr {round($start / $pin_track) * $pin_track}] $pin_pitch
}

save_stage 1_floorplan
