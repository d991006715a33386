r14: release run, SIGNOFF PASS at both levels
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit 831b39e and
exited 0 after 77 minutes: both levels rebuilt from the RTL to GDS, SIGNOFF PASS for
``vpt_part`` and for ``vpt_top``, and every project check passed. This run's figures
are in runs/signoff.csv, and it is the release build of 1.0. Two whole runs of the
same kind came between r11 and this one; what they showed decided the last two changes.

Runs before this one
--------------------

Commit 5b2b741 (after r11, with the shift reset bound at the scan budget of 24.8 ns):
the partition passed, flat timing passed in both modes, and the top failed one item::

    FAIL  sdc          23 of 24 items passed
            fail limits/shift: set_max_delay: 24.8 (at most 8.7)

The locked limits allow no ``set_max_delay`` over 8.70 ns, and CI's early check of the
top failed on the same line. So the bound went back to 8.70 ns and the long reset path
was mended where it came from. The core reset synchronizer and its test-mode mux had
been placed in the east end with most of their loads, so that in scan ``core_rst_n``
ran about 3 mm east to the mux and back west to ``u_part2`` (9.42 ns at slow, r11).
Both now sit in the corner above the keep-out, by the reset pin, and the worst reset
path into a partition has +1.071 ns against the 8.70 ns bound.

Commit 8a45440 (r13's overflow change, with the 24.8 ns bound) was stopped during the
top's sign-off once the constraint failure above was known; its partition had passed.

Results
-------

========================================= ===================== =====================
figure                                    vpt_part              vpt_top
========================================= ===================== =====================
sign-off verdict                          PASS, 29 checks       PASS, 30 checks
setup slack, func / shift, slow           +1.261 / +22.090 ns   +0.258 / +0.243 ns
hold slack, fast                          +0.090 ns             +0.116 ns
clock latency / skew, slow (sign-off)     1.378 / 0.261 ns      3.065 / 0.176 ns
utilization of the core                   53.05%                90.9% with macros
static IR drop, worse rail                0.032%                0.129%
power on the workload                     14.27 mW              74.95 mW, block
router violations, DRC markers, LVS       0, 0, pass            0, 0, pass
netlist simulations                       24 of 24              24 of 24
line / branch coverage                    98.9% / 98.7%         99.1% / 98.7%
mutants caught                            93.3% (28 of 30)      93.3% (28 of 30)
cells placed                              29,270                23,039 (112,493 with
                                                                the partitions' logic)
global-route overflow                     3 tracks              0 edges
========================================= ===================== =====================

Project checks on the same build:

================================ ===================================== ==============
check                            result                                limit
================================ ===================================== ==============
flat func, slow / fast           setup +0.258 / +2.841 ns, hold        >= 0
                                 +0.303 / +0.097 ns
flat shift, slow / fast          setup +0.243 / +5.257 ns, hold        >= 0
                                 +0.303 / +0.097 ns
flat core skew, slow / fast      0.391 / 0.152 ns, 13,265 registers    0.6 ns
largest insertion, slow / fast   3.158 / 1.364 ns                      5.1 ns
hold cells, partition / top      0.93% / 2.03% of cell area            10%
partition utilization            52.9% from the netlist after layout   53 +/- 1%
                                 growth, 51.9% as placed
channels between partitions      29.88 um north and south              30 um
keep-out                         no cell or macro, routing blockages   empty
                                 on every signal layer
TopMetal2 spacing                0 pairs of 48 lines under 5 um        TM2.bR
scan shift                       4 chains of the partition, 20 of the  all shift
                                 top
four-state reset run             0 unknown control outputs over        none
                                 218,334 core_clk edges
================================ ===================================== ==============

Each bad-input test of these checks failed as it should in the same run. ``make
handoff`` then wrote the 22 hand-off files of both levels from this build (268 MB), and
``make check-handoff-sdc`` found all eight standalone constraint files equal to the
project's within 0.000004 ns of slack on every port; its bad-input copy failed. The release
bars (``signoff run --release``, on the same build once this run had recorded its
figures) passed at both levels: SIGNOFF PASS with 30 checks at the partition and 31 at
the top.

Not checked here: the DRC deck's extra rules and density rules (the configuration
leaves the extra rules out of the top's whole run), and chip-level IR drop with real
feed points (sign-off feeds every top strap; the integration notes estimate feeding the
TopMetal2 straps at the block's edges).

.. image:: r14_vpt_top_routed.png
   :width: 600
