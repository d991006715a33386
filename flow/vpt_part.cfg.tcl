# Layout settings of vpt_part, by stage

# Libraries
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_views {}

# Routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5

# Floorplan
# The outline was frozen with the RTL for 53% utilization of the finished layout, 1,519.56 x 759.78 um.
# The clock tree, timing repair, the scan-enable tree, hold cells and antenna diodes added 6.5% to the
# synthesized cell area in the first routed partition, so the planned figure counts the cells at that growth.
set layout_growth 1.065
set core_aspect 0.5
set frozen_die_height 759.78
set core_margin_rows 1
set core_margin_sites 13
set sram_channel 80.0
set macro_halo 10.0
# Rows stop 20 um short of the SRAM pair's east and west ends. With 10 um, the rows overlapped a
# TopMetal1 strap by 0.5 um, whose via stacks at every rail then left 6.5 um of vertical tracks
# beside the pair, where the channel's wires turn.
set sram_end_halo 20.0
# The channel's rows stop 80 um inside each end, which clears the two TopMetal1 straps nearest each mouth.
set channel_row_inset 80.0
# About 300 wires leave the channel by its two ends. At about 2.5 free tracks a micron after the route
# adjustments, each end needs some 60 um of thinly placed rows beside the pair and below its corners.
# With the lanes held west and east, each lane's wires turn out of its own end, and the rows just beyond
# 60 um were still crowded, so the ends beside the pair are 80 um deep.
set mouth_depth 80.0
set mouth_below 60.0
set mouth_density 45

# Lane fences
# Each lane's registers by name, its clock gate among them. The gap at the middle holds the port registers
# and the context unit. The placer keeps every other cell out of a fence of either type.
set lane_fence_prefixes {g_lane[%d].u_lane. g_lane[%d].u_clock_gate}
set lane_fence_type INCLUSIVE
set lane_fence_gap 240.0
set lane_fence_fanout 64
set channel_fence_prefixes {g_lane[0].u_sram. g_lane[1].u_sram.}

# Pins, west to east along the south edge, with the clock at the middle
set pin_layer Metal4
set pin_pitch 2.88
set pin_track 0.48
set clock_port clk
set pin_order {
  smp_valid* smp_i* smp_q* pass_start pass_slot* pass_enable*
  ctx_valid ctx_lane ctx_op* ctx_addr* ctx_wdata*
  rst_n clk
  ctx_ack ctx_rdata*
  corr_valid corr_lane corr_index* corr_data*
  scan_en test_mode scan_in* scan_out*
}

# Power grid
set grid_rail_width 0.44
set grid_tm1_width 4.0
set grid_tm1_pitch 75.6
set grid_tm1_offset 20.0
set grid_sram_m5_width 4.0
set grid_sram_m5_pitch 20.0

# Scan
set scan_enable_port scan_en
# chain index, clock; chain n runs from scan_in[n] to scan_out[n]
set scan_chains {
  {0 core_clk}
  {1 core_clk}
  {2 core_clk}
  {3 core_clk}
}
set synchronizer_first_stage {*.meta*}

# Port buffers
set port_buffer_cell sg13g2_buf_2

# Placement
# The lane fences steer the first global placement alone.
set placement_fences {lane_0 lane_1 channel}
set place_density 0.62
set place_seed 1

# Spare cells
# Control logic is each lane's state, tags, request and drain counters and SRAM bases, and the port logic of
# the context unit, the result path and the pass inputs.
set spare_control_patterns {
  *.u_lane.state* *.u_lane.tag_* *.u_lane.own_base* *.u_lane.other_base* *.u_lane.request_index*
  *.u_lane.drain_count* *.u_lane.seen_beat* *.u_lane.primary$* *.u_lane.primary\[*
  u_ctx_unit.* ctx_* corr_* pass_* lane_* slot* smp_valid*
}
set spare_bin 50.0
set spare_share_control 0.03
set spare_share_other 0.0025
# Clusters cover every control register within spare_control_distance at the first placement. Timing-driven
# placement then moves registers by up to 80 um, and the routed level must keep them within the limit.
set spare_control_distance 175.0
set spare_distance_limit 250.0

# Reset tree
# Loads go in groups of at most eight, the kit's fanout limit. Each buffer is the smallest whose load,
# its pins and a wire to each at the platform's 0.173 fF/um, is within the figure beside it in pF.
set reset_fanout 8
set reset_buffers {sg13g2_buf_2 0.04 sg13g2_buf_4 0.08 sg13g2_buf_8 0.16 sg13g2_buf_16 0.32}
set reset_wire_capacitance 0.000173
set reset_max_wire 500.0
set reset_repeater sg13g2_buf_8
set reset_extra_nets {}
set tie_cells sg13g2_tie*
# Each tie cell takes a group of nearby loads, at most the kit's fanout limit and within a box of this
# half perimeter in um.
set tie_fanout 8
set tie_max_span 200.0
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo

# Clock tree
# Leaves drive at most 8 pins, the kit's fanout limit, which binds clock nets too. The tree builder
# spaces its own buffers on this kit, so no buffer distance is set.
set cts_cluster_size 8
set cts_max_skew 0
# The SRAM clock pins take the clock this much ahead of the flops' mean at the slow corner, which covers
# most of the 1.0 ns of hold that the SRAM inputs need there.
set sram_clock_pin A_CLK
set sram_clock_lead 0.8
set sram_tap_cell sg13g2_buf_4
set sram_feed_cell sg13g2_buf_16
set root_delay_cell sg13g2_buf_8
# Clock gates are balanced to the flops' mean within the tolerance, by moving them up the tree and by
# delay cells of these kinds (cell, delay at slow in ns) ahead of them
set clock_gate_cell sg13g2_slgcp_1
set gate_balance_tolerance 0.06
set gate_balance_rounds 4
set gate_pad_cells {sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_2 0.10}

# Timing repair, from the clock tree on
set timing_corners {slow fast}
set hold_slack_margin 0.1

# Global route
# Crowding Metal2 slows detailed routing most, so it and Metal3 keep the widest reserves.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Sign-off times the slow corner with 12% more wire capacitance than the estimates, and the long nets that
# run round an SRAM into the channel extract slower than their global routes foretold. The repair therefore
# keeps 40% of each slew limit and a fifth of each load limit in hand.
set slew_margin 40
set cap_margin 20
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# Detailed route
# Plain fillers only, since the kit's decap cells break its Metal1 spacing rule (M1.b).
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_seed 1

# Repair and ECO on the routed layout
# Both time the layout on its extracted parasitics, which read within about 0.02 ns of sign-off's, so
# they keep only that much in hand.
set routed_setup_margin 0.03
set routed_hold_margin 0.03
set eco_rounds 3
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_hold_setup_reserve 0.5
