# vpt_top's functional constraints with the core clock cut to 5 ns, which flat timing must refuse

source constraints/vpt_top_func.sdc
create_clock -name core_clk -period 5.0 [get_ports core_clk]
