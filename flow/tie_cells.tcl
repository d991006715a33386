# Tie cells by location, ahead of timing-driven placement
# Synthesis leaves one tie cell of each kind for the whole level, and the placement's repair then strung
# several hundred buffers on their nets, which never switch. Each group of nearby loads gets a
# tie cell of its own instead, so that no repair has a tie net to buffer.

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
  if {[string match $tie_cells [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

# One tie cell a group, at the group's centre; the placement takes it from there
set tie_nets 0
set tie_loads 0
set tie_added 0
set widest 0.0
foreach tie $ties {
  set output [$tie getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {[llength $pins] <= $tie_fanout} {
    continue
  }
  set master [$tie getMaster]
  set kind [regsub {^sg13g2_} [$master getName] {}]
  foreach group [tie_groups $pins] {
    set xs [lmap pin $group {lindex $pin 1}]
    set ys [lmap pin $group {lindex $pin 2}]
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set widest [expr {max($widest, $span)}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    set cell [odb::dbInst_create $block $master ${kind}_$tie_added]
    set group_net [odb::dbNet_create $block ${kind}_net_$tie_added]
    [$cell findITerm [[$output getMTerm] getName]] connect $group_net
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr tie_added
  }
  incr tie_nets
  incr tie_loads [llength $pins]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts [format "Tie cells: %d loads of %d tie nets on %d tie cells, widest group %.0f um" \
  $tie_loads $tie_nets $tie_added $widest]
