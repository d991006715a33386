Flat timing of release 1.1, run r17, in both modes
==================================================

These are the flat timing figures of release 1.1 that the integration notes quote.
Run r17 is the ECO build of 1.1 at commit db4b55b: release 1.0's partition under the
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
func   1.1 (r17)  +0.122            +0.305           +2.779            +0.097           PASS
shift  1.0 (r14)  +0.243            +0.303           +5.257            +0.097           PASS
shift  1.1 (r17)  +0.806            +0.305           +5.309            +0.097           PASS
====== ========== ================= ================ ================= ================ ========

In functional mode the worst setup paths now touch the loop engine. Its state
register drives the write data of the context link beside ``u_part0`` with +0.122 ns.
The launching clock arrives at 3.320 ns through the loop engine's clock gate and the
capturing one at 2.926 ns, and the last 2.13 ns of the path are a chain of five buffers
along the wire to the link register. The second worst runs from that link's result data
into the write data of loop bank 0, with +0.145 ns. The core reset
release into the partitions' SRAM wrapper enables is no longer among the five worst
and meets setup with +0.321 ns or more (the Boundary lines of the log). The worst hold
paths end at SRAM data pins, in the ring buffers at slow (+0.305 ns) and in the
partitions at fast (+0.097 ns, as in r14).

In shift mode the worst setup paths are still the resets, which the tester drives
straight through the test-mode muxes. ``core_rst_n`` reaches the sample front end's
registers with +0.806 ns against its 8.70 ns bound, and every partition with +1.504 ns
or more (the Boundary lines of the log). The sample FIFO's reset synchronizer, the
worst endpoint in r14, is now fifth with +0.808 ns.

Functional mode
---------------

::

    Worst setup at slow, 1: slack 0.122 ns, u_loop_engine.state[3]$_DFFE_PP0P_/Q to g_partition[0].u_ctx_link.ctx_wdata[5]$_DFFE_PP_/D
    Worst setup at slow, 2: slack 0.145 ns, g_partition[0].u_ctx_link.result_data[31]$_DFF_P_/Q to u_loop_bank0.wdata_q[45]$_DFF_P_/D
    Worst setup at slow, 3: slack 0.153 ns, u_loop_engine.state[3]$_DFFE_PP0P_/Q to g_partition[2].u_ctx_link.ctx_wdata[1]$_DFFE_PP_/D
    Worst setup at slow, 4: slack 0.159 ns, u_loop_engine.state[3]$_DFFE_PP0P_/Q to g_partition[2].u_ctx_link.ctx_wdata[2]$_DFFE_PP_/D
    Worst setup at slow, 5: slack 0.169 ns, g_partition[0].u_ctx_link.result_data[31]$_DFF_P_/Q to u_loop_bank1.wdata_q[45]$_DFF_P_/D
    Worst hold at slow, 1: slack 0.305 ns, g_ring[4].u_ring.write_data_q[13]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[13]
    Worst hold at slow, 2: slack 0.305 ns, g_ring[4].u_ring.write_data_q[6]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[6]
    Worst hold at slow, 3: slack 0.310 ns, g_ring[2].u_ring.write_data_q[23]$_DFF_P_/Q to g_ring[2].u_ring.u_sram/A_DIN[23]
    Worst hold at slow, 4: slack 0.312 ns, u_part2/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part2/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 5: slack 0.312 ns, u_part0/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 2.779 ns, u_part1/ctx_wdata_q[22]$_DFF_P_/Q to scan_out[5]
    Worst setup at fast, 2: slack 2.818 ns, u_part3/corr_data[6]$_DFF_PN0_/Q to scan_out[14]
    Worst setup at fast, 3: slack 2.841 ns, u_part3/ctx_wdata_q[22]$_DFF_P_/Q to scan_out[13]
    Worst setup at fast, 4: slack 2.843 ns, u_part1/g_lane[1].u_lane.g_sample[0].u_path.code_i_1[0]$_DFF_P_/Q to scan_out[7]
    Worst setup at fast, 5: slack 2.845 ns, u_part3/g_lane[1].u_lane.g_sample[0].u_path.code_i_1[0]$_DFF_P_/Q to scan_out[15]
    Worst hold at fast, 1: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 2: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 3: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part3/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part3/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.098 ns, u_part0/g_lane[0].u_sram.write_data_q[38]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[38]

Scan shift
----------

::

    Worst setup at slow, 1: slack 0.806 ns, core_rst_n to u_sample_front.capture_valid$_DFF_PP0_/RESET_B
    Worst setup at slow, 2: slack 0.806 ns, core_rst_n to u_sample_front.count[1]$_DFFE_PP0P_/RESET_B
    Worst setup at slow, 3: slack 0.807 ns, core_rst_n to u_sample_front.count[0]$_DFFE_PP0P_/RESET_B
    Worst setup at slow, 4: slack 0.807 ns, core_rst_n to u_sample_front.count[2]$_DFFE_PP0P_/RESET_B
    Worst setup at slow, 5: slack 0.808 ns, core_rst_n to u_sample_fifo.u_ready_sync.q$_DFF_PP0_/RESET_B
    Worst hold at slow, 1: slack 0.305 ns, g_ring[4].u_ring.write_data_q[13]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[13]
    Worst hold at slow, 2: slack 0.305 ns, g_ring[4].u_ring.write_data_q[6]$_DFF_P_/Q to g_ring[4].u_ring.u_sram/A_DIN[6]
    Worst hold at slow, 3: slack 0.310 ns, g_ring[2].u_ring.write_data_q[23]$_DFF_P_/Q to g_ring[2].u_ring.u_sram/A_DIN[23]
    Worst hold at slow, 4: slack 0.312 ns, u_part2/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part2/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 5: slack 0.312 ns, u_part0/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 5.309 ns, core_rst_n to u_sample_front.capture_valid$_DFF_PP0_/RESET_B
    Worst setup at fast, 2: slack 5.309 ns, core_rst_n to u_sample_front.count[1]$_DFFE_PP0P_/RESET_B
    Worst setup at fast, 3: slack 5.309 ns, core_rst_n to u_sample_front.count[0]$_DFFE_PP0P_/RESET_B
    Worst setup at fast, 4: slack 5.309 ns, core_rst_n to u_sample_front.count[2]$_DFFE_PP0P_/RESET_B
    Worst setup at fast, 5: slack 5.310 ns, core_rst_n to u_sample_fifo.u_ready_sync.q$_DFF_PP0_/RESET_B
    Worst hold at fast, 1: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 2: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 3: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part3/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part3/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.098 ns, u_part0/g_lane[0].u_sram.write_data_q[38]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[38]
