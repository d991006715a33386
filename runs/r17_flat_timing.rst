Flat timing of release 1.1, run r17, in both modes
==================================================

These are the flat timing figures of release 1.1 that the integration notes quote.
Run r17 is the ECO build of 1.1 at commit 471ad3b: release 1.0's partition under the
ECO's routed top (build/eco/src/build/vpt_top). ``make eco-checks`` ran ``make
flat-timing`` in the patched copy, which timed both levels as one design on sign-off's
extraction (``signoff run --only parasitics`` of each level), each partition copy with
the partition's own parasitics, at the slow and fast corners, with 260 ps of setup and
50 ps of hold uncertainty and 5% derating. The five worst paths of each check and
corner are the lines that checks/flat_timing.tcl prints, one endpoint each. Release
1.0's figures are those of run r14.

====== ========== ================= ================ ================= ================ ========
Mode   Release    Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)  Verdict
====== ========== ================= ================ ================= ================ ========
func   1.0 (r14)  +0.258            +0.303           +2.841            +0.097           PASS
func   1.1 (r17)  +0.090            +0.297           +2.757            +0.097           PASS
shift  1.0 (r14)  +0.243            +0.303           +5.257            +0.097           PASS
shift  1.1 (r17)  +0.883            +0.297           +5.318            +0.097           PASS
====== ========== ================= ================ ================= ================ ========

In functional mode the worst setup paths now start in the loop engine. Its state
register drives the write data of the context link beside ``u_part2`` with +0.090 ns.
The launching clock arrives at 3.416 ns through the loop engine's clock gate and the
capturing one at 2.848 ns, and the last 1.75 ns of the path are a chain of 13 buffers
along the wire to the link register. The core reset release into the SRAM wrapper enables of
``u_part3`` follows with +0.152 ns. The worst hold paths at slow are scan data paths
from the pass sequencer into the loop engine (+0.297 ns), and at fast they end at SRAM
data pins (+0.097 ns), as in r14.

In shift mode the worst setup paths are still the resets, which the tester drives
straight through the test-mode muxes. ``core_rst_n`` reaches the sample front end's
registers with +0.883 ns against its 8.70 ns bound, and every partition with +1.469 ns
or more (the Boundary lines of the log). The sample FIFO's reset synchronizer, the
worst endpoint in r14, is no longer among the five worst.

Functional mode
---------------

::

    Worst setup at slow, 1: slack 0.090 ns, u_loop_engine.state[1]$_DFFE_PP0P_/Q to g_partition[2].u_ctx_link.ctx_wdata[14]$_DFFE_PP_/D
    Worst setup at slow, 2: slack 0.134 ns, u_loop_engine.state[1]$_DFFE_PP0P_/Q to g_partition[2].u_ctx_link.ctx_wdata[9]$_DFFE_PP_/D
    Worst setup at slow, 3: slack 0.152 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_part3/g_lane[0].u_sram.memory_enable_q$_DFF_PN0_/RESET_B
    Worst setup at slow, 4: slack 0.152 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_part3/g_lane[0].u_sram.write_enable_q$_DFF_PN0_/RESET_B
    Worst setup at slow, 5: slack 0.152 ns, u_core_reset.u_release.q$_DFF_PN0_/Q to u_part3/g_lane[0].u_sram.read_enable_q$_DFF_PN0_/RESET_B
    Worst hold at slow, 1: slack 0.297 ns, u_pass_seq.replay_address[0]$_DFFE_PP0P_/Q to u_loop_engine.pass_signal_slot[2]$_DFFE_PP_/SCD
    Worst hold at slow, 2: slack 0.300 ns, u_pass_seq.pending$_DFFE_PP0P_/Q to u_loop_engine.eng_epoch_done$_DFF_PP0_/SCD
    Worst hold at slow, 3: slack 0.305 ns, g_ring[4].u_ring.write_data_q[13]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[13]
    Worst hold at slow, 4: slack 0.305 ns, g_ring[4].u_ring.write_data_q[6]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[6]
    Worst hold at slow, 5: slack 0.310 ns, g_ring[2].u_ring.write_data_q[23]$_DFF_P_/Q to g_ring[2].u_ring.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 2.757 ns, u_part1/g_lane[1].u_lane.g_sample[0].u_path.code_i_1[0]$_DFF_P_/Q to scan_out[7]
    Worst setup at fast, 2: slack 2.807 ns, u_part3/corr_data[6]$_DFF_PN0_/Q to scan_out[14]
    Worst setup at fast, 3: slack 2.809 ns, u_part3/ctx_wdata_q[22]$_DFF_P_/Q to scan_out[13]
    Worst setup at fast, 4: slack 2.843 ns, u_part3/g_lane[1].u_lane.g_sample[0].u_path.code_i_1[0]$_DFF_P_/Q to scan_out[15]
    Worst setup at fast, 5: slack 2.877 ns, u_part1/g_lane[0].u_lane.u_correlator.prompt_q_b[24]$_DFFE_PP_/Q to scan_out[4]
    Worst hold at fast, 1: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 2: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 3: slack 0.097 ns, u_part3/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part3/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.098 ns, u_part0/g_lane[0].u_sram.write_data_q[38]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[38]

