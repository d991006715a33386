Flat timing of layout e4955cc in both modes
============================================

This is the flat timing that the integration notes quote. Commit e4955cc was built
from an empty build folder with ``make handoff``, whose final DEF of both levels is
byte for byte that of the sign-off run of the same commit. ``make flat-timing`` then
timed both levels as one design on sign-off's extraction (``signoff run --only
parasitics`` of each level), at the slow and fast corners, with 260 ps of setup and
50 ps of hold uncertainty and 5% derating. The five worst paths of each check and
corner come from the lines that checks/flat_timing.tcl prints, one endpoint each.

====== ================= ================ ================= ================ ========
Mode   Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)  Verdict
====== ================= ================ ================= ================ ========
func   +0.246            +0.294           +2.774            +0.092           PASS
shift  -0.947            +0.294           +4.968            +0.092           FAIL
====== ================= ================ ================= ================ ========

Functional mode
---------------

::

    Worst setup at slow, 1: slack 0.246 ns, u_ring_reader.stage_bank[7]$_DFF_P_/Q to g_partition[1].u_launch.smp_i[3]$_DFF_PP0_/D
    Worst setup at slow, 2: slack 0.274 ns, u_ring_reader.stage_bank[7]$_DFF_P_/Q to g_partition[3].u_launch.smp_i[3]$_DFF_PP0_/D
    Worst setup at slow, 3: slack 0.493 ns, g_partition[0].u_ctx_link.result_index[2]$_DFF_P_/Q to u_loop_bank1.wdata_q[36]$_DFF_P_/D
    Worst setup at slow, 4: slack 0.495 ns, g_partition[0].u_ctx_link.result_index[2]$_DFF_P_/Q to u_loop_bank0.wdata_q[36]$_DFF_P_/D
    Worst setup at slow, 5: slack 0.512 ns, u_ring_reader.position[3]$_DFFE_PP0P_/Q to g_ring[0].u_ring.read_row_q[1]$_DFF_P_/D
    Worst hold at slow, 1: slack 0.294 ns, g_ring[3].u_ring.write_data_q[0]$_DFF_P_/Q to g_ring[3].u_ring.u_sram/A_DIN[0]
    Worst hold at slow, 2: slack 0.312 ns, u_part1/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part1/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 3: slack 0.312 ns, u_part0/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 4: slack 0.312 ns, u_part3/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part3/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 5: slack 0.312 ns, u_part2/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part2/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 2.774 ns, scan_in[12] to u_part3/g_lane[0].u_lane.u_correlator.prompt_q_b_beat[12]$_DFF_P_/SCD
    Worst setup at fast, 2: slack 2.781 ns, u_part3/ctx_wdata_q[22]$_DFF_P_/Q to scan_out[13]
    Worst setup at fast, 3: slack 2.851 ns, u_part1/g_lane[1].u_lane.g_sample[0].u_path.code_i_1[0]$_DFF_P_/Q to scan_out[7]
    Worst setup at fast, 4: slack 2.868 ns, u_part3/g_lane[0].u_lane.u_correlator.prompt_q_b[24]$_DFFE_PP_/Q to scan_out[12]
    Worst setup at fast, 5: slack 2.899 ns, u_part3/g_lane[1].u_lane.g_sample[0].u_path.code_i_1[0]$_DFF_P_/Q to scan_out[15]
    Worst hold at fast, 1: slack 0.092 ns, scan_in[17] to g_ring[0].u_ring.write_data_q[1]$_DFF_P_/SCD
    Worst hold at fast, 2: slack 0.097 ns, scan_in[16] to u_sample_fifo.u_sample_reset_sync.meta$_DFF_PP0_/SCD
    Worst hold at fast, 3: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]

Scan shift
----------

