# Epoch copies of release 1.4 on the base's spare cells, written by flow/eco_plan.tcl from the base's routed top
# register, net that holds its value for the mux, copy flop, mux, reset net, loads that move to the copy,
# split inverters {gate spare loads}
set eco_bits {
  {{u_regs.reg_kp\[0\]} {u_regs.reg_kp\[0\]} spare_29_ff1 spare_29_mux0 reset_tree__00849__0_676953 _14695_/B1 {}}
  {{u_regs.reg_kp\[1\]} {u_regs.reg_kp\[1\]} spare_29_ff0 spare_29_mux1 reset_tree__00849__2_27041 _14581_/B1 {}}
  {{u_regs.reg_kp\[2\]} {u_regs.reg_kp\[2\]} spare_13_ff0 spare_13_mux0 reset_tree__00849__2_27041 _14592_/B1 {}}
  {{u_regs.reg_kp\[3\]} {u_regs.reg_kp\[3\]} spare_7_ff1 spare_7_mux0 reset_tree__00849__2_27041 _14613_/B1 {}}
  {{u_regs.reg_kp\[4\]} {u_regs.reg_kp\[4\]} spare_13_ff1 spare_13_mux1 reset_tree__00849__2_07039 _14596_/B1 {}}
  {{u_regs.reg_kf\[0\]} {u_regs.reg_kf\[0\]} spare_20_ff1 spare_20_mux0 reset_tree__00849__2_07039 _14695_/A1 {}}
  {{u_regs.reg_kf\[1\]} {u_regs.reg_kf\[1\]} spare_30_ff1 spare_30_mux0 reset_tree__00849__2_17040 rebuffer6540/A {}}
  {{u_regs.reg_kf\[2\]} {u_regs.reg_kf\[2\]} spare_12_ff1 spare_12_mux0 net8905 _14592_/A1 {}}
  {{u_regs.reg_kf\[3\]} {u_regs.reg_kf\[3\]} spare_30_ff0 spare_30_mux1 reset_tree__00849__2_17040 _14613_/A1 {}}
  {{u_regs.reg_kf\[4\]} {u_regs.reg_kf\[4\]} spare_20_ff0 spare_20_mux1 reset_tree__00849__0_1357021 _14596_/A1 {}}
  {{u_regs.reg_kc\[0\]} {u_regs.reg_kc\[0\]} spare_5_ff0 spare_5_mux0 reset_tree__00849__0_1016987 {_14694_/B1 _16520_/A} {}}
  {{u_regs.reg_kc\[1\]} {u_regs.reg_kc\[1\]} spare_5_ff1 spare_5_mux1 reset_tree__00849__0_986984 rebuffer3405/A {}}
  {{u_regs.reg_kc\[2\]} {u_regs.reg_kc\[2\]} spare_11_ff1 spare_11_mux0 reset_tree__00849__0_1357021 {_14593_/A1 rebuffer3407/A _18684_/A1} {}}
  {{u_regs.reg_kc\[3\]} {u_regs.reg_kc\[3\]} spare_7_ff0 spare_7_mux1 net8905 {rebuffer3411/A _18647_/A _14614_/B1} {}}
  {{u_regs.reg_kc\[4\]} {u_regs.reg_kc\[4\]} spare_11_ff0 spare_31_mux0 net10017 {rebuffer3414/A _16606_/A1 _14597_/B1 _18661_/A1 _16543_/B} {}}
  {{u_regs.reg_ko\[0\]} {u_regs.reg_ko\[0\]} spare_12_ff0 spare_12_mux1 net8905 _14694_/A1 {}}
  {{u_regs.reg_ko\[1\]} {u_regs.reg_ko\[1\]} spare_17_ff1 spare_17_mux0 net8905 _14588_/A1 {}}
  {{u_regs.reg_ko\[2\]} {u_regs.reg_ko\[2\]} spare_17_ff0 spare_17_mux1 net8905 _14593_/B1 {}}
  {{u_regs.reg_ko\[3\]} {u_regs.reg_ko\[3\]} spare_31_ff0 spare_31_mux1 net10017 _14614_/A1 {}}
  {{u_regs.reg_ko\[4\]} {u_regs.reg_ko\[4\]} spare_14_ff1 spare_14_mux0 net8905 _14597_/A2 {}}
  {{u_regs.reg_amp_shift\[0\]} {u_regs.reg_amp_shift\[0\]} spare_16_ff1 spare_16_mux0 net10017 {_15114_/B1 rebuffer3400/A} {{_11569_ spare_16_inv0 {_17545_/B _17519_/A _17517_/D _17515_/A _17514_/A _17512_/A _17511_/D}}}}
  {{u_regs.reg_amp_shift\[1\]} {u_regs.reg_amp_shift\[1\]} spare_16_ff0 spare_16_mux1 net10017 rebuffer3401/A {}}
  {{u_regs.reg_amp_shift\[2\]} {u_regs.reg_amp_shift\[2\]} spare_24_ff1 spare_24_mux0 net8905 rebuffer3402/A {}}
  {{u_regs.reg_amp_shift\[3\]} {u_regs.reg_amp_shift\[3\]} spare_31_ff1 spare_11_mux1 net10017 {_17517_/A _17354_/C _15184_/B1} {{_13709_ spare_16_inv1 {_17550_/A1 _17533_/D _17514_/D _17511_/B _15183_/A}}}}
}

# Select net, and the spare buffers on it with the muxes that each drives
set eco_select_net u_pass_seq.seq_epoch_start
set eco_select_buffers {
  {spare_29_buf0 {spare_16_mux0 spare_16_mux1 spare_24_mux0 spare_7_mux0 spare_17_mux0 spare_7_mux1 spare_17_mux1 spare_12_mux0}}
  {spare_29_buf1 {spare_12_mux1 spare_29_mux0 spare_29_mux1 spare_20_mux0 spare_14_mux0 spare_20_mux1 spare_30_mux0 spare_30_mux1}}
  {spare_13_buf1 {spare_31_mux0 spare_31_mux1 spare_13_mux0 spare_13_mux1 spare_11_mux0 spare_11_mux1 spare_5_mux0 spare_5_mux1}}
}
