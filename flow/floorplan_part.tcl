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

# The kit's cells tie their own wells, so the rows take no tap or end cap cells.
cut_rows -halo_width_x $sram_end_halo -halo_width_y $macro_halo

# Pins on the south edge, clock at the middle
set pins [expand_ports $pin_order]
set middle [expr {([microns [[$block getDieArea] xMin]] + [microns [[$block getDieArea] xMax]]) / 2}]
set middle [expr {round($middle / $pin_track) * $pin_track}]
set start [expr {$middle - [lsearch -exact $pins $clock_port] * $pin_pitch}]
place_pin_row $pins $pin_layer south $start $pin_pitch

save_stage 1_floorplan
