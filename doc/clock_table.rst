.. Written by checks/clock_table.tcl from the extracted layouts of both levels, mode func.

============================================================== =============================== ============================================================== ======= =======
pin                                                            cell                            measured_at                                                    slow_ns fast_ns
============================================================== =============================== ============================================================== ======= =======
u_part0/clk                                                    vpt_part                        u_part0/sram_clock_feed/A                                      1.564   0.705
u_part1/clk                                                    vpt_part                        u_part1/sram_clock_feed/A                                      1.575   0.703
u_part2/clk                                                    vpt_part                        u_part2/sram_clock_feed/A                                      1.565   0.706
u_part3/clk                                                    vpt_part                        u_part3/sram_clock_feed/A                                      1.574   0.703
g_ring[0].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/A_CLK                                  2.250   1.002
g_ring[0].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/B_CLK                                  2.250   1.002
g_ring[1].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/A_CLK                                  2.222   0.982
g_ring[1].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/B_CLK                                  2.222   0.982
g_ring[2].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/A_CLK                                  2.199   0.966
g_ring[2].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/B_CLK                                  2.199   0.966
g_ring[3].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/A_CLK                                  2.250   1.002
g_ring[3].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/B_CLK                                  2.250   1.002
g_ring[4].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/A_CLK                                  2.222   0.982
g_ring[4].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/B_CLK                                  2.222   0.982
g_ring[5].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/A_CLK                                  2.199   0.966
g_ring[5].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/B_CLK                                  2.199   0.966
u_loop_bank0.u_sram/A_CLK                                      RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank0.u_sram/A_CLK                                      2.213   0.961
u_loop_bank1.u_sram/A_CLK                                      RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank1.u_sram/A_CLK                                      2.213   0.961
u_part0/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[0].u_sram.u_sram/A_CLK                          1.981   0.906
u_part0/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[1].u_sram.u_sram/A_CLK                          1.981   0.906
u_part1/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[0].u_sram.u_sram/A_CLK                          1.992   0.905
u_part1/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[1].u_sram.u_sram/A_CLK                          1.992   0.905
u_part2/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[0].u_sram.u_sram/A_CLK                          1.981   0.909
u_part2/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[1].u_sram.u_sram/A_CLK                          1.981   0.909
u_part3/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[0].u_sram.u_sram/A_CLK                          1.990   0.904
u_part3/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[1].u_sram.u_sram/A_CLK                          1.991   0.904
g_ring[0].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[0].u_ring.u_input_gate.u_gate/CLK                       2.388   1.049
g_ring[0].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[0].u_ring.u_output_gate.u_gate/CLK                      2.382   1.055
g_ring[1].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[1].u_ring.u_input_gate.u_gate/CLK                       2.338   1.031
g_ring[1].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[1].u_ring.u_output_gate.u_gate/CLK                      2.535   1.111
g_ring[2].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[2].u_ring.u_input_gate.u_gate/CLK                       2.399   1.048
g_ring[2].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[2].u_ring.u_output_gate.u_gate/CLK                      2.411   1.051
g_ring[3].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[3].u_ring.u_input_gate.u_gate/CLK                       2.309   1.013
g_ring[3].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[3].u_ring.u_output_gate.u_gate/CLK                      2.314   1.014
g_ring[4].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[4].u_ring.u_input_gate.u_gate/CLK                       2.453   1.078
g_ring[4].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[4].u_ring.u_output_gate.u_gate/CLK                      2.539   1.112
g_ring[5].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[5].u_ring.u_input_gate.u_gate/CLK                       2.395   1.039
g_ring[5].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[5].u_ring.u_output_gate.u_gate/CLK                      2.504   1.091
u_ahb_slave.u_address_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_ahb_slave.u_address_gate.u_gate/CLK                          0.052   0.022
u_ahb_slave.u_finish_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_ahb_slave.u_finish_gate.u_gate/CLK                           0.053   0.023
u_ahb_slave.u_load_gate.u_gate/CLK                             sg13g2_slgcp_1                  u_ahb_slave.u_load_gate.u_gate/CLK                             0.052   0.023
u_host_bridge.u_done_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_host_bridge.u_done_gate.u_gate/CLK                           2.435   1.067
u_host_bridge.u_take_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_host_bridge.u_take_gate.u_gate/CLK                           2.325   1.022
u_loop_bank0.u_input_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_loop_bank0.u_input_gate.u_gate/CLK                           2.220   0.981
u_loop_bank0.u_output_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_bank0.u_output_gate.u_gate/CLK                          2.439   1.071
u_loop_bank1.u_input_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_loop_bank1.u_input_gate.u_gate/CLK                           2.225   0.980
u_loop_bank1.u_output_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_bank1.u_output_gate.u_gate/CLK                          2.435   1.070
u_loop_engine.u_clock_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_engine.u_clock_gate.u_gate/CLK                          1.996   0.887
u_part0/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part0/g_lane[0].u_clock_gate.u_gate/CLK                      1.960   0.866
u_part0/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.391   1.050
u_part0/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.393   1.052
u_part0/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.391   1.050
u_part0/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.392   1.050
u_part0/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.401   1.056
u_part0/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.391   1.050
u_part0/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.551   1.116
u_part0/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.399   1.055
u_part0/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.556   1.116
u_part0/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.235   0.992
u_part0/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.234   0.992
u_part0/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part0/g_lane[1].u_clock_gate.u_gate/CLK                      1.962   0.870
u_part0/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.395   1.049
u_part0/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.470   1.094
u_part0/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.394   1.049
u_part0/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.471   1.095
u_part0/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.395   1.050
u_part0/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.450   1.074
u_part0/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.452   1.080
u_part0/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.400   1.056
u_part0/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.554   1.115
u_part0/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.236   0.992
u_part0/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.202   0.964
u_part0/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part0/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.393   1.051
u_part0/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part0/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.399   1.055
u_part1/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part1/g_lane[0].u_clock_gate.u_gate/CLK                      1.970   0.865
u_part1/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.401   1.048
u_part1/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.404   1.050
u_part1/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.402   1.048
u_part1/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.403   1.049
u_part1/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.411   1.054
u_part1/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.402   1.048
u_part1/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.562   1.115
u_part1/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.410   1.053
u_part1/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.566   1.114
u_part1/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.246   0.991
u_part1/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.245   0.991
u_part1/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part1/g_lane[1].u_clock_gate.u_gate/CLK                      1.972   0.869
u_part1/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.405   1.048
u_part1/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.481   1.093
u_part1/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.405   1.048
u_part1/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.482   1.094
u_part1/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.406   1.048
u_part1/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.461   1.073
u_part1/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.463   1.079
u_part1/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.411   1.054
u_part1/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.564   1.113
u_part1/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.247   0.991
u_part1/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.213   0.963
u_part1/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part1/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.404   1.050
u_part1/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part1/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.410   1.053
u_part2/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part2/g_lane[0].u_clock_gate.u_gate/CLK                      1.960   0.869
u_part2/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.391   1.053
u_part2/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.394   1.055
u_part2/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.391   1.053
u_part2/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.393   1.054
u_part2/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.401   1.059
u_part2/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.392   1.053
u_part2/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.552   1.120
u_part2/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.400   1.058
u_part2/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.556   1.119
u_part2/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.236   0.996
u_part2/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.235   0.995
u_part2/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part2/g_lane[1].u_clock_gate.u_gate/CLK                      1.962   0.873
u_part2/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.395   1.053
u_part2/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.470   1.097
u_part2/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.395   1.052
u_part2/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.472   1.098
u_part2/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.396   1.053
u_part2/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.451   1.078
u_part2/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.452   1.083
u_part2/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.401   1.059
u_part2/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.554   1.118
u_part2/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.237   0.996
u_part2/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.203   0.968
u_part2/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part2/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.394   1.055
u_part2/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part2/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.400   1.058
u_part3/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part3/g_lane[0].u_clock_gate.u_gate/CLK                      1.969   0.864
u_part3/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.400   1.048
u_part3/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.403   1.050
u_part3/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.400   1.048
u_part3/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.402   1.049
u_part3/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.410   1.054
u_part3/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.401   1.048
u_part3/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.561   1.115
u_part3/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.409   1.053
u_part3/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.565   1.114
u_part3/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.245   0.991
u_part3/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.244   0.990
u_part3/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part3/g_lane[1].u_clock_gate.u_gate/CLK                      1.971   0.868
u_part3/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.404   1.048
u_part3/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.479   1.092
u_part3/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.404   1.047
u_part3/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.481   1.093
u_part3/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.404   1.048
u_part3/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.459   1.073
u_part3/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.461   1.079
u_part3/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.410   1.054
u_part3/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.563   1.113
u_part3/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.246   0.991
u_part3/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.212   0.963
u_part3/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part3/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.403   1.050
u_part3/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part3/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.409   1.053
u_pass_seq.u_control_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_pass_seq.u_control_gate.u_gate/CLK                           2.558   1.113
u_pass_seq.u_enable_gate.u_gate/CLK                            sg13g2_slgcp_1                  u_pass_seq.u_enable_gate.u_gate/CLK                            2.369   1.035
u_regs.g_slot_word[0].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[0].u_enable_gate.u_gate/CLK                 2.543   1.108
u_regs.g_slot_word[0].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[0].u_spoof_gate.u_gate/CLK                  2.566   1.115
u_regs.g_slot_word[1].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[1].u_enable_gate.u_gate/CLK                 2.452   1.068
u_regs.g_slot_word[1].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[1].u_spoof_gate.u_gate/CLK                  2.558   1.113
u_regs.g_slot_word[2].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[2].u_enable_gate.u_gate/CLK                 2.452   1.072
u_regs.g_slot_word[2].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[2].u_spoof_gate.u_gate/CLK                  2.459   1.071
u_regs.g_slot_word[3].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[3].u_enable_gate.u_gate/CLK                 2.577   1.118
u_regs.g_slot_word[3].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[3].u_spoof_gate.u_gate/CLK                  2.490   1.083
u_regs.g_slot_word[4].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[4].u_enable_gate.u_gate/CLK                 2.384   1.039
u_regs.g_slot_word[4].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[4].u_spoof_gate.u_gate/CLK                  2.490   1.079
u_regs.u_count_gate.u_gate/CLK                                 sg13g2_slgcp_1                  u_regs.u_count_gate.u_gate/CLK                                 2.515   1.087
u_regs.u_cycle_gate.u_gate/CLK                                 sg13g2_slgcp_1                  u_regs.u_cycle_gate.u_gate/CLK                                 2.686   1.163
u_regs.u_settings_gate.u_gate/CLK                              sg13g2_slgcp_1                  u_regs.u_settings_gate.u_gate/CLK                              2.496   1.085
u_ring_reader.u_held_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_ring_reader.u_held_gate.u_gate/CLK                           2.606   1.131
u_ring_reader.u_replay_gate.u_gate/CLK                         sg13g2_slgcp_1                  u_ring_reader.u_replay_gate.u_gate/CLK                         2.490   1.081
u_ring_reader.u_window_gate.u_gate/CLK                         sg13g2_slgcp_1                  u_ring_reader.u_window_gate.u_gate/CLK                         2.120   0.938
u_ring_writer.u_count_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_ring_writer.u_count_gate.u_gate/CLK                          2.194   0.958
============================================================== =============================== ============================================================== ======= =======

================================================= ========== ======= ======= ========
figure                                            clock_pins slow_ns fast_ns limit_ns
================================================= ========== ======= ======= ========
core_clk mean latency at top-level registers      2936       3.108   1.343
core_clk mean latency at partition registers      10388      2.866   1.246
core_clk mean latency at registers of both levels 13324      2.919   1.267
sample_clk mean latency at top-level registers    179        0.797   0.342
hclk mean latency at top-level registers          106        0.608   0.253
core_clk skew over registers of both levels       13324      0.440   0.170   0.6
largest insertion at a register or SRAM clock pin 13631      3.245   1.381   5.1
================================================= ========== ======= ======= ========

