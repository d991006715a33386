Flat timing of the release run r14 in both modes
================================================

These are the flat timing figures that the integration notes quote. In the release run
r14 (commit 831b39e), ``make flat-timing`` timed both levels as one design on
sign-off's extraction (``signoff run --only parasitics`` of each level), each partition
copy with the partition's own parasitics, at the slow and fast corners, with 260 ps of
setup and 50 ps of hold uncertainty and 5% derating. The five worst paths of each check
and corner are the lines that checks/flat_timing.tcl prints, one endpoint each.

====== ================= ================ ================= ================ ========
Mode   Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)  Verdict
====== ================= ================ ================= ================ ========
func   +0.258            +0.303           +2.841            +0.097           PASS
shift  +0.243            +0.303           +5.257            +0.097           PASS
====== ================= ================ ================= ================ ========

In functional mode the worst setup paths are the recovery of the sample FIFO's reset
synchronizer from the core reset, and the worst hold paths end at SRAM data pins. In
shift mode the worst setup paths are the resets, which the tester drives straight
through the test-mode muxes: ``core_rst_n`` reaches the sample FIFO's reset
synchronizer with +0.243 ns against its 8.70 ns bound, and every partition with
+1.071 ns or more (the Boundary lines of the log).

Functional mode
---------------

::

    Worst setup at slow, 1: slack 0.258 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_sample_fifo.u_sample_reset_sync.meta$_DFF_PP0_/RESET_B
    Worst setup at slow, 2: slack 0.328 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_sample_fifo.u_sample_reset_sync.q$_DFF_PP0_/RESET_B
    Worst setup at slow, 3: slack 0.329 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_sample_fifo.read_valid$_DFF_PP0_/RESET_B
    Worst setup at slow, 4: slack 0.635 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_sample_fifo.u_write_pointer_sync.q[0]$_DFF_PP0_/RESET_B
    Worst setup at slow, 5: slack 0.635 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_sample_fifo.u_write_pointer_sync.q[1]$_DFF_PP0_/RESET_B
    Worst hold at slow, 1: slack 0.303 ns, g_ring[4].u_ring.write_data_q[13]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[13]
    Worst hold at slow, 2: slack 0.304 ns, g_ring[4].u_ring.write_data_q[6]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[6]
    Worst hold at slow, 3: slack 0.311 ns, g_ring[2].u_ring.write_data_q[23]$_DFF_P_/Q to g_ring[2].u_ring.u_sram/A_DIN[23]
    Worst hold at slow, 4: slack 0.312 ns, u_part2/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part2/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 5: slack 0.312 ns, u_part0/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 2.841 ns, u_part3/ctx_wdata_q[22]$_DFF_P_/Q to scan_out[13]
    Worst setup at fast, 2: slack 2.916 ns, u_part1/ctx_wdata_q[22]$_DFF_P_/Q to scan_out[5]
    Worst setup at fast, 3: slack 2.939 ns, u_part3/g_lane[1].u_lane.g_sample[0].u_path.code_i_1[0]$_DFF_P_/Q to scan_out[15]
    Worst setup at fast, 4: slack 2.944 ns, scan_in[14] to u_part3/ctx_wdata_q[25]$_DFF_P_/SCD
    Worst setup at fast, 5: slack 2.953 ns, u_part1/corr_data[6]$_DFF_PN0_/Q to scan_out[6]
    Worst hold at fast, 1: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 2: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 3: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part3/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part3/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.098 ns, u_part0/g_lane[0].u_sram.write_data_q[38]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[38]

Scan shift
----------

::

    Worst setup at slow, 1: slack 0.243 ns, core_rst_n to u_sample_fifo.u_sample_reset_sync.q$_DFF_PP0_/RESET_B
    Worst setup at slow, 2: slack 0.244 ns, core_rst_n to u_sample_fifo.u_sample_reset_sync.meta$_DFF_PP0_/RESET_B
    Worst setup at slow, 3: slack 0.244 ns, core_rst_n to u_sample_fifo.read_valid$_DFF_PP0_/RESET_B
    Worst setup at slow, 4: slack 0.533 ns, core_rst_n to u_sample_fifo.u_write_pointer_sync.q[0]$_DFF_PP0_/RESET_B
    Worst setup at slow, 5: slack 0.533 ns, core_rst_n to u_sample_fifo.u_write_pointer_sync.q[1]$_DFF_PP0_/RESET_B
    Worst hold at slow, 1: slack 0.303 ns, g_ring[4].u_ring.write_data_q[13]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[13]
    Worst hold at slow, 2: slack 0.304 ns, g_ring[4].u_ring.write_data_q[6]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[6]
    Worst hold at slow, 3: slack 0.311 ns, g_ring[2].u_ring.write_data_q[23]$_DFF_P_/Q to g_ring[2].u_ring.u_sram/A_DIN[23]
    Worst hold at slow, 4: slack 0.312 ns, u_part2/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part2/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 5: slack 0.312 ns, u_part0/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 5.257 ns, core_rst_n to u_sample_fifo.u_sample_reset_sync.q$_DFF_PP0_/RESET_B
    Worst setup at fast, 2: slack 5.258 ns, core_rst_n to u_sample_fifo.u_sample_reset_sync.meta$_DFF_PP0_/RESET_B
    Worst setup at fast, 3: slack 5.259 ns, core_rst_n to u_sample_fifo.read_valid$_DFF_PP0_/RESET_B
    Worst setup at fast, 4: slack 5.362 ns, core_rst_n to u_sample_front.capture_valid$_DFF_PP0_/RESET_B
    Worst setup at fast, 5: slack 5.363 ns, core_rst_n to u_sample_front.count[1]$_DFFE_PP0P_/RESET_B
    Worst hold at fast, 1: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 2: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 3: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part3/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part3/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.098 ns, u_part0/g_lane[0].u_sram.write_data_q[38]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[38]
