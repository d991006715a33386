r35: release 1.4's loop-gains fix as a metal-only ECO on the base's routed top
==============================================================================

Release 1.4 gives the loop engine epoch copies of KP, KF, KC, KO and AMP_SHIFT (24 bits), loaded
in the cycle in which the pass sequencer's ``seq_epoch_start`` is 1, so that every update of an
epoch uses one set of gains. The copies are built from the base's spare cells and wiring only:
``make eco`` on the base's routed top (``build/vpt_top/final.odb``), built in the same clone from
main at d7b55a5e, the first head with the spare population. Most checks ran with a stand-in of the
patched RTL (the copies in ``vpt_top``, the loop engine reading them), written for this run and not
committed, since the release's patch was not yet in ``eco/``; the release's patch, once it was
ready, passed the logic checks, bench and netlist simulation on the same layout (below). The
patched top's synthesized netlist serves as ``files.synth``.

The cell patch
--------------

``make eco-plan`` wrote ``eco/1.4_cells.tcl`` from the base's routed top. Each load of a
register bit is judged by the end points it reaches: a load that reaches only the loop engine's
registers, or the partitions through the engine's context port, moves to the copy; one that
reaches the read data (``u_host_bridge.host_rdata``), the register's own hold logic or a scan
input stays. Of 134 loads judged, those behind opened buffers included, 53 were the engine's and
72 the register file's. Nine were
shared: seven repair buffers, which were opened and their loads judged one by one, and two
inverters (``_11569_`` on AMP_SHIFT[0], ``_13709_`` on AMP_SHIFT[3]), each split by a spare
inverter that the copy drives and that takes the inverter's engine loads. No shared gate needed a
spare gate of another function.

The wire of ``u_regs.reg_amp_shift[1]`` reaches TopMetal1 in the base, and routing it again would
change that mask. Its engine loads sit behind one buffer (``rebuffer3401``), so that net keeps its
pins and its wire: the copy takes the buffer's loads, and the mux takes the register's value from
the buffer's output. Each copy flop's reset comes from the nearest net of the core reset tree
that has room under the fanout limit of 8 and whose wire stays below TopMetal1.

============================== ======= =========================================================
Spare cells used               Count   Role
============================== ======= =========================================================
``sg13g2_sdfrbpq_1``           24      the copies, on the core clock tree and in their scan chains
``sg13g2_mux2_1``              24      hold or load, selected by ``seq_epoch_start``
``sg13g2_buf_2``, ``buf_8``    1, 2    the select in three branches of eight muxes
``sg13g2_inv_1``, ``inv_4``    1, 1    the split inverters of AMP_SHIFT[0] and [3]
============================== ======= =========================================================

The ECO moved 40 register loads and 12 inverter loads, and tapped 9 reset nets (7 loads on
``net8905``, 5 on ``net10018``, the rest 1 to 3 each). Every spare came from the engine block's
clusters; no cell was added, removed, moved or resized, fill included
(``ECO cells added: 0, moved or resized: 0, instances: 319889 before, 319889 after``).

Routing
-------

``flow/eco_spares.tcl`` opens an incremental global route, rewires, destroys the wires of the
125 touched nets (96 of the base, 29 new), routes them globally on Metal2 to Metal5 and lets the
detailed router take the level's whole range, because with a lower top layer it routes anew every
net with wire above it (6,992 nets in a trial). The global route of the 103 nets that needed one
ended with an overflow of 12, which the router cleared by moving nets around the congestion, and
the detailed route closed in three passes::

    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The detailed route took seconds. 146 nets have other wiring than in the base (sign-off's
``nets_rerouted``): the 125 touched nets and 21 neighbours that the routers moved aside, among
them three clock nets (``clknet_4_2__f__00810_``, two leaf nets) and one reset tree net. The
clock tree's cells, places and sinks are unchanged, and the core clock's spread at the flops
moved from 0.236 to 0.233 ns at the slow corner. A second ``make eco`` on the same base wrote the
same DEF.

Masks
-----

