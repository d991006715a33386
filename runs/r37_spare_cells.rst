r37: spare cells in the base layers
===================================

Release 1.3 had no spare cells, so no fix of it could be made in metal alone. This run
adds a designed population at both levels and rebuilds both layouts with it, on release
1.3's RTL, outlines and targets. The rule is in the specification's floorplan section
(Spare cells); this record gives how it was reached and what it did to the layout.

Placement
---------

``flow/spares.tcl`` runs in the scan stage, after the first global placement and ahead of
stitching. It classes 50 um bins as control or other by their registers' names, sizes the
population from each class's cells, and places clusters farthest-first until every
control register is covered. Each cluster takes one run of free sites in a row near its
place, clear of macros, halos, blockages and earlier clusters, inside one fence or
outside all of them, and is fixed there (FIRM). The flops go on the root core clock and
scan enable, so stitching takes them into the chains (chains 0 to 3 grew from 649 or 650
flops to 654 or 655, chains 16 and 17 at the top from 1,468 to 1,501) and the tree
clocks them. Their reset pins and every other input go to the cluster's own tie cells,
which the tie-cell stage leaves alone, and the combinational spares are dont_touch, so
that repair and hold fixing pass them by.

::

    vpt_top   Spare regions: 9973 control cells, 3200 other cells
              Spare clusters: 32 control (share 19), 1 other
    vpt_part  Spare regions: 1599 control cells, 23569 other cells
              Spare clusters: 6 control (share 3), 4 other

Tries
-----

The first build placed clusters to cover control registers within 150 um at the top and
250 um in the partition at the first placement. Two things came out of it.

The partition's tree builder, which had balanced release 1.3's tree, now built it with
skew on purpose (CTS-0920, "planned within 51 ps") and put the flops near the clock pin
0.2 ns early: the partition's flops spread over 0.545 ns after the tree (0.244 in r32)
and flat core skew was 0.440 ns, over the specification's 0.4. The partition's tree is
now built with ``-max_skew 0``, which asks for none, and flat skew fell to 0.394 ns.

The routed top then had a control register 227 um from its nearest spare, against the
150 um that placement had aimed at, because timing-driven placement moves registers by
up to 80 um after the spares are fixed. The rule now aims at 150 um (top) and 175 um
(partition) at the first placement and holds the routed level to 250 um, which
``make spares`` checks. The denser partition population also took flat skew to 0.271 ns.

Results
-------

Both levels rebuilt from synthesis with the spares and the top's corrected estimates
(r33), at the content of commit 2c0b8b5, and read with the project's own checks and
sign-off's placement, logic and layout groups (no whole sign-off run; the release run
is r38).

============================================ ============= =================
Figure                                       r32           r37
============================================ ============= =================
spare cells, top / partition                 0 / 0         528 / 160
spare area, top / partition (um2)            0 / 0         9,041 / 2,740
partition utilization                        52.44%        52.74%
largest distance to a spare, top / part      n/a           229 / 184 um
flat setup at slow, func (ns)                +0.444        +0.815
flat hold at fast (ns)                       +0.097        +0.094
flat core skew, slow / fast (ns)             0.309 / 0.122 0.271 / 0.126
largest insertion at slow (ns)               3.011         3.089
hold cells, partition / top                  0.94% / 1.93% 0.86% / 2.10%
partition power (mW, sign-off)               11.28         11.81
============================================ ============= =================

The partition's power rises by 0.52 mW, of which the tree is most (clock 3.00 mW against
2.58): the balanced tree and the 20 spare flops on the free clock. The spares' leakage is
given in r38.

Sign-off's logic and layout groups passed at both levels on this build (equivalence and
RTL checks included, with the spare flops in the netlists), and so did the placed
partition's equivalence check in CI's form, with its swapped-gate netlist still refused.

Not checked here: sign-off's timing, decks and function groups, which r38 runs.
