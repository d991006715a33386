# Synthesis of one level: gatesyn tools/synth.tcl THREADS TOP OUT_DIR SDC LIBERTY LEF BLACK_BOXES FILES..
lassign $argv threads top out sdc liberty lef boxes
set files [lrange $argv 7 end]
file mkdir $out
set_thread_count $threads

# Libraries
# The standard cells come first, since the first Liberty file sets the units.
read_liberty $liberty
read_lef $lef

# Cells kept out of synthesis
# The layout swaps plain flops for scan flops after the floorplan, so the scan flops must not serve here
# as a multiplexer in front of a flop. The delay cells are left to hold repair.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd*}

# Sources
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files

# Registers as written
# Sign-off compares the netlist with the RTL register by register, so no register is dropped or merged
# for being constant or equal to another, and every register stores the RTL's value, not its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages -removed $out/removed.tsv

# Netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Cell counts
set cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true" *]
set inverters [get_cells -filter "is_inverter == true" *]
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "buffers [llength $buffers]"
puts $summary "inverters [llength $inverters]"
puts $summary "cells_without_buffers [expr {[llength $cells] - [llength $buffers]}]"
puts $summary "registers [llength [all_registers -cells]]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
close $summary
