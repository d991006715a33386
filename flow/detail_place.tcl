# Port buffers, electrical repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
load_stage 4_reset

# Port buffers
# Every port that switches meets a buffer of its own, placed at the pin, so that the outside sees one
# known load and drive. buffer_ports leaves out clock inputs, which their trees buffer, and it also
# passes over inout ports and inputs under case analysis; such ports get a buffer by insert_buffer.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
buffer_ports -buffer_cell $port_buffer_cell
set port_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set late_buffers 0
foreach port [unbuffered_ports] {
  set name [string map {[ _ ] _} $port]
  insert_buffer -net [get_nets [[[$block findBTerm $port] getNet] getName]] -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
  incr late_buffers
}
set left [unbuffered_ports]
puts [format "Port buffers: %d by buffer_ports, %d by insert_buffer, %d ports still meet logic" \
  $port_buffers $late_buffers [llength $left]]
foreach port $left {
  puts "Port without a buffer: $port"
}

# Electrical repair
# The reset trees stay out of every repair, since their stage has built and sized them. The later
# repairs would otherwise string buffers along them against crosstalk, which no limit asks for, and
# resize their buffers. Only nets into a hardened block are freed, for its antenna diodes.
estimate_parasitics -placement
repair_design
set block_nets {}
foreach net [get_nets -quiet reset_tree_*] {
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend block_nets $net
      break
    }
  }
}
if {[llength $block_nets]} {
  unset_dont_touch $block_nets
}
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded
save_stage 5_dpl
