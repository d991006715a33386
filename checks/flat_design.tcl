# Both levels as one design, on the extracted parasitics of each level at the slow and fast corners

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

# Libraries of both levels
# The partitions are linked from their own netlist, so their timing views stay out.
set sram_masters $::env(SRAM_MASTERS)
set block_views {}
read_physical_views
read_libraries $timing_corners

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design -hier $design

# Parasitics, the partition's once for each copy
# Linking keeps the first copy's module name and gives the others their own (vpt_part_u_part1).
# A corner may name one partition file for every copy, or one for each copy in name order.
proc compare_full_names {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}
set partitions [lsort -command compare_full_names \
  [get_cells -filter "is_hierarchical == 1 && ref_name =~ $partition_master*" *]]
foreach corner $timing_corners {
  read_spef -corner $corner $::env(TOP_SPEF_$corner)
  set files $::env(PARTITION_SPEF_$corner)
  if {[llength $files] == 1} {
    set files [lrepeat [llength $partitions] $files]
  }
  foreach partition $partitions file $files {
    read_spef -corner $corner -path [get_full_name $partition] $file
  }
}

# Constraints of the mode, with the specification's margins
# The margins are set again over the mode's own, so that the flat figures keep them whatever the SDC says.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [all_clocks]
set_timing_derate -early [expr {1 - $::env(DERATE)}]
set_timing_derate -late [expr {1 + $::env(DERATE)}]

# Annotation
# A driver without parasitics counts only where its net has loads, since the ring SRAMs' unused read
# ports drive nothing. A partition file whose names miss the netlist would show up here. A name that
# can't be found again counts as loaded.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {![llength $driver]} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare $name
  }
}
puts [format "Parasitics: %d partition copies, %d loaded drivers without parasitics" \
  [llength $partitions] [llength $bare]]
if {[llength $bare]} {
  puts "FAIL parasitics: no parasitics on [lrange $bare 0 9]"
  exit 1
}
