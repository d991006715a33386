# vpt_part margins, port environment and port budgets, read after the clocks and case analysis of a mode

# Margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
# Timing views for the top are written with no_port_drivers set, so that no arc carries the driver's delay.
if {![info exists no_port_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Link budgets
# Every data port has a register on both sides of the boundary with only wire between, so each side
# gets half of the period after setup uncertainty, counted from the mean clock arrival at its registers.
# For hold the other level's register is allowed 0.2 ns from that mean (half of the planned 0.4 ns skew).
# An input then arrives no earlier than -0.2 + 0.12 ns (clock-to-output of sg13g2_dfrbp_1 at the fast
# corner), and an output must stay until the top's register has closed 0.2 ns after the mean.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Replay stream and pass control
set stream_inputs [get_ports {smp_valid[*] smp_i[*] smp_q[*] pass_start pass_slot[*] pass_enable[*]}]
set_input_delay {*}$outside -max $link_budget $stream_inputs
set_input_delay {*}$outside -min -0.1 $stream_inputs

# Context operations and results
set context_inputs [get_ports {ctx_valid ctx_lane ctx_op[*] ctx_addr[*] ctx_wdata[*]}]
set_input_delay {*}$outside -max $link_budget $context_inputs
set_input_delay {*}$outside -min -0.1 $context_inputs
set result_outputs [get_ports {ctx_ack ctx_rdata[*] corr_valid corr_lane corr_index[*] corr_data[*]}]
set_output_delay {*}$outside -max $link_budget $result_outputs
set_output_delay {*}$outside -min -0.2 $result_outputs

# Reset, timed by recovery and removal at the partition's registers
set_input_delay {*}$outside -max $link_budget [get_ports rst_n]
set_input_delay {*}$outside -min -0.1 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max $link_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $link_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.2 [get_ports {scan_out[*]}]
