r27: tie cells beside their loads
=================================

Every flop of the kit has a reset pin, so synthesis ties the ``RESET_B`` of each flop
without a reset, and the SRAM pins that the design does not use (BIST inputs, bit masks of
the ring's write-only port, ``A_DLY``), to one ``sg13g2_tiehi`` and one ``sg13g2_tielo``
a level. At commit ac3aadf (8.00 ns) the partition's tie-high net has 2,474 loads (2,472
reset pins) and its tie-low net 292; at the top they have 2,325 (2,116 reset pins) and
1,616. Timing-driven global placement repairs these nets like any other and builds a
buffer tree within the fanout limit of 8 on each: 578 buffers and inverters in the
partition and 717 at the top. The electrical repair of the detailed placement stage then
gives every SRAM pin a tie cell of its own (RSZ-9912) but leaves most of the tree, and the
routed layouts keep 513 and 539 buffers and inverters on nets that never switch.

Fix
---

The global placement stage now splits every tie net by location before the timing-driven
placement, on the places of the first placement that the scan stage made. The loads are
halved across the longer side of their box until each group holds at most 8 loads
(``tie_fanout``) within 200 um of half perimeter (``tie_max_span``), and each group gets a
tie cell of the same kind at its centre. Placement then moves each tie cell with its
loads, and no repair finds a tie net to buffer::

    Tie cells: 2766 loads of 2 tie nets on 363 tie cells, widest group 198 um   (vpt_part)
    Tie cells: 3941 loads of 2 tie nets on 523 tie cells, widest group 198 um   (vpt_top)

The repair still gives each SRAM pin its own tie cell, as before, which is why the count
of tie cells rises at the detailed placement stage. The span limit keeps a few flops whose
``D`` is tied low from sharing a tie cell with SRAM pins 600 um away.

Results
-------

Both levels were built from ac3aadf (before) and from this change (after), with placement
seed 1, and counted on the routed databases by a walk from every tie cell through the
buffers and inverters behind it. The 9_repair and final databases give the same counts.

=============================================== ============ ============ ============ ============
Final database, seed 1                          vpt_part     vpt_part     vpt_top      vpt_top
                                                before       after        before       after
=============================================== ============ ============ ============ ============
buffers and inverters on tie nets               513          0            539          0
their area (um2)                                3,590.7      0            4,238.4      0
tie cells                                       286          603          1,823        2,124
their area (um2)                                2,075.7      4,376.3      13,230.6     15,415.1
tie cells and their buffers (um2)               5,666.4      4,376.3      17,469.0     15,415.1
standard cells, fillers aside (um2)             410,005      408,679      394,456      390,951
hold cells, count and um2                       345, 4,429   361, 4,547   883, 9,419   1,213, 12,430
=============================================== ============ ============ ============ ============

The tie nets give back 1,290 um2 in the partition and 2,054 um2 at the top. Every level
and seed ends with less standard-cell area, by 174 to 1,326 um2 in the partition and
1,892 to 3,505 um2 at the top, although hold repair adds a different amount each time.

Timing from sign-off (``--only timing,electrical``) and from the project's flat checks
(``make clock-table flat-timing``), in ns, before and after, at placement seeds 1 to 3.
Seeds 2 and 3 were built only to tell the change from the spread between draws:

=========================================== ===================== =====================
Figure                                      before (seeds 1/2/3)  after (seeds 1/2/3)
=========================================== ===================== =====================
partition setup (slow)                      +0.645 +1.049 +0.965  +1.153 +0.548 +1.067
partition hold (fast)                       +0.105 +0.094 +0.087  +0.100 +0.074 +0.106
partition clock slew at typ (ps, limit 150) 117.8  146.9  126.7   149.6  167.8  121.9
partition hold-cell area (um2)              4,429  3,877  4,333   4,547  4,964  5,180
top setup (slow)                            +0.128 +0.107 +0.156  +0.054 +0.054 +0.067
top hold (fast)                             +0.108 +0.121 +0.117  +0.104 +0.115 +0.117
top hold-cell area (um2)                    9,419  9,631  11,209  12,430 10,003 10,259
flat core skew at slow (limit 0.6)          0.488  0.475  0.586   0.829  0.564  0.592
flat setup, func (slow)                     +0.123 +0.108 +0.155  +0.052 +0.052 +0.064
flat hold, func and shift (fast)            +0.105 +0.094 +0.058  +0.006 +0.086 +0.082
=========================================== ===================== =====================

Two results fail after the change, each at one seed. At seed 1 the flat core skew is
0.829 ns against the limit of 0.6::

    Core skew at slow: 0.829 ns over 13324 registers of both levels
    FAIL core skew: 0.829 ns at slow, limit 0.60 ns

The partition's clock tree stage left the lane 1 SRAM wrapper's access gate 0.46 ns late
against its aim (``Gate g_lane\[1\].u_sram.u_access_gate.u_gate: +0.457 ns``), so the
partition's flops spread over 0.597 ns at slow (0.264 ns before). The top balances its
tree to the partition's latest flop, so the top's flops moved about 0.3 ns later, and
the flat hold of the ``scan_in[17]`` port path fell to +0.006 ns. At seed 2 sign-off's clock slew
check fails in the partition::

    fail slew/func/typ_1p20V_25C: 167.77 ps (at most 150), g_lane[1].u_sram.memory_enable_q$_DFF_PN0_/CLK; 2 of 2597 pins over

Both come from the same corner of the partition's tree. The SRAM wrapper's flops stand on
both sides of the lane's SRAM, and a leaf net or a gated group that joins them is routed
round it (1.07 mm for the failing leaf). The head has the same leaf at seed 2 (1.15 mm,
146.9 ps) and a flat skew of 0.586 ns at seed 3, so these limits are close at the head
whichever way placement falls, and the change moved two draws over them.

The top's setup slack is lower at every seed after the change, by 0.05 to 0.09 ns. Its
worst paths run from the loop engine's state flops to the partitions' context links
(``ctx_wdata``). Their data path is 0.12 to 0.49 ns longer after the change at each seed,
although the context-link flops and the loop engine stand in the same places; before routed
repair the worst slack spreads from -1.0 to +0.13 ns with or without the change. No cause
in the tie nets was found. Partition hold-cell area is also higher at every seed, mostly
on scan-data and SRAM data inputs. The floorplan checks (placed and routed, both levels),
the placed partition's check and the hold-area check pass before and after, and the placed
partition after the change is equivalent to its RTL (``make eqcheck``).

One way to keep the placement as it was is to split the tie nets in the reset tree stage
instead, after timing-driven placement, removing the buffers and inverters that it built
on them. That was not tried.

Not checked
-----------

Whole sign-off (DRC, LVS, antennas, power and IR drop), the GDS, and the CI's early
sign-off. The router's own DRC check reports 0 violations in the partition and 7 at the
top, before and after. The partition's global route leaves 3 edges over their adjusted
capacity after the change and 1 before at seed 1 (2 and 2 at seed 2, 5 and 0 at seed 3),
each with free tracks, and the top none.
