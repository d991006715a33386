# vpt_top margins, port environment and port budgets, read after the clocks and case analysis of a mode

# Margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
if {![info exists no_port_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at each clock's registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set sample_side [at_mean_arrival sample_clk]
set host_side [at_mean_arrival hclk]

# Samples
set sample_inputs [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$sample_side -max 44.0 $sample_inputs
set_input_delay {*}$sample_side -min 0.0 $sample_inputs

# AHB-Lite
# hresetn is released in step with hclk and resets the slave directly, so recovery and removal are timed.
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$host_side -max 8.0 $host_inputs
set_input_delay {*}$host_side -min 0.0 $host_inputs
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$host_side -max 8.0 $host_outputs
set_output_delay {*}$host_side -min 0.0 $host_outputs

# Interrupts
set_output_delay {*}$core_side -max 4.3 [get_ports {irq_epoch irq_spoof}]
set_output_delay {*}$core_side -min 0.0 [get_ports {irq_epoch irq_spoof}]

# Scan chains 0 to 17 on core_clk
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17]}]
set_input_delay {*}$core_side -max $scan_budget $core_chains_in
set_input_delay {*}$core_side -min 0.0 $core_chains_in
set_output_delay {*}$core_side -max $scan_budget $core_chains_out
set_output_delay {*}$core_side -min 0.0 $core_chains_out

# Scan chain 18 on sample_clk
set_input_delay {*}$sample_side -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$sample_side -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$sample_side -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$sample_side -min 0.0 [get_ports {scan_out[18]}]

# Scan chain 19 on hclk
set_input_delay {*}$host_side -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$host_side -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$host_side -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$host_side -min 0.0 [get_ports {scan_out[19]}]
