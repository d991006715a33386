.. Written by checks/clock_table.tcl from the extracted layouts of both levels, mode func.

============================================================== =============================== ============================================================== ======= =======
pin                                                            cell                            measured_at                                                    slow_ns fast_ns
============================================================== =============================== ============================================================== ======= =======
u_part0/clk                                                    vpt_part                        u_part0/sram_clock_feed/A                                      1.601   0.712
u_part1/clk                                                    vpt_part                        u_part1/sram_clock_feed/A                                      1.609   0.717
u_part2/clk                                                    vpt_part                        u_part2/sram_clock_feed/A                                      1.606   0.717
u_part3/clk                                                    vpt_part                        u_part3/sram_clock_feed/A                                      1.609   0.717
g_ring[0].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/A_CLK                                  2.085   0.928
g_ring[0].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/B_CLK                                  2.084   0.927
g_ring[1].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/A_CLK                                  2.128   0.944
g_ring[1].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/B_CLK                                  2.128   0.944
g_ring[2].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/A_CLK                                  2.021   0.879
g_ring[2].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/B_CLK                                  2.021   0.879
g_ring[3].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/A_CLK                                  2.085   0.928
g_ring[3].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/B_CLK                                  2.084   0.927
g_ring[4].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/A_CLK                                  2.128   0.944
g_ring[4].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/B_CLK                                  2.128   0.944
g_ring[5].u_ring.u_sram/A_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/A_CLK                                  2.020   0.879
g_ring[5].u_ring.u_sram/B_CLK                                  RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/B_CLK                                  2.020   0.879
u_loop_bank0.u_sram/A_CLK                                      RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank0.u_sram/A_CLK                                      2.098   0.922
u_loop_bank1.u_sram/A_CLK                                      RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank1.u_sram/A_CLK                                      2.098   0.922
u_part0/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[0].u_sram.u_sram/A_CLK                          2.047   0.921
u_part0/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[1].u_sram.u_sram/A_CLK                          2.046   0.921
u_part1/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[0].u_sram.u_sram/A_CLK                          2.054   0.926
u_part1/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[1].u_sram.u_sram/A_CLK                          2.054   0.926
u_part2/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[0].u_sram.u_sram/A_CLK                          2.056   0.930
u_part2/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[1].u_sram.u_sram/A_CLK                          2.056   0.930
u_part3/g_lane[0].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[0].u_sram.u_sram/A_CLK                          2.054   0.926
u_part3/g_lane[1].u_sram.u_sram/A_CLK                          RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[1].u_sram.u_sram/A_CLK                          2.054   0.926
g_ring[0].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[0].u_ring.u_input_gate.u_gate/CLK                       2.236   0.993
g_ring[0].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[0].u_ring.u_output_gate.u_gate/CLK                      2.431   1.073
g_ring[1].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[1].u_ring.u_input_gate.u_gate/CLK                       2.136   0.934
g_ring[1].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[1].u_ring.u_output_gate.u_gate/CLK                      2.422   1.059
g_ring[2].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[2].u_ring.u_input_gate.u_gate/CLK                       2.243   0.977
g_ring[2].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[2].u_ring.u_output_gate.u_gate/CLK                      2.340   1.014
g_ring[3].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[3].u_ring.u_input_gate.u_gate/CLK                       2.119   0.935
g_ring[3].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[3].u_ring.u_output_gate.u_gate/CLK                      2.216   0.973
g_ring[4].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[4].u_ring.u_input_gate.u_gate/CLK                       2.207   0.975
g_ring[4].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[4].u_ring.u_output_gate.u_gate/CLK                      2.409   1.055
g_ring[5].u_ring.u_input_gate.u_gate/CLK                       sg13g2_slgcp_1                  g_ring[5].u_ring.u_input_gate.u_gate/CLK                       2.231   0.974
g_ring[5].u_ring.u_output_gate.u_gate/CLK                      sg13g2_slgcp_1                  g_ring[5].u_ring.u_output_gate.u_gate/CLK                      2.341   1.019
u_ahb_slave.u_address_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_ahb_slave.u_address_gate.u_gate/CLK                          0.142   0.056
u_ahb_slave.u_finish_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_ahb_slave.u_finish_gate.u_gate/CLK                           0.143   0.057
u_ahb_slave.u_load_gate.u_gate/CLK                             sg13g2_slgcp_1                  u_ahb_slave.u_load_gate.u_gate/CLK                             0.143   0.057
u_host_bridge.u_done_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_host_bridge.u_done_gate.u_gate/CLK                           2.344   1.024
u_host_bridge.u_take_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_host_bridge.u_take_gate.u_gate/CLK                           2.442   1.066
u_loop_bank0.u_input_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_loop_bank0.u_input_gate.u_gate/CLK                           2.418   1.061
u_loop_bank0.u_output_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_bank0.u_output_gate.u_gate/CLK                          2.367   1.034
u_loop_bank1.u_input_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_loop_bank1.u_input_gate.u_gate/CLK                           2.433   1.065
u_loop_bank1.u_output_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_bank1.u_output_gate.u_gate/CLK                          2.354   1.030
u_loop_engine.u_clock_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_loop_engine.u_clock_gate.u_gate/CLK                          1.749   0.772
u_part0/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part0/g_lane[0].u_clock_gate.u_gate/CLK                      1.854   0.832
u_part0/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.306   1.003
u_part0/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.356   1.040
u_part0/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.357   1.034
u_part0/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.359   1.041
u_part0/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.368   1.040
u_part0/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.361   1.035
u_part0/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.390   1.057
u_part0/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.368   1.040
u_part0/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.358   1.047
u_part0/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.145   0.963
u_part0/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part0/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.146   0.964
u_part0/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part0/g_lane[1].u_clock_gate.u_gate/CLK                      2.099   0.927
u_part0/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.358   1.032
u_part0/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.370   1.038
u_part0/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.357   1.032
u_part0/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.370   1.038
u_part0/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.361   1.035
u_part0/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.370   1.039
u_part0/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.570   1.119
u_part0/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.358   1.037
u_part0/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.157   0.967
u_part0/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.146   0.964
u_part0/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part0/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.203   0.959
u_part0/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part0/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.371   1.040
u_part0/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part0/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.366   1.039
u_part1/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part1/g_lane[0].u_clock_gate.u_gate/CLK                      1.861   0.837
u_part1/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.313   1.007
u_part1/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.364   1.044
u_part1/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.365   1.038
u_part1/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.367   1.046
u_part1/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.376   1.044
u_part1/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.368   1.039
u_part1/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.397   1.061
u_part1/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.376   1.044
u_part1/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.365   1.052
u_part1/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.152   0.967
u_part1/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part1/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.153   0.968
u_part1/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part1/g_lane[1].u_clock_gate.u_gate/CLK                      2.107   0.932
u_part1/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.366   1.036
u_part1/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.377   1.043
u_part1/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.364   1.037
u_part1/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.377   1.043
u_part1/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.368   1.039
u_part1/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.378   1.043
u_part1/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.577   1.123
u_part1/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.365   1.041
u_part1/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.165   0.972
u_part1/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.154   0.968
u_part1/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part1/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.211   0.964
u_part1/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part1/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.379   1.044
u_part1/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part1/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.374   1.044
u_part2/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part2/g_lane[0].u_clock_gate.u_gate/CLK                      1.864   0.842
u_part2/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.317   1.012
u_part2/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.367   1.049
u_part2/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.368   1.044
u_part2/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.370   1.051
u_part2/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.379   1.050
u_part2/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.371   1.045
u_part2/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.401   1.066
u_part2/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.379   1.049
u_part2/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.369   1.057
u_part2/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.156   0.973
u_part2/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part2/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.157   0.973
u_part2/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part2/g_lane[1].u_clock_gate.u_gate/CLK                      2.110   0.937
u_part2/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.369   1.042
u_part2/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.380   1.048
u_part2/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.368   1.042
u_part2/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.380   1.048
u_part2/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.372   1.044
u_part2/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.381   1.048
u_part2/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.581   1.129
u_part2/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.369   1.047
u_part2/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.167   0.974
u_part2/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.157   0.974
u_part2/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part2/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.214   0.969
u_part2/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part2/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.382   1.050
u_part2/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part2/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.377   1.049
u_part3/g_lane[0].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part3/g_lane[0].u_clock_gate.u_gate/CLK                      1.861   0.837
u_part3/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.313   1.008
u_part3/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.364   1.044
u_part3/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.365   1.039
u_part3/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.367   1.046
u_part3/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_offset_gate.u_gate/CLK              2.376   1.045
u_part3/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_own_slot_gate.u_gate/CLK            2.368   1.040
u_part3/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_primary_slot_gate.u_gate/CLK        2.397   1.061
u_part3/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[0].u_lane.u_slot_gate.u_gate/CLK                2.376   1.044
u_part3/g_lane[0].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_access_gate.u_gate/CLK              2.365   1.052
u_part3/g_lane[0].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_read_gate.u_gate/CLK                2.153   0.968
u_part3/g_lane[0].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part3/g_lane[0].u_sram.u_write_gate.u_gate/CLK               2.154   0.969
u_part3/g_lane[1].u_clock_gate.u_gate/CLK                      sg13g2_slgcp_1                  u_part3/g_lane[1].u_clock_gate.u_gate/CLK                      2.107   0.932
u_part3/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[0].u_rate_gate.u_gate/CLK 2.366   1.037
u_part3/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate/CLK 2.377   1.043
u_part3/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[2].u_rate_gate.u_gate/CLK 2.364   1.037
u_part3/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.g_rate_gate[3].u_rate_gate.u_gate/CLK 2.377   1.043
u_part3/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_offset_gate.u_gate/CLK              2.368   1.039
u_part3/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_own_slot_gate.u_gate/CLK            2.378   1.043
u_part3/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_primary_slot_gate.u_gate/CLK        2.577   1.124
u_part3/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[1].u_lane.u_slot_gate.u_gate/CLK                2.365   1.042
u_part3/g_lane[1].u_sram.u_access_gate.u_gate/CLK              sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_access_gate.u_gate/CLK              2.165   0.972
u_part3/g_lane[1].u_sram.u_read_gate.u_gate/CLK                sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_read_gate.u_gate/CLK                2.154   0.969
u_part3/g_lane[1].u_sram.u_write_gate.u_gate/CLK               sg13g2_slgcp_1                  u_part3/g_lane[1].u_sram.u_write_gate.u_gate/CLK               2.211   0.964
u_part3/u_ctx_unit.u_modified_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_part3/u_ctx_unit.u_modified_gate.u_gate/CLK                  2.379   1.045
u_part3/u_ctx_unit.u_operation_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_part3/u_ctx_unit.u_operation_gate.u_gate/CLK                 2.374   1.044
u_pass_seq.u_control_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_pass_seq.u_control_gate.u_gate/CLK                           2.320   1.018
u_pass_seq.u_enable_gate.u_gate/CLK                            sg13g2_slgcp_1                  u_pass_seq.u_enable_gate.u_gate/CLK                            2.126   0.935
u_regs.g_slot_word[0].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[0].u_enable_gate.u_gate/CLK                 2.165   0.938
u_regs.g_slot_word[0].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[0].u_spoof_gate.u_gate/CLK                  2.351   1.026
u_regs.g_slot_word[1].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[1].u_enable_gate.u_gate/CLK                 2.394   1.031
u_regs.g_slot_word[1].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[1].u_spoof_gate.u_gate/CLK                  2.382   1.028
u_regs.g_slot_word[2].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[2].u_enable_gate.u_gate/CLK                 2.179   0.943
u_regs.g_slot_word[2].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[2].u_spoof_gate.u_gate/CLK                  2.378   1.027
u_regs.g_slot_word[3].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[3].u_enable_gate.u_gate/CLK                 2.078   0.904
u_regs.g_slot_word[3].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[3].u_spoof_gate.u_gate/CLK                  2.384   1.029
u_regs.g_slot_word[4].u_enable_gate.u_gate/CLK                 sg13g2_slgcp_1                  u_regs.g_slot_word[4].u_enable_gate.u_gate/CLK                 2.175   0.946
u_regs.g_slot_word[4].u_spoof_gate.u_gate/CLK                  sg13g2_slgcp_1                  u_regs.g_slot_word[4].u_spoof_gate.u_gate/CLK                  2.184   0.944
u_regs.u_count_gate.u_gate/CLK                                 sg13g2_slgcp_1                  u_regs.u_count_gate.u_gate/CLK                                 2.326   1.019
u_regs.u_cycle_gate.u_gate/CLK                                 sg13g2_slgcp_1                  u_regs.u_cycle_gate.u_gate/CLK                                 2.361   1.020
u_regs.u_settings_gate.u_gate/CLK                              sg13g2_slgcp_1                  u_regs.u_settings_gate.u_gate/CLK                              2.179   0.944
u_ring_reader.u_held_gate.u_gate/CLK                           sg13g2_slgcp_1                  u_ring_reader.u_held_gate.u_gate/CLK                           2.439   1.057
u_ring_reader.u_replay_gate.u_gate/CLK                         sg13g2_slgcp_1                  u_ring_reader.u_replay_gate.u_gate/CLK                         2.306   1.005
u_ring_reader.u_window_gate.u_gate/CLK                         sg13g2_slgcp_1                  u_ring_reader.u_window_gate.u_gate/CLK                         2.072   0.892
u_ring_writer.u_count_gate.u_gate/CLK                          sg13g2_slgcp_1                  u_ring_writer.u_count_gate.u_gate/CLK                          2.238   0.974
============================================================== =============================== ============================================================== ======= =======

================================================= ========== ======= ======= ========
figure                                            clock_pins slow_ns fast_ns limit_ns
================================================= ========== ======= ======= ========
core_clk mean latency at top-level registers      2936       2.904   1.253
core_clk mean latency at partition registers      10388      2.853   1.246
core_clk mean latency at registers of both levels 13324      2.864   1.248
sample_clk mean latency at top-level registers    179        0.755   0.315
hclk mean latency at top-level registers          106        0.771   0.305
core_clk skew over registers of both levels       13324      0.309   0.122   0.6
largest insertion at a register or SRAM clock pin 13631      3.011   1.320   5.1
================================================= ========== ======= ======= ========