``make eco-gds-layers`` compares the base's and the ECO's top GDS cell by cell and layer by layer
(XOR of each cell's shapes, and its instances)::

    Masks that differ: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    PASS no layer below Metal1 and no held layer differs

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as is every layer below Metal1. Metal1
differs only by the enclosures of the rerouted Via1 cuts. Metal4, Via4 and Metal5 cannot be held
by rerouting whole nets: 20 of the touched nets of the base reach Metal5, nine of them the
registers' own nets, which lose loads to the copies. ``make test-eco-gds-layers`` adds one Activ
rectangle to a copy of the ECO's GDS, and the check fails it
(``FAIL Activ 1/0 differs below Metal1``).

.. image:: r35_eco_wiring.png
   :width: 640
   :alt: wiring that the ECO added, by layer in colour, and that it removed, in grey, over the engine block

Timing
------

Sign-off's slack check on the base (``signoff/vpt_top.toml``) and on the ECO
(``signoff/vpt_top_eco.toml``), worst slack in ns:

=========================== ========== ========== ========== ==========
Check                       Base slow  ECO slow   Base fast  ECO fast
=========================== ========== ========== ========== ==========
setup, functional           +0.327     +0.327     +2.506     +2.509
hold, functional            +0.292     +0.292     +0.118     +0.119
setup, shift                +4.812     +4.646     +5.427     +5.427
hold, shift                 +0.292     +0.292     +0.118     +0.119
recovery, functional        +2.667     +2.495     +5.719     +5.630
removal, functional         +0.793     +0.793     +0.289     +0.289
=========================== ========== ========== ========== ==========

The recovery and shift setup paths run through the core reset tree, which now carries 24 more
reset pins; both keep more than 2 ns. The flow's own timing
of the paths at the copies, on extracted parasitics (from the flow log):

========================================== =============== ===============
Paths, worst slack (ns)                    slow setup      fast hold
========================================== =============== ===============
from the registers, base                   +1.407          +0.156
from the copies, before detailed route     +1.662          +0.246
from the copies, routed                    +1.496          +0.238
into the copies, before detailed route     +5.412          +0.212
into the copies, routed                    +5.158          +0.212
========================================== =============== ===============

Before detailed route, the touched nets are timed on their global routes and every other net on
the base's extraction. Nothing needed mending, so no spare buffer went into timing.

Sign-off
--------

``signoff run signoff/vpt_top_eco.toml --only logic,timing,layout``: 21 of 21 checks passed,
among them frozen (11 items, 0 changes, TopVia1 to TopMetal2 held), equiv and rtl (3,245 of 3,245
registers against the stand-in patch), electrical, clocks and ir::

    PASS  equiv        6 of 6 items passed, 48 s
    PASS  frozen       11 of 11 items passed, 64 s
    PASS  slack        48 of 48 items passed, 115 s
    SIGNOFF PARTIAL vpt_top_eco (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

Its figures: cells added, removed, moved and resized 0, nets rerouted 146.

A run of design, bench and gatesim passed: the locked bench's runs on the stand-in RTL and on both
netlists, the ECO's routed netlist among them, with an epoch of 106,410 cycles::

    PASS  bench        17 of 17 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 634 s

The release's patch (``eco/1.4.patch`` of the ECO's RTL branch at 682380c, with the patched
model, bench and interface text) then replaced the stand-in in the copy, on the same layout.
Synthesis of the patched top and ``--only logic,design,bench,gatesim`` passed: equiv and rtl proved
3,245 of 3,245 registers' next states and resets, and the patched bench, with its capture-cycle and
mid-update writes, passed on the RTL and on both netlists at an epoch of 106,406 cycles::

    PASS  equiv        6 of 6 items passed, 722 s
    PASS  rtl          6 of 6 items passed, 731 s
    PASS  bench        17 of 17 items passed, 754 s
    PASS  gatesim      24 of 24 items passed, 805 s

A run of drc, lvs, levels and goals failed where the partition's own passing sign-off run was
missing from this build: the deck flagged the kit's context SRAM pins off grid inside the
partitions (8,192 markers of ``metal1_pin_Offgrid``, r26), lvs found nothing that shows
``vpt_part`` clean, and levels found no run of its own. The other DRC items and 12 of 13 LVS
items passed. The goals on the epoch cycles and die area need the bench and size checks.

Project checks
--------------

``make eco-checks`` passed: the GDS comparison and its failing case, then in the patched copy the
checks of ``make own-checks`` that read routed levels. The scan shift simulation ran every chain
of the ECO's netlist (20 chains over 4,506 shifts at the top, 4 over 1,966 in the partition). Flat
timing of both levels on the ECO gave functional setup +0.327 ns at slow and hold +0.094 ns at
fast (inside the partitions, which the ECO does not touch), and shift passed at both corners.
The clock table read a core skew of 0.271 ns at slow and 0.141 ns at fast over 13,470 registers
and a largest insertion of 3.094 ns, and hold cells take 2.38% of the top's cell area. Each check's
own failing case failed as it must.

What is not done
----------------

- The release's patch is not in this branch's ``eco/``; it was applied from its own branch. The
  timing, layout and project checks above ran with the stand-in, whose netlist has the same 24
  copies, and coverage and mutants were not run.
- Sign-off of ``vpt_part_eco`` and the whole ``make eco-signoff`` were not run, so the top's
  drc, lvs and levels stay unjudged with the partition as a checked block.
- The neighbours that the routers move cannot be held; they changed no held mask here.
- The reset taps go to the nearest tree net with room under the fanout limit. The leaves near the
  engine block hold eight resets each, so 7 taps went to ``net8905``, an inner net of the tree, and 5
  to ``net10018``, which also feeds ``u_part1``'s reset pin. A variant of the plan that kept nets
  into a partition free and preferred leaves gave a recovery slack of +2.364 ns and setup of
  +0.320 ns at slow, no better, and was not taken. Reset capacity for the spares belongs in the
  base's spare design.
