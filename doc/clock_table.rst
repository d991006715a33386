.. Written by checks/clock_table.tcl from the extracted layouts of both levels, mode func.

===================================== =============================== ===================================== ======= =======
pin                                   cell                            measured_at                           slow_ns fast_ns
===================================== =============================== ===================================== ======= =======
u_part0/clk                           vpt_part                        u_part0/sram_clock_feed/A             1.578   0.711
u_part1/clk                           vpt_part                        u_part1/sram_clock_feed/A             1.581   0.706
u_part2/clk                           vpt_part                        u_part2/sram_clock_feed/A             1.577   0.712
u_part3/clk                           vpt_part                        u_part3/sram_clock_feed/A             1.581   0.705
g_ring[0].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/A_CLK         2.263   1.008
g_ring[0].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/B_CLK         2.263   1.007
g_ring[1].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/A_CLK         2.233   0.986
g_ring[1].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/B_CLK         2.232   0.986
g_ring[2].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/A_CLK         2.204   0.969
g_ring[2].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/B_CLK         2.204   0.969
g_ring[3].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/A_CLK         2.263   1.008
g_ring[3].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/B_CLK         2.263   1.007
g_ring[4].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/A_CLK         2.233   0.986
g_ring[4].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/B_CLK         2.232   0.986
g_ring[5].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/A_CLK         2.205   0.969
g_ring[5].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/B_CLK         2.205   0.969
u_loop_bank0.u_sram/A_CLK             RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank0.u_sram/A_CLK             2.213   0.959
u_loop_bank1.u_sram/A_CLK             RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank1.u_sram/A_CLK             2.213   0.959
u_part0/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[0].u_sram.u_sram/A_CLK 1.995   0.913
u_part0/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[1].u_sram.u_sram/A_CLK 1.995   0.913
u_part1/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[0].u_sram.u_sram/A_CLK 1.998   0.907
u_part1/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[1].u_sram.u_sram/A_CLK 1.998   0.907
u_part2/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[0].u_sram.u_sram/A_CLK 1.993   0.915
u_part2/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[1].u_sram.u_sram/A_CLK 1.993   0.915
u_part3/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[0].u_sram.u_sram/A_CLK 1.998   0.907
u_part3/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[1].u_sram.u_sram/A_CLK 1.998   0.907
===================================== =============================== ===================================== ======= =======

================================================= ========== ======= ======= ========
figure                                            clock_pins slow_ns fast_ns limit_ns
================================================= ========== ======= ======= ========
core_clk mean latency at top-level registers      2936       3.110   1.342
core_clk mean latency at partition registers      10388      2.876   1.250
core_clk mean latency at registers of both levels 13324      2.927   1.271
sample_clk mean latency at top-level registers    179        0.801   0.346
hclk mean latency at top-level registers          106        0.791   0.334
core_clk skew over registers of both levels       13324      0.423   0.164   0.6
largest insertion at a register or SRAM clock pin 13631      3.240   1.378   5.1
================================================= ========== ======= ======= ========

