# Bad input for the check of the placed partition: a path exception on a pin that does not exist,
# and outputs left without a delay

source [file join [file dirname [info script]] ../../../constraints/vpt_part_func.sdc]

# Deliberate fault: no such register
set_false_path -to [get_pins no_such_register/D]
unset_output_delay -clock core_clk [get_ports {corr_data[*]}]
