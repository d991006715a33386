# Parasitics of a saved routed stage, extracted from its DEF as sign-off extracts them
# The kit's rules, each cut layer at the technology LEF's resistance, and the nominal result scaled to
# each corner. The layout comes in by DEF, since OpenROAD cannot read the router's databases. These also
# hold the cut layers at a thousandth of an ohm, as the platform's setRC.tcl leaves them for estimates,
# and the router's own extraction of them read the top's long nets 0.45 ns fast at the slow corner.

source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
read_physical_views
read_def $results/$stage.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef

set file [open $results/$stage.spef]
set text [read $file]
close $file
foreach {name factor} $corner_capacitance {
  set file [open $results/${stage}_$name.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $factor PF"]
  close $file
}
