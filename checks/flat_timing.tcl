# Flat timing of both levels in one mode, with the worst paths across each partition boundary

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(MODE)
set report $::env(REPORT)

proc compare_slacks {a b} {
  return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

# Slack over both levels
report_scene_slacks $timing_corners
report_checks -path_delay max -scenes $timing_corners -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $report
report_checks -path_delay min -scenes $timing_corners -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -digits 3 >> $report

# Five worst paths at each corner, for setup and for hold, one endpoint each
foreach scene $timing_corners {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 5 \
      -endpoint_path_count 1]
    set rank 0
    foreach path [lrange [lsort -command compare_slacks $paths] 0 4] {
      incr rank
      puts [format "Worst %s at %s, %d: slack %.3f ns, %s to %s" $check $scene $rank [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Partition boundaries
# The clock pin is left out, since its paths are the clock's own.
foreach partition $partitions {
  set name [get_full_name $partition]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin name] eq $block_clock_pin} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {direction pins} [list into $inputs "out of" $outputs] {
    foreach scene $timing_corners {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -scenes $scene -sort_by_slack \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          puts [format "Boundary %s %s at %s, %s: no path" $direction $name $scene $check]
          continue
        }
        set worst [lindex $ends 0]
        puts [format "Boundary %s %s at %s, %s: slack %.3f ns, %s to %s" $direction $name $scene $check \
          [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
          [get_full_name [get_property $worst endpoint]]]
        report_checks -through $pins -path_delay $delay -scenes $scene -group_path_count 1 \
          -format full_clock_expanded -digits 3 >> $report
      }
    }
  }
}

# Verdict
set failed 0
foreach scene $timing_corners {
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay -scene $scene]
    if {$worst < 0} {
      puts [format "FAIL %s: %s slack %.3f ns at %s" $mode $check $worst $scene]
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "PASS $mode: no negative slack at [join $timing_corners { or }]"