::

    Worst setup at slow, 1: slack -0.947 ns, core_rst_n to u_part2/g_lane[0].u_sram.memory_enable_q$_DFF_PN0_/RESET_B
    Worst setup at slow, 2: slack -0.947 ns, core_rst_n to u_part2/g_lane[0].u_sram.write_enable_q$_DFF_PN0_/RESET_B
    Worst setup at slow, 3: slack -0.946 ns, core_rst_n to u_part2/g_lane[0].u_sram.read_enable_q$_DFF_PN0_/RESET_B
    Worst setup at slow, 4: slack -0.946 ns, core_rst_n to u_part2/g_lane[1].u_sram.read_enable_q$_DFF_PN0_/RESET_B
    Worst setup at slow, 5: slack -0.946 ns, core_rst_n to u_part2/g_lane[1].u_sram.memory_enable_q$_DFF_PN0_/RESET_B
    Worst hold at slow, 1: slack 0.294 ns, g_ring[3].u_ring.write_data_q[0]$_DFF_P_/Q to g_ring[3].u_ring.u_sram/A_DIN[0]
    Worst hold at slow, 2: slack 0.312 ns, u_part1/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part1/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 3: slack 0.312 ns, u_part0/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part0/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 4: slack 0.312 ns, u_part3/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part3/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst hold at slow, 5: slack 0.312 ns, u_part2/g_lane[0].u_sram.write_data_q[23]$_DFF_P_/Q to u_part2/g_lane[0].u_sram.u_sram/A_DIN[23]
    Worst setup at fast, 1: slack 4.968 ns, core_rst_n to u_part2/g_lane[0].u_sram.memory_enable_q$_DFF_PN0_/RESET_B
    Worst setup at fast, 2: slack 4.968 ns, core_rst_n to u_part2/g_lane[0].u_sram.write_enable_q$_DFF_PN0_/RESET_B
    Worst setup at fast, 3: slack 4.968 ns, core_rst_n to u_part2/g_lane[0].u_sram.read_enable_q$_DFF_PN0_/RESET_B
    Worst setup at fast, 4: slack 4.968 ns, core_rst_n to u_part2/g_lane[1].u_sram.read_enable_q$_DFF_PN0_/RESET_B
    Worst setup at fast, 5: slack 4.968 ns, core_rst_n to u_part2/g_lane[1].u_sram.write_enable_q$_DFF_PN0_/RESET_B
    Worst hold at fast, 1: slack 0.092 ns, scan_in[17] to g_ring[0].u_ring.write_data_q[1]$_DFF_P_/SCD
    Worst hold at fast, 2: slack 0.097 ns, scan_in[16] to u_sample_fifo.u_sample_reset_sync.meta$_DFF_PP0_/SCD
    Worst hold at fast, 3: slack 0.097 ns, u_part0/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part0/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 4: slack 0.097 ns, u_part1/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part1/g_lane[1].u_sram.u_sram/A_DIN[27]
    Worst hold at fast, 5: slack 0.097 ns, u_part2/g_lane[1].u_sram.write_data_q[27]$_DFF_P_/Q to u_part2/g_lane[1].u_sram.u_sram/A_DIN[27]

The shift failure is the bound of 8.70 ns that the shift constraints put on
``core_rst_n`` and ``sample_rst_n``. With ``test_mode`` at 1 the reset synchronizers
are bypassed, so ``core_rst_n`` reaches every partition's reset tree through the top's
reset buffers and the synchronizer's bypass multiplexer. The worst path leads into
``u_part2``, the south-west copy:

.. code-block:: text

    Startpoint: core_rst_n (input port)
    Endpoint: u_part2/g_lane[0].u_sram.memory_enable_q$_DFF_PN0_
              (recovery check against rising-edge clock core_clk)
       0.012    0.012 ^ core_rst_n (in)
       ...      (25 buffers of the top's reset net)
       0.184    3.465 ^ _11292_/X (sg13g2_mux2_2)
       ...      (8 buffers)
       1.049    5.947 ^ load_slew9289/X (sg13g2_buf_1)
       0.790    6.737 ^ load_slew9290/X (sg13g2_buf_1)
       0.513    7.250 ^ u_part2/hold4396/X (sg13g2_dlygate4sd1_1)
       ...      (12 buffers of the partition's reset tree)
       0.024    9.419 ^ u_part2/g_lane[0].u_sram.memory_enable_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                9.419   data arrival time
       8.700    8.700   max_delay
      -0.228    8.472   library recovery time
               -0.947   slack (VIOLATED)

Into the other copies the same bound leaves -0.204 ns (``u_part0``), +0.343 ns
(``u_part1``) and +0.665 ns (``u_part3``), 6.900 ns of negative slack in all. Two
``sg13g2_buf_1`` cells near the partition take 1.8 ns between them, and the partition
adds a delay cell behind its ``rst_n`` pin. Run r07 had the flat shift setup at
+1.214 ns on its layouts, so the top's later layout work has lengthened this net. It
has no fix yet and stands in the pending list as ``flat_timing``.

The top's own sign-off slack check passed both modes at every corner in the sign-off
run of e4955cc (48 of 48 items). It times each partition by its Liberty view, so its
slack leaves out paths inside the partitions, and this path ends deep in one. Only the
flat run sees it.
