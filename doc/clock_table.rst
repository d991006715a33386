.. Written by checks/clock_table.tcl from the extracted layouts of both levels, mode func.

============================================================== =============================== ============================================================== ======= =======
pin                                                            cell                            measured_at                                                    slow_ns fast_ns
============================================================== =============================== ============================================================== ======= =======
u_part0/clk                                                    vpt_part                        u_part0/sram_clock_feed/A                                      1.571   0.699
u_part1/clk                                                    vpt_part                        u_part1/sram_clock_feed/A                                      1.567   0.698
u_part2/clk                                                    vpt_part                        u_part2/sram_clock_feed/A                                      1.569   0.698
u_part3/clk                                                    vpt_part                        u_part3/sram_clock_feed/A                                      1.566   0.698
g_ring[0].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/A_CLK                                  2.267   0.996
g_ring[0].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/B_CLK                                  2.267   0.995
g_ring[1].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/A_CLK                                  2.158   0.943
g_ring[1].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/B_CLK                                  2.158   0.942
g_ring[2].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/A_CLK                                  2.112   0.916
g_ring[2].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/B_CLK                                  2.112   0.916
g_ring[3].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/A_CLK                                  2.267   0.995
g_ring[3].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/B_CLK                                  2.267   0.995
g_ring[4].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/A_CLK                                  2.158   0.943
g_ring[4].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/B_CLK                                  2.158   0.943
g_ring[5].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/A_CLK                                  2.112   0.916
g_ring[5].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/B_CLK                                  2.112   0.916
u_loop_bank0.u_sram/A_CLK                                      RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank0.u_sram/A_CLK                                      2.157   0.948
u_loop_bank1.u_sram/A_CLK                                      RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank1.u_sram/A_CLK                                      2.157   0.948
u_part0/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[0].u_sram.u_sram/A_CLK                          2.004   0.911
u_part0/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[1].u_sram.u_sram/A_CLK                          2.004   0.911
u_part1/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[0].u_sram.u_sram/A_CLK                          1.998   0.909
u_part1/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[1].u_sram.u_sram/A_CLK                          1.998   0.909
u_part2/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[0].u_sram.u_sram/A_CLK                          2.001   0.909
u_part2/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[1].u_sram.u_sram/A_CLK                          2.001   0.909
u_part3/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[0].u_sram.u_sram/A_CLK                          1.997   0.908
u_part3/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[1].u_sram.u_sram/A_CLK                          1.997   0.908
g_ring[0].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[0].u_ring.u_input_gate.u_gate/CLK                       2.266   0.978
g_ring[0].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[0].u_ring.u_output_gate.u_gate/CLK                      2.519   1.101
g_ring[1].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[1].u_ring.u_input_gate.u_gate/CLK                       2.187   0.946
g_ring[1].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[1].u_ring.u_output_gate.u_gate/CLK                      2.446   1.053
g_ring[2].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[2].u_ring.u_input_gate.u_gate/CLK                       2.316   1.008
g_ring[2].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[2].u_ring.u_output_gate.u_gate/CLK                      2.417   1.047
g_ring[3].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[3].u_ring.u_input_gate.u_gate/CLK                       2.269   0.978
g_ring[3].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[3].u_ring.u_output_gate.u_gate/CLK                      2.268   0.978
g_ring[4].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[4].u_ring.u_input_gate.u_gate/CLK                       2.363   1.031
g_ring[4].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[4].u_ring.u_output_gate.u_gate/CLK                      2.464   1.058
g_ring[5].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[5].u_ring.u_input_gate.u_gate/CLK                       2.213   0.965
g_ring[5].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[5].u_ring.u_output_gate.u_gate/CLK                      2.409   1.044
u_ahb_slave.u_address_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_ahb_slave.u_address_gate.u_gate/CLK                          0.144   0.057
u_ahb_slave.u_finish_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_ahb_slave.u_finish_gate.u_gate/CLK                           0.145   0.058
u_ahb_slave.u_load_gate.u_gate/CLK                             sg13g2_slgcp_1                  u_ahb_slave.u_load_gate.u_gate/CLK                             0.145   0.058
u_host_bridge.u_done_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_host_bridge.u_done_gate.u_gate/CLK                           2.389   1.035
u_host_bridge.u_take_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_host_bridge.u_take_gate.u_gate/CLK                           2.459   1.077
u_loop_bank0.u_input_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_loop_bank0.u_input_gate.u_gate/CLK                           2.300   1.016
u_loop_bank0.u_output_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_bank0.u_output_gate.u_gate/CLK                          2.337   1.018
u_loop_bank1.u_input_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_loop_bank1.u_input_gate.u_gate/CLK                           2.308   1.018
u_loop_bank1.u_output_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_bank1.u_output_gate.u_gate/CLK                          2.242   0.981
u_loop_engine.u_clock_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_engine.u_clock_gate.u_gate/CLK                          1.786   0.786
u_part0/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part0/g_lane[0].u_clock_gate.u_gate/CLK                      2.032   0.888
u_part0/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.506   1.072
u_part0/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.488   1.081
u_part0/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.400   1.015
u_part0/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.400   1.015
u_part0/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.399   1.015
u_part0/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.510   1.074
u_part0/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.676   1.160
u_part0/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.492   1.070
u_part0/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.678   1.162
u_part0/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.301   1.006
u_part0/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.155   0.940
u_part0/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part0/g_lane[1].u_clock_gate.u_gate/CLK                      2.022   0.889
u_part0/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.468   1.080
u_part0/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.429   1.060
u_part0/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.468   1.079
u_part0/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.430   1.062
u_part0/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.469   1.080
u_part0/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.495   1.074
u_part0/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.585   1.128
u_part0/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.470   1.081
u_part0/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.297   0.989
u_part0/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.155   0.940
u_part0/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.396   1.016
u_part0/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part0/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.584   1.086
u_part0/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part0/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.401   1.021
u_part1/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part1/g_lane[0].u_clock_gate.u_gate/CLK                      2.026   0.886
u_part1/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.500   1.070
u_part1/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.482   1.078
u_part1/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.394   1.013
u_part1/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.394   1.013
u_part1/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.393   1.013
u_part1/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.504   1.072
u_part1/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.670   1.158
u_part1/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.486   1.068
u_part1/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.672   1.160
u_part1/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.295   1.003
u_part1/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.149   0.938
u_part1/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part1/g_lane[1].u_clock_gate.u_gate/CLK                      2.016   0.887
u_part1/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.462   1.078
u_part1/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.423   1.058
u_part1/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.462   1.077
u_part1/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.424   1.059
u_part1/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.463   1.078
u_part1/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.489   1.072
u_part1/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.579   1.126
u_part1/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.464   1.079
u_part1/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.291   0.987
u_part1/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.149   0.938
u_part1/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.390   1.014
u_part1/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part1/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.578   1.084
u_part1/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part1/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.394   1.019
u_part2/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part2/g_lane[0].u_clock_gate.u_gate/CLK                      2.029   0.887
u_part2/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.503   1.071
u_part2/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.485   1.079
u_part2/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.397   1.014
u_part2/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.397   1.014
u_part2/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.396   1.013
u_part2/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.507   1.073
u_part2/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.673   1.159
u_part2/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.488   1.069
u_part2/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.675   1.161
u_part2/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.298   1.004
u_part2/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.151   0.939
u_part2/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part2/g_lane[1].u_clock_gate.u_gate/CLK                      2.019   0.888
u_part2/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.465   1.078
u_part2/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.426   1.059
u_part2/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.464   1.078
u_part2/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.427   1.060
u_part2/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.466   1.079
u_part2/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.492   1.073
u_part2/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.582   1.127
u_part2/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.467   1.080
u_part2/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.294   0.988
u_part2/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.151   0.939
u_part2/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.393   1.014
u_part2/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part2/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.581   1.085
u_part2/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part2/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.397   1.020
u_part3/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part3/g_lane[0].u_clock_gate.u_gate/CLK                      2.025   0.886
u_part3/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.499   1.070
u_part3/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.481   1.078
u_part3/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.393   1.013
u_part3/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.393   1.013
u_part3/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.392   1.012
u_part3/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.503   1.072
u_part3/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.669   1.158
u_part3/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.484   1.068
u_part3/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.671   1.160
u_part3/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.294   1.003
u_part3/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.148   0.938
u_part3/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part3/g_lane[1].u_clock_gate.u_gate/CLK                      2.015   0.887
u_part3/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.461   1.077
u_part3/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.422   1.058
u_part3/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.460   1.077
u_part3/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.423   1.059
u_part3/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.462   1.078
u_part3/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.488   1.072
u_part3/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.578   1.126
u_part3/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.463   1.079
u_part3/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.290   0.987
u_part3/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.147   0.938
u_part3/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.389   1.013
u_part3/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part3/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.577   1.084
u_part3/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part3/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.393   1.019
u_pass_seq.u_control_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_pass_seq.u_control_gate.u_gate/CLK                           2.443   1.062
u_pass_seq.u_enable_gate.u_gate/CLK                            sg13g2_slgcp_1                  u_pass_seq.u_enable_gate.u_gate/CLK                            2.132   0.935
u_regs.g_slot_word[0].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[0].u_enable_gate.u_gate/CLK                 2.197   0.956
u_regs.g_slot_word[0].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[0].u_spoof_gate.u_gate/CLK                  2.367   1.037
u_regs.g_slot_word[1].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[1].u_enable_gate.u_gate/CLK                 2.282   0.991
u_regs.g_slot_word[1].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[1].u_spoof_gate.u_gate/CLK                  2.348   1.031
u_regs.g_slot_word[2].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[2].u_enable_gate.u_gate/CLK                 2.179   0.951
u_regs.g_slot_word[2].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[2].u_spoof_gate.u_gate/CLK                  2.352   1.033
u_regs.g_slot_word[3].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[3].u_enable_gate.u_gate/CLK                 2.080   0.910
u_regs.g_slot_word[3].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[3].u_spoof_gate.u_gate/CLK                  2.354   1.033
u_regs.g_slot_word[4].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[4].u_enable_gate.u_gate/CLK                 2.171   0.949
u_regs.g_slot_word[4].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[4].u_spoof_gate.u_gate/CLK                  2.272   0.988
u_regs.u_count_gate.u_gate/CLK                                 sg13g2_slgcp_1                  u_regs.u_count_gate.u_gate/CLK                                 2.379   1.034
u_regs.u_cycle_gate.u_gate/CLK                                 sg13g2_slgcp_1                  u_regs.u_cycle_gate.u_gate/CLK                                 2.420   1.060
u_regs.u_settings_gate.u_gate/CLK                              sg13g2_slgcp_1                  u_regs.u_settings_gate.u_gate/CLK                              2.375   1.032
u_ring_reader.u_held_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_ring_reader.u_held_gate.u_gate/CLK                           2.502   1.085
u_ring_reader.u_replay_gate.u_gate/CLK                         sg13g2_slgcp_1                  u_ring_reader.u_replay_gate.u_gate/CLK                         2.310   1.015
u_ring_reader.u_window_gate.u_gate/CLK                         sg13g2_slgcp_1                  u_ring_reader.u_window_gate.u_gate/CLK                         2.253   0.984
u_ring_writer.u_count_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_ring_writer.u_count_gate.u_gate/CLK                          2.366   1.032
============================================================== =============================== ============================================================== ======= =======

================================================= ========== ======= ======= ========
figure                                            clock_pins slow_ns fast_ns limit_ns
================================================= ========== ======= ======= ========
core_clk mean latency at top-level registers      3002       2.956   1.273
core_clk mean latency at partition registers      10468      2.912   1.260
core_clk mean latency at registers of both levels 13470      2.922   1.263
sample_clk mean latency at top-level registers    179        0.730   0.305
hclk mean latency at top-level registers          106        0.747   0.300
core_clk skew over registers of both levels       13470      0.271   0.126   0.6
largest insertion at a register or SRAM clock pin 13777      3.089   1.340   5.1
================================================= ========== ======= ======= ========

