# Global route of a placed level, for its congestion; the database is not saved

source $::env(FLOW_DIR)/common.tcl
load_stage 5_dpl

# The routing stage's own layers and adjustments, so that the figures foretell it
set_global_route_layers
global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose

# Lane halves
# Lane 0 belongs west of the middle and lane 1 east of it. Where the placer splits them north and south
# instead, global route overflows at the SRAM pair's ends, so the share of each lane's registers that
# stand in its own half is the first figure to read.
if {$design eq "vpt_part"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach lane {0 1} {
    set own 0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match "g_lane\\\[$lane\\\].u_lane.*" [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      set box [$inst getBBox]
      set west [expr {[$box xMin] + [$box xMax] < 2 * $middle}]
      if {$west == ($lane == 0)} {
        incr own
      }
      incr count
    }
    puts [format "Lane %d: %d registers, %.0f%% in its own half" $lane $count [expr {100.0 * $own / max($count, 1)}]]
  }
}

if {$design eq "vpt_top"} {
  source $flow_dir/row_crossings.tcl
}
