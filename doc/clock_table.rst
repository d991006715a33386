.. Written by checks/clock_table.tcl from the extracted layouts of both levels, mode func.

===================================== =============================== ===================================== ======= =======
pin                                   cell                            measured_at                           slow_ns fast_ns
===================================== =============================== ===================================== ======= =======
u_part0/clk                           vpt_part                        u_part0/sram_clock_feed/A             1.564   0.697
u_part1/clk                           vpt_part                        u_part1/sram_clock_feed/A             1.566   0.700
u_part2/clk                           vpt_part                        u_part2/sram_clock_feed/A             1.565   0.697
u_part3/clk                           vpt_part                        u_part3/sram_clock_feed/A             1.565   0.700
g_ring[0].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/A_CLK         2.323   1.028
g_ring[0].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[0].u_ring.u_sram/B_CLK         2.323   1.028
g_ring[1].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/A_CLK         2.219   0.974
g_ring[1].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[1].u_ring.u_sram/B_CLK         2.218   0.973
g_ring[2].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/A_CLK         2.175   0.953
g_ring[2].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[2].u_ring.u_sram/B_CLK         2.174   0.952
g_ring[3].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/A_CLK         2.323   1.028
g_ring[3].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[3].u_ring.u_sram/B_CLK         2.323   1.028
g_ring[4].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/A_CLK         2.219   0.974
g_ring[4].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[4].u_ring.u_sram/B_CLK         2.218   0.974
g_ring[5].u_ring.u_sram/A_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/A_CLK         2.175   0.953
g_ring[5].u_ring.u_sram/B_CLK         RM_IHPSG13_2P_512x32_c2_bm_bist g_ring[5].u_ring.u_sram/B_CLK         2.175   0.953
u_loop_bank0.u_sram/A_CLK             RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank0.u_sram/A_CLK             2.235   0.976
u_loop_bank1.u_sram/A_CLK             RM_IHPSG13_1P_512x64_c2_bm_bist u_loop_bank1.u_sram/A_CLK             2.235   0.976
u_part0/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[0].u_sram.u_sram/A_CLK 1.993   0.907
u_part0/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part0/g_lane[1].u_sram.u_sram/A_CLK 1.993   0.907
u_part1/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[0].u_sram.u_sram/A_CLK 1.994   0.909
u_part1/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part1/g_lane[1].u_sram.u_sram/A_CLK 1.994   0.909
u_part2/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[0].u_sram.u_sram/A_CLK 1.994   0.907
u_part2/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part2/g_lane[1].u_sram.u_sram/A_CLK 1.994   0.907
u_part3/g_lane[0].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[0].u_sram.u_sram/A_CLK 1.992   0.909
u_part3/g_lane[1].u_sram.u_sram/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist u_part3/g_lane[1].u_sram.u_sram/A_CLK 1.992   0.909
===================================== =============================== ===================================== ======= =======

================================================= ========== ======= ======= ========
figure                                            clock_pins slow_ns fast_ns limit_ns
================================================= ========== ======= ======= ========
core_clk mean latency at top-level registers      2930       3.068   1.334
core_clk mean latency at partition registers      10380      2.834   1.239
core_clk mean latency at registers of both levels 13310      2.886   1.260
sample_clk mean latency at top-level registers    179        0.869   0.359
hclk mean latency at top-level registers          106        0.370   0.156
core_clk skew over registers of both levels       13310      0.495   0.191   0.6
largest insertion at a register or SRAM clock pin 13617      3.261   1.403   5.1
================================================= ========== ======= ======= ========

