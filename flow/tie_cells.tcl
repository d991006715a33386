# Tie cells by location, after timing-driven placement
# Synthesis leaves one tie cell of each kind for the whole level, and the placement's repair strings
# several hundred buffers and inverters on their nets, which never switch. These come out here, and each
# group of nearby loads gets a tie cell of its own at the level that reached it, so that no later repair
# has a tie net to buffer. Doing it after placement leaves the placement as it was.

# Halves the pins, each {iterm x y}, across the longer side of their box until every group is within the
# fanout limit and the span limit (half the perimeter of its box). Above the fanout limit each cut falls
# after a whole number of full groups, so that few groups come out short.
proc tie_groups {pins} {
  global tie_fanout tie_max_span
  set groups {}
  set pending [list $pins]
  while {[llength $pending]} {
    set pending [lassign $pending part]
    set count [llength $part]
    set xs [lmap pin $part {lindex $pin 1}]
    set ys [lmap pin $part {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $tie_fanout && [microns [expr {$width + $height}]] <= $tie_max_span)} {
      lappend groups $part
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $part]
    set cut [expr {$tie_fanout * ((($count + $tie_fanout - 1) / $tie_fanout) / 2)}]
    if {$count <= $tie_fanout} {
      set cut [expr {$count / 2}]
    }
    lappend pending [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]
  }
  return $groups
}

set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  if {[string match $tie_cells [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend ties $inst
  }
}

# Loads of each tie cell through the buffers and inverters behind it, by the level that reaches them
set tie_nets 0
set tie_loads 0
set tie_added 0
set tie_removed 0
set widest 0.0
foreach tie $ties {
  set high [expr {[[$tie getMaster] getName] eq $tie_high_cell}]
  set loads [dict create 1 {} 0 {}]
  set tree {}
  set nets {}
  set pending [list [[$tie getFirstOutput] getNet] $high]
  while {[llength $pending]} {
    set pending [lassign $pending net level]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set view [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$view ne "" && ([$view is_buffer] || [$view is_inverter])} {
        lappend tree $inst
        lappend pending [[$inst getFirstOutput] getNet] [expr {[$view is_inverter] ? !$level : $level}]
      } else {
        dict lappend loads $level [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
  }
  if {[llength [concat {*}[lmap net $nets {$net getBTerms}]]]
      || [llength [dict get $loads 0]] + [llength [dict get $loads 1]] <= $tie_fanout} {
    continue
  }

  # The tree comes out, and one tie cell a group goes in at the group's centre
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach inst [concat $tree [list $tie]] {
    odb::dbInst_destroy $inst
  }
  incr tie_removed [llength $tree]
  foreach level {1 0} {
    if {![llength [dict get $loads $level]]} {
      continue
    }
    set master [[ord::get_db] findMaster [expr {$level ? $tie_high_cell : $tie_low_cell}]]
    set kind [regsub {^sg13g2_} [$master getName] {}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        set output [$mterm getName]
      }
    }
    foreach group [tie_groups [dict get $loads $level]] {
      set xs [lmap pin $group {lindex $pin 1}]
      set ys [lmap pin $group {lindex $pin 2}]
      set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set widest [expr {max($widest, $span)}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
      set cell [odb::dbInst_create $block $master ${kind}_$tie_added]
      set group_net [odb::dbNet_create $block ${kind}_net_$tie_added]
      [$cell findITerm $output] connect $group_net
      foreach pin $group {
        [lindex $pin 0] connect $group_net
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr tie_added
    }
    incr tie_loads [llength [dict get $loads $level]]
  }
  incr tie_nets
}
puts [format "Tie cells: %d buffers and inverters removed, %d loads of %d tie nets on %d tie cells, widest group %.0f um" \
  $tie_removed $tie_loads $tie_nets $tie_added $widest]
