# Layout settings of vpt_top, by stage

# Libraries
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set partition_master vpt_part
set block_views [list $::env(BUILD_DIR)/$partition_master/$partition_master]

# Routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1

# Floorplan
set outline_aspect 1.5
set keepout_fraction 0.2
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set keepout_gap 20.0
set column_channel 30.0
set east_margin 20.0
set edge_margin 20.0
set core_margin_rows 1
set core_margin_sites 13
set macro_halo 10.0
# Partitions in name order: row, column and orientation, pins toward the spine
set partition_places {
  {north west R0}
  {north east R0}
  {south west MX}
  {south east MX}
}
# Launch registers and context link of each partition, in the partitions' name order, on unescaped names
set partition_links {
  {g_partition\[0\].*}
  {g_partition\[1\].*}
  {g_partition\[2\].*}
  {g_partition\[3\].*}
}
set band_depth 120.0
set band_margin 40.0
set front_end_units {u_sample_front.* u_core_reset.*}
set reset_release_net u_core_reset.u_release.q
set reset_bypass_master sg13g2_mux2_*
set corridor_density 25
set east_end_units {u_loop_engine.* u_regs.* u_host_bridge.* u_ahb_slave.* u_pass_seq.*}
# The engine block between the ring and loop SRAMs stands this far from the loop SRAMs, and further from the
# ring SRAMs, whose channel brings it most of its nets: at 20 um there, Metal3 and Metal5 overflowed 20 edges
# at the channel's mouth in global route. It needs this much width for its 9,800 cells.
set engine_gap 20.0
set engine_mouth 40.0
set engine_width 450.0
set mouth_depth 100.0
set mouth_density 45
# SRAM rows from the west, facing each other across the spine's centre channel
set ring_master RM_IHPSG13_2P_512x32_c2_bm_bist
set loop_master RM_IHPSG13_1P_512x64_c2_bm_bist
set rings_per_row 3
set sram_gap 70.0
set sram_channel 110.0
# The loop SRAMs end this far from the east edge, which leaves the host pins a strip of rows to enter the channel.
set sram_east_clearance 60.0

# Pins
set pin_layer Metal5
set pin_pitch 2.52
set pin_track 0.42
set pin_gap 20.0
set west_pins_above_keepout {
  core_clk core_rst_n sample_clk sample_rst_n sample_i* sample_q*
}
set west_pins_spine {
  scan_en test_mode scan_in* scan_out*
}
set east_pins_spine {
  hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp
  irq_epoch irq_spoof
}

# Power grid
# TopMetal1 is the only layer that crosses an SRAM row upright, and the SRAMs' Metal5 straps take the
# horizontal tracks over them, so both straps stand twice the partition's pitch apart. The top's static
# drop reads 0.20% with these (0.23% with straps every 75.6 and 20 um), against its 1.5% share.
set grid_rail_width 0.44
set grid_tm1_width 4.0
set grid_tm1_pitch 151.2
set grid_tm1_offset 20.0
set grid_tm2_width 10.0
set grid_tm2_pitch 100.0
set grid_tm2_offset 30.0
set grid_sram_m5_width 4.0
set grid_sram_m5_pitch 40.0

# Scan
set scan_enable_port scan_en
# chain index, clock; chains 0 to 15 are the partitions', wired through in the netlist
set scan_chains {
  {16 core_clk}
  {17 core_clk}
  {18 sample_clk}
  {19 hclk}
}
set partition_chain_count 16
set synchronizer_first_stage {*.meta*}

# Port buffers
set port_buffer_cell sg13g2_buf_2

# Placement
set place_density 0.62
set place_seed 1

# Spare cells
# Control logic is the engine block's units and the partitions' context links; the rule and its figures are
# in the specification's floorplan section.
set spare_control_patterns {u_loop_engine.* u_regs.* u_host_bridge.* u_ahb_slave.* u_pass_seq.* g_partition*.u_ctx_link.*}
set spare_bin 50.0
set spare_share_control 0.03
set spare_share_other 0.0025
# Clusters cover every control register within spare_control_distance at the first placement. Timing-driven
# placement then moves registers by up to 80 um, and the routed level must keep them within the limit.
set spare_control_distance 150.0
set spare_distance_limit 250.0

