# Final netlist of a routed level with one corner's libraries and parasitics, for a session of the open tools

source [file join [file dirname [info script]] open_lefs.tcl]
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)
