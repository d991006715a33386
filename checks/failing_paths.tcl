# Every failing setup end point of one mode at the slow corner, flat over both levels, one path each,
# for checks/path_classes.py to class by start, end, wire, logic and clock

source [file join [file dirname [info script]] flat_design.tcl]

report_checks -path_delay max -scenes slow -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -sort_by_slack -format full_clock_expanded -fields {cap fanout} -digits 3 \
  > $::env(REPORT)
