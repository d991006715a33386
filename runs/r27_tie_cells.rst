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

The reset tree stage, which follows timing-driven placement, now takes these trees out.
From every tie cell it walks through the buffers and inverters to the loads, noting
whether each load sees a high or a low level, and removes the tree. The loads of each
level are halved across the longer side of their box until each group holds at most 8
loads (``tie_fanout``) within 200 um of half perimeter (``tie_max_span``), and each group
gets a tie cell of that level at its centre, which detailed placement legalizes with the
reset buffers. No later repair finds a tie net to buffer::

    Tie cells: 578 buffers and inverters removed, 2766 loads of 2 tie nets on 367 tie cells, widest group 195 um
    Tie cells: 716 buffers and inverters removed, 3941 loads of 2 tie nets on 519 tie cells, widest group 198 um

The repair still gives each SRAM pin its own tie cell, as before, which is why the count
of tie cells rises at the detailed placement stage. The span limit keeps a few flops whose
``D`` is tied low from sharing a tie cell with SRAM pins 600 um away.

The first version split the tie nets ahead of timing-driven placement instead, on the
places of the scan stage's placement, so that placement would move each tie cell with its
loads. It also left no buffer on the tie nets, but it changed the placement: the top's
setup slack after routed repair was lower at all three seeds tried, the partition's clock
slew check failed at one seed and the flat core skew at another (table below). The
version after placement keeps the global placement as it was, keeps the top's setup and
the partition's clock slew nearer the head's, and was kept, although it too misses the
flat skew limit at one seed.

Results
-------

Both levels were built from ac3aadf (before) and with the change (after), with placement
seed 1, and counted on the routed databases by a walk from every tie cell through the
buffers and inverters behind it. The 9_repair and final databases give the same counts.

=============================================== ============ ============ ============ ============
Final database, seed 1                          vpt_part     vpt_part     vpt_top      vpt_top
                                                before       after        before       after
=============================================== ============ ============ ============ ============
buffers and inverters on tie nets               513          0            539          0
their area (um2)                                3,590.7      0            4,238.4      0
tie cells                                       286          608          1,823        2,119
their area (um2)                                2,075.7      4,412.6      13,230.6     15,378.9
tie cells and their buffers (um2)               5,666.4      4,412.6      17,469.0     15,378.9
standard cells, fillers aside (um2)             410,005      407,511      394,456      388,514
hold cells, count and um2                       345, 4,429   284, 3,925   883, 9,419   940, 10,571
=============================================== ============ ============ ============ ============

The tie nets give back 1,254 um2 in the partition and 2,090 um2 at the top. The
standard-cell area changes by -2,495, -786 and +227 um2 in the partition and by -5,942,
-2,947 and -6,858 um2 at the top at seeds 1 to 3, since hold and timing repair add a
different amount each time.

Timing from sign-off (``--only timing,electrical``) and from the project's flat checks
(``make clock-table flat-timing hold-area``), in ns, at placement seeds 1 to 3. Seeds 2
and 3 were built only to tell a change from the spread between draws:

=========================================== ===================== ===================== =====================
Figure, seeds 1/2/3                         before                first version         after
=========================================== ===================== ===================== =====================
partition setup (slow)                      +0.645 +1.049 +0.965  +1.153 +0.548 +1.067  +0.968 +0.715 +0.719
partition hold (fast)                       +0.105 +0.094 +0.087  +0.100 +0.074 +0.106  +0.082 +0.090 +0.081
partition clock slew at typ (ps, limit 150) 117.8  146.9  126.7   149.6  167.8  121.9   90.3   107.1  92.0
partition hold-cell area (um2)              4,429  3,877  4,333   4,547  4,964  5,180   3,925  4,509  4,356
top setup (slow)                            +0.128 +0.107 +0.156  +0.054 +0.054 +0.067  +0.035 +0.146 +0.114
top hold (fast)                             +0.108 +0.121 +0.117  +0.104 +0.115 +0.117  +0.116 +0.116 +0.115
top hold-cell area (um2)                    9,419  9,631  11,209  12,430 10,003 10,259  10,571 8,294  10,084
flat core skew at slow (limit 0.6)          0.488  0.475  0.586   0.829  0.564  0.592   0.476  0.548  0.635
flat setup, func (slow)                     +0.123 +0.108 +0.155  +0.052 +0.052 +0.064  +0.033 +0.143 +0.116
flat hold, func and shift (fast)            +0.105 +0.094 +0.058  +0.006 +0.086 +0.082  +0.091 +0.093 +0.097
top flops' clock spread at slow (flow)      0.243  0.265  0.279   0.251  0.342  0.290   0.307  0.357  0.471
=========================================== ===================== ===================== =====================

With the change, one check fails at one seed: at seed 3 the flat core skew is 0.635 ns
against the limit of 0.6, where the head gave 0.586 ns::

    Core skew at slow: 0.635 ns over 13324 registers of both levels
    FAIL core skew: 0.635 ns at slow, limit 0.60 ns

The latest flop is in the ring reader (``u_ring_reader.window_data[28]``, 3.323 ns). The
partition's own spread is 0.222 ns there, but the top's flops spread wider than before at
every seed (last row), so the top's tree is where the skew grew. No link between the tie
cells and the top's tree was found; the tie cells added after placement move some flops
when detailed placement legalizes them, which may be enough on a limit that the head meets
by 0.014 ns at that seed. The top's worst setup paths run from the loop engine to the
partitions' context links (``ctx_addr``, ``ctx_wdata``) or from the ring reader, and their
slack after routed repair moves by about 0.1 ns between draws: +0.035 ns at seed 1 is the
lowest of the nine builds, and +0.146 ns at seed 2 the second highest. The partition's
clock slew is lower at every seed, and its hold slack lower by up to 0.023 ns, still above
the flow's margin.

The first version failed twice. At seed 1 the flat core skew was 0.829 ns, because the
partition's clock tree stage left the lane 1 SRAM wrapper's access gate 0.46 ns late
(``Gate g_lane\[1\].u_sram.u_access_gate.u_gate: +0.457 ns``), and at seed 2 sign-off's
clock slew check failed in the same wrapper::

    fail slew/func/typ_1p20V_25C: 167.77 ps (at most 150), g_lane[1].u_sram.memory_enable_q$_DFF_PN0_/CLK; 2 of 2597 pins over

The wrapper's flops stand on both sides of the lane's SRAM, and a leaf net or gated group
that joins them is routed round it (1.07 mm for the failing leaf). The head has the same
kind of leaf (1.15 mm and 146.9 ps at seed 2) and a flat skew of 0.586 ns at seed 3, so
these limits are close at the head too.

The floorplan checks (placed and routed, both levels), the placed partition's check and
the hold-area check pass before and after, and the placed partition after the change is
equivalent to its RTL (``make eqcheck``).

Not checked
-----------

Whole sign-off (DRC, LVS, antennas, power and IR drop), the GDS, and the CI's early
sign-off. The router's own DRC check reports 0 violations in the partition and 7 at the
top, before and after. The partition's global route leaves 1, 2 and 5 edges over their
adjusted capacity before and 1, 0 and 5 after at seeds 1 to 3, and the top 0, 0 and 2
before and 0, 0 and 1 after, each with free tracks.
