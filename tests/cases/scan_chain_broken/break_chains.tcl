# Bad input for the floorplan check: the routed partition with chains 1 and 2 crossed where a hold delay cell
# drives the shift path, and chain 3 cut 100 flops before its end

source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_libraries
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set one_input_cells {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    lappend one_input_cells [get_name $cell]
  }
}

# Scan data pins of a chain in shift order
proc chain_pins {index} {
  global block one_input_cells
  set pins {}
  set nets [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend pins $iterm
        lappend nets [[$inst findITerm Q] getNet]
      } elseif {[[$inst getMaster] getName] in $one_input_cells} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Last scan data pin of a chain that a delay cell drives
proc delay_driven {pins} {
  foreach iterm [lreverse $pins] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  error "no delay cell drives a scan data pin of the chain"
}

# Crossing
set first_pins [chain_pins 1]
set second_pins [chain_pins 2]
set first [delay_driven $first_pins]
set second [delay_driven $second_pins]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Chains 1 and 2 crossed at [[$first getInst] getName] and [[$second getInst] getName],\
 flops [expr {[lsearch $first_pins $first] + 1}] and [expr {[lsearch $second_pins $second] + 1}]"

# Cut
set pins [chain_pins 3]
set cut [lindex $pins end-99]
$cut disconnect
puts "Chain 3 cut at [[$cut getInst] getName], flop [expr {[llength $pins] - 99}] of [llength $pins]"

write_def $::env(BAD_DEF)
