r38: release 1.4 from a clean checkout, the base and its ECO
============================================================

A clean clone of commit 2c0b8b5 ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis, both
layouts with the spare cells (r37) and the top's corrected estimates (r33), sign-off of both
levels with the lock check, and every project check. The same checkout was then updated to
commit 877bd92, whose base sources (RTL, bench, constraints, layout scripts and settings, the
base's sign-off configurations) equal those of 2c0b8b5, and ran ``make eco-signoff
SIGNOFF_FLAGS=--record`` and ``make eco-handoff``. The base's databases were not built again:
the ECO's stage read the base's routed top as r38 had left it.

The partition's first sign-off run in this checkout stopped at once (``SIGNOFF ERROR:
build/signoff/vpt_part holds files that signoff did not write``): a sign-off process of an
earlier attempt at this run, stopped by hand, had written into the folder after the clone was
made again. The folder was emptied and ``make signoff`` started again on the same build, which
it did not change; the figures below come from that second start.

The base
--------

::

    SIGNOFF PASS vpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    real    116m1.739s
    EXIT 0

============================================ ================= =================
Figure (sign-off unless named)               r32 (release 1.3) r38 (base)
============================================ ================= =================
setup at slow, func: partition / top (ns)    +1.098 / +0.471   +0.815 / +1.068
setup at slow, shift, top (ns)               +4.843            +4.822
hold at fast: partition / top (ns)           +0.083 / +0.114   +0.090 / +0.098
recovery / removal, top (ns)                 +1.201 / +0.297   +2.368 / +0.255
recovery / removal, partition (ns)           +2.468 / +0.150   +2.200 / +0.128
flat func setup / hold (own check, ns)       +0.444 / +0.097   +0.815 / +0.094
flat shift setup / hold (own check, ns)      +2.418 / +0.097   +2.787 / +0.094
flat func setup at 8.70 ns (own check, ns)   +0.990            +1.343
flat core skew slow / fast (own check, ns)   0.309 / 0.122     0.271 / 0.126
largest insertion at slow (ns)               3.011             3.089
hold cells, partition / top                  0.94% / 1.93%     0.86% / 2.10%
partition utilization                        52.44%            52.74%
block power (mW)                             54.09             56.95
partition power (mW)                         11.28             11.81
IR drop, top / partition                     0.091% / 0.042%   0.159% / 0.023%
                                             (ideal feed)      (straps' ends)
hclk port skew (ns)                          0.190             0.190
mutants, partition / top                     28 / 26 of 30     28 / 26 of 30
bench runs' time (s), partition / top        39.8              36.7 / 37.8
============================================ ================= =================

The top's IR drop rose from 0.132% on
release 1.3's layout with the same feed (r34) to 0.159%, at the same spot in the centre channel.

The spares draw 0.79 mW on their flops' clock pins (109 uW in each partition, 356 uW at the top)
and leak 0.26 uW at the typical corner; the combinational spares draw no switching power.

Every project check passed on this build (``make -k own-checks`` inside ``make signoff``),
among them ``make spares`` (every control register within 250 um of a spare flop and mux: 229
um at the top, 184 um in the partition) and ``test-spares``, flat timing in both modes and at
8.70 ns, the clock table, hold area, floorplan and scan, scan shift through 20 chains over 4,506
shifts, the four-state reset run, the bench from random starts and the proofs of r29 as they
stood at 2c0b8b5 (the proofs of r36 came later and ran on a clean clone of 1a7f1c8: ``make -j3 proofs test-proofs``, exit 0 in 23 minutes).

Release 1.4, the ECO
--------------------

``make eco-signoff`` applied ``eco/1.4.patch`` to a copy of the sources, synthesized the
patched top for sign-off's equivalence, and ran the ECO's stage on the base's routed top with
the committed cell patch (``eco/1.4_cells.tcl``, written by ``make eco-plan`` from a build of the
same base content and checked by the stage against this layout). Its DEF is byte for byte the one
of that development build.

::

    ECO cells added: 0, moved or resized: 0, instances: 319898 before, 319898 after
    ECO nets routed again: 125, of which 96 nets of the base
    SIGNOFF PASS vpt_part_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vpt_top_eco: 31 passed; not applicable: rebuilt, faults, record
    frozen ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
    frozen layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
    goal nets_rerouted 153 (at most 200); cells_added, _removed, _moved, _resized 0

======================================== ============================== ==============================
Spare cells used (top)                   Count                          Role
======================================== ============================== ==============================
``sg13g2_sdfrbpq_1``                     24                             the copies
``sg13g2_mux2_1``                        24                             hold or load
``sg13g2_buf_2``, ``sg13g2_buf_8``       1, 2                           the select, eight muxes each
``sg13g2_inv_1``, ``sg13g2_inv_4``       1, 1                           split inverters, AMP_SHIFT[0]
                                                                        and [3]
======================================== ============================== ==============================

The copies' resets went to nine core reset nets: seven on ``net8905`` and five on ``net10017``,
an inner net of the tree that also drives ``u_part1``'s reset, the rest one to three each. On
this base no held layer forced a register's wire to stay; r35 had kept ``AMP_SHIFT[1]``'s wire,
which reached TopMetal1 on its base.

=========================================== ================= =================
Figure (sign-off)                           Base              ECO
=========================================== ================= =================
setup at slow, func, top (ns)               +1.068            +1.058
setup at slow, shift, top (ns)              +4.822            +4.669
hold at fast, top (ns)                      +0.098            +0.098
recovery / removal, top (ns)                +2.368 / +0.255   +2.199 / +0.255
engine's gain paths, setup at slow (flow)   +1.712            +1.707
engine's gain paths, hold at fast (flow)    +0.156            +0.208
block power (mW)                            56.95             56.89
IR drop, top                                0.159%            0.158%
nets with other wiring                                        153
masks that differ                                             Metal1 to Metal5,
                                                              Via1 to Via4
mutants, partition / top                    28 / 26 of 30     28 / 26 of 30
bench runs' time, partition / top (s)       36.7 / 37.8       39.8 / 43.9
=========================================== ================= =================

The engine's gain paths run from the registers in the base and from the copies after the ECO.
Before detailed routing, with the connections placed and globally routed, the ECO's stage read
the base's worst slacks unchanged (+1.020 ns setup at slow, +0.098 ns hold at fast) and the
copies' paths at +1.685 ns setup and +0.237 ns hold; after routing and extraction, +1.707 and
+0.208 ns. The recovery slack fell by 0.17 ns on the path into the sample FIFO's front reset,
since 24 reset pins joined the core tree. No spare buffer was needed for timing.

``make eco-gds-layers`` compared the base's and the ECO's top GDS layer by layer::

    Masks that differ: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    PASS no layer below Metal1 and no held layer differs

``make eco-checks`` then passed in full, inside ``make eco-signoff`` (133 minutes in all,
beside the extra DRC runs and a proof run, exit 0): the GDS layer check and its bad input (a
shape on Activ, which it fails), the mutants of the new logic (five caught by ``test=flag_race``
and ``test=limits`` among others, ``kc_copy_reset_lost`` surviving as listed, and the check
failing once with an empty list), and in the patched copy the bench from random starts, the
four-state reset run, scan shift through 20 chains over 4,506 shifts on the ECO's netlist,
flat timing (func setup +0.815 ns, hold +0.094 ns; shift +2.786 / +0.094 ns), the clock table
(skew 0.271 / 0.125 ns, insertion 3.089 ns) and hold area (0.86% and 2.10%). The ECO's top
timed flat at 8.70 ns gave +1.343 ns (``flat-timing-115mhz`` run in the copy afterwards).
``make eco-handoff`` wrote release 1.4's views in 4 minutes; all eight standalone constraint
files agreed with the project's within 0.000004 ns.

The base's top passed the deck's extra rules (``make drc-extra``: 862 rules, 0 markers, 2,502
s, with the partition and the kit's SRAMs as black boxes). So did release 1.4's top
(``make eco-drc-extra``: 862 rules, 0 markers, 2,476 s, the partition taken as the block that
its own sign-off in this run passed).

Bench time: sign-off read 39.8 and 43.9 s for the patched bench's runs on a loaded machine,
and 36.7 and 37.8 s for the locked bench in the base's run. After the run, on the nearly idle
machine, the locked bench took 52.1 s and the patched bench 45.9 s back to back (``make
bench-vpt_top``, ``make eco-bench``), where the locked bench had taken 41.0 s on the idle machine
before the run started. Neither was seen under 40 s in the same hour.

What was not run: density rules; a proof that the copies' lost reset changes no output.


