r21: power breakdown of release 1.1
===================================

Release 1.1 draws 74.31 mW on sign-off's workload, 14.07 mW in each partition and
18.02 mW in the top's own cells. This record splits that figure by kind of cell, by
unit, by register group and by SRAM access, to find what clock gating can save. The
data are release 1.1's own sign-off outputs from run r19 (a clean checkout of b9c51a3,
built by ``make signoff`` and then ``make eco-signoff``): the power table, the
workload's activity and the final netlist of ``vpt_part_eco`` and ``vpt_top_eco``.
``checks/power_breakdown.py`` reads them, and ``make power-breakdown`` runs it on the
project's own build. No power was computed again here, and every milliwatt below is
sign-off's figure for a cell, only summed differently.

The workload runs 3.386 ms (389,144 core cycles). It uploads all 160 slots, processes
two epochs back to back and reads every context and loop word back. The rates below
are averages over the whole run, so a lane's clock gate, which is open only while its
lane has a pass, shows a duty of 0.53, far below its share of a sustained epoch.

Where the power goes
--------------------

Cells are sorted by their Liberty name, and buffers, inverters and delay cells count as
clock network when they drive a net that leads to a clock pin. Each sum matches
sign-off's ``report.json`` to within 0.001% (the script refuses a difference over 1%).
Sign-off counts each partition in the top at the partition run's power, and so does
the table.

================== ========== ======== ======== =========
Kind               vpt_part   share    vpt_top  share
================== ========== ======== ======== =========
clock network      3.253 mW   23.1%    6.080 mW 8.2%
clock gates        0.008 mW   0.1%     0.004 mW 0.0%
flops              8.556 mW   60.8%    11.155   15.0%
combinational      2.245 mW   16.0%    0.465    0.6%
SRAMs              0.010 mW   0.1%     0.314    0.4%
partitions                             56.287   75.8%
total              14.072 mW           74.306
================== ========== ======== ======== =========

Flops take 61% of a partition and 62% of the top's own 18.02 mW, and together with the
clock tree they make up 84% and 96%. The logic does little: the workload's samples are
2-bit and the top's logic mostly waits. The flops are nearly all the scan flop
``sg13g2_sdfrbpq_1``, whose clock pin alone draws about 4.6 uW (partition) to 4.9 uW
(top) at 115 MHz, which is the median of the flops that are clocked in every cycle and
never change.

======================================= ========== ======================================= ==========
Partition unit                          mW         Top unit                                mW
======================================= ========== ======================================= ==========
``g_lane[1].u_lane``                    3.118      ``u_regs``                              2.519
``g_lane[0].u_lane``                    3.116      ``u_loop_bank1``, ``u_loop_bank0``      1.648
``g_lane[0/1].u_sram``                  1.248      ``g_partition[*].u_ctx_link``           2.270
port registers                          0.721      ``g_ring[*].u_ring``                    2.200
``u_ctx_unit``                          0.362      ``u_ring_reader``, ``u_ring_writer``    1.145
clock tree                              3.253      clock tree                              6.080
logic with flat names                   2.245      host bridge and AHB slave               0.659
======================================= ========== ======================================= ==========

Synthesis keeps hierarchical names on registers only, so the logic is not shared out
among units.

Registers that hold yet are clocked
-----------------------------------

In the partition 2,096 of 2,595 flops change in fewer than one cycle in ten, and in
the top 3,164 of 3,215. A register group is taken as a gating candidate when its flops
are clocked in more than 90% of the cycles and change in fewer than 10%. The
partition has 513 such flops (2.27 mW), all outside the lanes, and the top 2,254
(10.32 mW). The largest, with lane, ring and partition indexes folded:

======== ==================================== ===== ===== ======= ==========
Level    Group                                Flops mW    Changes Saving, mW
                                                          a cycle (estimate)
======== ==================================== ===== ===== ======= ==========
vpt_part ``g_lane[*].u_sram.write_data_q``    128   0.597 0.0008  0.59
vpt_part ``g_lane[*].u_sram.read_data``       128   0.525 0.0002  0.52
vpt_part ``corr_data``, ``ctx_rdata``         64    0.317 0.0005  0.31
vpt_part ``ctx_wdata_q``, ``u_ctx_unit`` data 96    0.415 0.0003  0.40
vpt_top  ``g_ring[*].u_ring.read_data``       192   0.855 0.0053  0.85
vpt_top  ``u_regs.spoof_flag``                160   0.790 0.0000  0.79
vpt_top  ``g_ring[*].u_ring.write_data_q``    192   0.729 0.0027  0.73
vpt_top  ``u_regs.reg_slot_enable``           160   0.723 0.0000  0.72
vpt_top  ``g_partition[*].u_ctx_link`` data   384   1.849 0.0005  1.84
vpt_top  ``u_loop_bank*`` data registers      256   1.226 0.0021  1.22
vpt_top  ``g_ring[*].u_ring`` row addresses   108   0.511 0.0657  0.49
vpt_top  ``u_regs`` counters                  128   0.608 0.0171  0.56
======== ==================================== ===== ===== ======= ==========