# Reset tree
# Loads go in groups of at most eight, the kit's fanout limit. Each buffer is the smallest whose load,
# its pins and a wire to each at the platform's 0.173 fF/um, is within the figure beside it in pF.
set reset_fanout 8
set reset_buffers {sg13g2_buf_2 0.04 sg13g2_buf_4 0.08 sg13g2_buf_8 0.16 sg13g2_buf_16 0.32}
set reset_wire_capacitance 0.000173
set reset_max_wire 500.0
set reset_repeater sg13g2_buf_8
# The sample reset's synchronized level flushes the FIFO's read side as a synchronous input, so it meets
# no reset pin and is named here.
set reset_extra_nets {u_sample_fifo.u_sample_reset_sync.q}
set tie_cells sg13g2_tie*
# Each tie cell takes a group of nearby loads, at most the kit's fanout limit and within a box of this
# half perimeter in um.
set tie_fanout 8
set tie_max_span 200.0
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo

# Clock tree
# The core clock's trunk and H are placed by the clock tree stage itself; the tree builder builds only
# the nets below their taps. Leaves drive at most 8 pins, the kit's fanout limit, which binds clock nets too.
set clock_port core_clk
# The partitions' clock pin, and the clock that reaches it
set block_clock_pin clk
set block_clock core_clk
set clock_gate_cell sg13g2_slgcp_1
set trunk_cell sg13g2_buf_16
set trunk_spacing 450.0
set trunk_edge_gap 4.0
set tap_cell sg13g2_buf_8
set sram_tap_cell sg13g2_buf_4
set cts_cluster_size 8
set cts_max_skew 0.1
# The SRAM clock pins take the clock this much ahead of the flops at the slow corner, which covers most
# of the 1.0 ns of hold that the SRAM inputs need there.
set sram_clock_pin ?_CLK
set sram_clock_lead 0.8
# Delay cells that balance the taps, longest first, each with its delay in a chain at the slow corner
set pad_cells {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_2 0.10}

# Timing repair, from the clock tree on
# The clock tree stage repairs setup with a margin, since the long nets of the crowded centre channel come
# out several tenths of a nanosecond slower once global routing leads them round it. Hold keeps a wider
# margin than the partition's, because extraction took up to 0.03 ns more from the top's short paths
# than their global routes had foretold.
set timing_corners {slow fast}
set setup_slack_margin 0.3
set hold_slack_margin 0.15
set max_wire_length 800.0
# Half of the spine's long wiring runs on Metal5 through the centre channel, where extraction gives it
# about 0.15 fF/um at nominal against the platform's 0.086, the value of a wire with few neighbours. These
# values are fitted to the extracted long nets at the slow corner, 1.12 times nominal, and serve both
# corners, because global-route estimates of short nets came out up to twice too large once the corners'
# layer values differed. Metal2 to Metal4 keep the platform's values, which read short nets within 5% of
# slow extraction. The tree itself is balanced on the platform's values, since the clock's own Metal5
# wires have fewer neighbours: balanced on these, it came out with 0.30 ns of spread instead of 0.19.
set estimate_layer_capacitance {Metal5 1.65e-4 TopMetal1 1.20e-4}

# Global route
# The top's cells crowd the narrow centre channel, where the partition's wide reserves on Metal2 and Metal3
# overflowed 8,000 tracks at placement; these leave the channel routable. TopMetal1 keeps no reserve: a
# 7.2 um gcell holds two of its 3.28 um tracks, and a tenth off rounds that down to one, which halved the
# layer over the SRAM rows. It has no cell pins, so the detailed router needs no room of its own there.
set route_layer_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.0}
# The trunk, H and spine keep to Metal5 and TopMetal1. On any layer, the data wires that cross the loop SRAMs
# on TopMetal1 pushed the east legs of the H round the SRAMs' east end, 1.2 mm further than the west legs.
set clock_route_layers Metal5-TopMetal1
# Sign-off extracts vias at ten times the platform's resistance, which slowed the edges of long reset and
# SRAM output nets past their limits where the partition's margins had left them in hand. The repair
# therefore keeps half of each slew limit and 30% of each load limit in hand.
set slew_margin 50
set cap_margin 30
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# Detailed route
# Plain fillers only, since the kit's decap cells break its Metal1 spacing rule (M1.b).
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_seed 1

# Repair and ECO on the routed layout
# Both time the layout on its extracted parasitics, which read within about 0.02 ns of sign-off's. Hold
# keeps only that much in hand. Setup keeps 0.2 ns, because the estimates of the earlier stages still read
# single long nets of the spine up to a quarter below extraction, so their repair can leave a weak driver
# there, and this stage resizes it on the extracted wires.
set routed_setup_margin 0.2
set routed_hold_margin 0.03
set eco_rounds 3
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_hold_setup_reserve 0.5
