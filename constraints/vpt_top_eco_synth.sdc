# vpt_top, synthesis of a functional ECO's logic

# The patch is placed among the cells of the routed layout, where its wires run longer than synthesis
# estimates them, so its logic is built with 3.5 ns of setup in hand on core_clk. Sign-off times the
# ECO with the functional constraints alone.
source [file join [file dirname [info script]] vpt_top_func.sdc]
set_clock_uncertainty -setup 3.76 [get_clocks core_clk]
