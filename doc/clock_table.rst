.. Written by checks/clock_table.tcl from the extracted layouts of both levels, mode func.

===================================== =============================== ===================================== ======= =======
pin                                   cell                            measured_at                           slow_ns fast_ns
===================================== =============================== ===================================== ======= =======
u_part0/clk                           vpt_part                        u_part0/sram_clock_feed/A             1.539   0.688
u_part1/clk                           vpt_part                        u_part1/sram_clock_feed/A             1.560   0.697
u_part2/clk                           vpt_part                        u_part2/sram_clock_feed/A             1.538   0.688
u_part3/clk                           vpt_part                        u_part3/sram_clock_feed/A             1.560   0.698
g_ring[0].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/A_CLK         2.236   0.992
g_ring[0].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/B_CLK         2.236   0.992
g_ring[1].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/A_CLK         2.167   0.952
g_ring[1].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/B_CLK         2.167   0.951
g_ring[2].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/A_CLK         2.170   0.952
g_ring[2].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/B_CLK         2.169   0.951
g_ring[3].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/A_CLK         2.236   0.992
g_ring[3].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/B_CLK         2.236   0.992
g_ring[4].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/A_CLK         2.167   0.951
g_ring[4].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/B_CLK         2.167   0.951
g_ring[5].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/A_CLK         2.169   0.951
g_ring[5].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/B_CLK         2.169   0.951
u_loop_bank0.u_sram/A_CLK             RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank0.u_sram/A_CLK             2.225   0.969
u_loop_bank1.u_sram/A_CLK             RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank1.u_sram/A_CLK             2.225   0.969
u_part0/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[0].u_sram.u_sram/A_CLK 1.967   0.897
u_part0/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[1].u_sram.u_sram/A_CLK 1.967   0.897
u_part1/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[0].u_sram.u_sram/A_CLK 1.989   0.906
u_part1/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[1].u_sram.u_sram/A_CLK 1.989   0.906
u_part2/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[0].u_sram.u_sram/A_CLK 1.966   0.897
u_part2/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[1].u_sram.u_sram/A_CLK 1.966   0.897
u_part3/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[0].u_sram.u_sram/A_CLK 1.988   0.907
u_part3/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[1].u_sram.u_sram/A_CLK 1.988   0.907
===================================== =============================== ===================================== ======= =======

================================================= ========== ======= ======= ========
figure                                            clock_pins slow_ns fast_ns limit_ns
================================================= ========== ======= ======= ========
core_clk mean latency at top-level registers      2885       3.028   1.321
core_clk mean latency at partition registers      10380      2.818   1.233
core_clk mean latency at registers of both levels 13265      2.864   1.252
sample_clk mean latency at top-level registers    179        0.686   0.292
hclk mean latency at top-level registers          106        0.635   0.242
core_clk skew over registers of both levels       13265      0.402   0.165   0.6
largest insertion at a register or SRAM clock pin 13572      3.141   1.368   5.1
================================================= ========== ======= ======= ========