Scan shift
----------

::

    Worst setup at slow, 1: slack 0.883 ns, core_rst_n to u_sample_front.capture_valid$_DFF_PP0_/RESET_B
    Worst setup at slow, 2: slack 0.883 ns, core_rst_n to u_sample_front.count[1]$_DFFE_PP0P_/RESET_B
    Worst setup at slow, 3: slack 0.883 ns, core_rst_n to u_sample_front.count[0]$_DFFE_PP0P_/RESET_B
    Worst setup at slow, 4: slack 0.883 ns, core_rst_n to u_sample_front.count[2]$_DFFE_PP0P_/RESET_B
    Worst setup at slow, 5: slack 0.884 ns, core_rst_n to u_sample_fifo.u_ready_sync.q$_DFF_PP0_/RESET_B
    Worst hold at slow, 1: slack 0.297 ns, u_pass_seq.replay_address[0]$_DFFE_PP0P_/Q to u_loop_engine.pass_signal_slot[2]$_DFFE_PP_/SCD
    Worst hold at slow, 2: slack 0.300 ns, u_pass_seq.pending$_DFFE_PP0P_/Q to u_loop_engine.eng_epoch_done$_DFF_PP0_/SCD
    Worst hold at slow, 3: slack 0.305 ns, g_ring[4].u_ring.write_data_q[13]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[13]
    Worst hold at slow, 4: slack 0.305 ns, g_ring[4].u_ring.write_data_q[6]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[6]
    Worst hold at slow, 5: slack 0.310 ns, g_ring[2].u_ring.write_data_q[23]$_DFF_P_/Q to g_ring[2].u_ring.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 5.318 ns, core_rst_n to u_sample_front.capture_valid$_DFF_PP0_/RESET_B
    Worst setup at fast, 2: slack 5.318 ns, core_rst_n to u_sample_front.count[1]$_DFFE_PP0P_/RESET_B
    Worst setup at fast, 3: slack 5.318 ns, core_rst_n to u_sample_front.count[0]$_DFFE_PP0P_/RESET_B
    Worst setup at fast, 4: slack 5.318 ns, core_rst_n to u_sample_front.count[2]$_DFFE_PP0P_/RESET_B
    Worst setup at fast, 5: slack 5.319 ns, core_rst_n to u_sample_fifo.u_ready_sync.q$_DFF_PP0_/RESET_B
    Worst hold at fast, 1: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 2: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 3: slack 0.097 ns, u_part3/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part3/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.098 ns, u_part2/g_lane[0].u_sram.write_data_q[38]$_DFF_P_/Q to u_part2/g_lane[0].u_sram.u_sram/A_DIN[38]