The ``u_ctx_unit`` data are its ``data`` and ``modified`` registers, the context link's
are ``host_rdata``, ``result_data`` and ``ctx_wdata``, the loop banks' are ``wdata_q``
and ``rdata``, and the counters are the epoch, overrun, cycle and epoch-cycle counts.
The changes column gives the group's mean, or the most active group's where rows are
joined.

The saving is an estimate. It takes the group's power as clock-driven and keeps the
share of cycles in which its most active bit changes, less about 2 to 4 uW for the gate
(sign-off's figure for the existing gates). It leaves out the leaf buffers that a gate
would also stop, and an enable that is high in cycles where the value repeats. Over all
candidates it comes to about 2.1 mW a partition and 10.0 mW at the top, so about
18 mW of the block's 74.3 mW, or a quarter. The lanes' slot constants (rates, offsets,
amplitudes and bases, about 1.0 mW a partition) never change within a pass but are
clocked whenever the lane's gate is open, so they are candidates for their own enable
as well, though the rule above, which asks for a clock in 90% of cycles, does not list
them on this run.

Every SRAM wrapper registers its address, data and mask in every cycle and captures
DOUT in every cycle, without an enable. The context wrapper's ``write_data_q`` follows
the lane's write data bus and its ``read_data`` the SRAM's output, and the loop banks'
``wdata_q`` follow the engine's shared bus, so bank 0's registers load bank 1's writes
too. They change in fewer than one cycle in a thousand (the ring's read data in one in
190) but draw full clock power: 1.24 mW a partition in its two wrappers and 3.53 mW in
the top's eight. A read or write request, and the cycle after a read, are the loads that
the function needs.

SRAM accesses
-------------

An access is a cycle with the port's memory enable high, counted from the enable pin's
duty over the run. Two epochs were processed (40 ``pass_start`` pulses and two
``irq_epoch`` rises). What the function needs in an epoch follows from the lane pass,
the context operations and the loop engine's bank words: a context SRAM takes 136 reads
and 122 writes (a primary's pass reads its 3 words, a secondary's its own and its
primary's, every pass writes 3 back, and each slot's updates add 22 reads and 62 writes
in all), loop bank 0 takes 11 accesses a slot and bank 1 takes 7, and the ring is read
20 times over the 1,279 or 1,280 words of the epoch.

==================== =============== ============== ========================= ============
SRAM                 Accesses in the Needed for two Rest                      Sign-off
                     run             epochs                                   power
==================== =============== ============== ========================= ============
context, each lane   780             516            264: upload of 132 writes 4.8 uW
                                                    and read-back of 132
loop bank 0          3,872           3,520          352                       139.7 uW
loop bank 1          3,520           2,240          1,280                     132.7 uW
ring, writes (6)     4,327           4,329 words    none                      3.1 to 8.0
                                     streamed                                 uW each
ring, reads (5 used) 51,186          51,160         26, spans of 1,280        (as above)
==================== =============== ============== ========================= ============

The ring and the context SRAMs do exactly what the function needs, and the context
SRAM's rest is the bench's software traffic to the last access. The loop banks' rest
includes the bench's read-back of the words that it checks, but this run does not
separate the bench's accesses from the engine's, so the rest is not accounted for. The SRAM macros themselves draw little: sign-off gives about 5 uW for a context
SRAM and 7 uW for a ring SRAM on this workload, and no saving is claimed for
accesses. Sign-off gives the two loop banks 0.27 mW, and its cause was not examined
here.

Checks and what was not covered
-------------------------------

``make power-breakdown`` fails on a missing file, a power-table or activity line that
it cannot parse, a cell that it cannot classify, a flop without activity on its clock
or output pin, and any sum more than 1% from ``report.json``. ``make
test-power-breakdown`` gives it the partition's figures with a power table cut off in
mid-row (``tests/cases/power_breakdown_bad``), and it refuses it::

    FAIL power breakdown: tests/cases/power_breakdown_bad/signoff/vpt_part/power/instances.tsv:2002: unparsed line: FILLER_101_1939	sg13g2_fill_2	0.0	0.0	0.

The gating savings are estimates on an average over the run, not a power run of a
gated netlist. The loop banks' accesses were not split into the engine's and the
bench's. Flops on ``hclk`` and ``sample_clk`` are compared against the core clock, so
their clock column reads 0.52 and 0.09 and none is listed as a candidate.
