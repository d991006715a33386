r03: partition routed to GDS and its first sign-off
===================================================

``vpt_part`` went from r02's placement through the clock tree, global and detailed
routing, fill and the GDS merge (``make route-vpt_part handoff-vpt_part``, about 30 s
from the netlist on four threads), then through a whole sign-off run
(``signoff run signoff/vpt_part.toml``, 21 minutes, most of it DRC).

Clock tree. The tree builder reached the flops in about 1.1 ns, too shallow to take the
SRAM clock pins 0.8 ns early from inside it, and the SRAMs' Metal4 supply pins cover both
macros, so a feed into the channel between them runs about 1.7 mm round one SRAM. The
clock stage therefore takes the SRAM clock pins off before the tree, adds buffers ahead
of the root until the lead is reached (three went in) and feeds both SRAM pins from a
buffer in the channel, judged on global routes rather than placement estimates, which
had the feed 0.3 ns short.

============================= =========================== =============================
Figure                        after the tree (global      sign-off (extracted)
                              routes)
============================= =========================== =============================
setup WNS slow / fast         +1.018 / +3.210 ns          +0.911 / +3.294 ns
hold WNS slow / fast          +0.310 / +0.100 ns          +0.348 / +0.120 ns
hold WNS in shift             n/a                         +0.120 ns
flop clock arrival, slow      1.330 to 1.550 ns           latency 1.412 ns, skew 0.239 ns
SRAM clock lead, slow / fast  0.78 / 0.27 ns              0.86 / 0.34 ns (flow's own
                                                          extraction)
hold cells                    432 cells                   439 cells, 4,972 um2, 1.2% of
                                                          standard-cell area
global-route overflow         n/a                         6 tracks on 3 edges
router DRC                    n/a                         0
utilization                   55.5%                       55.07%
============================= =========================== =============================

Sign-off passed placement, macros, grid, routing, antenna, parasitics, corners, slack
(42 items), clocks, electrical, sdc, constrained, exceptions, crossings, equiv, rtl, LVS
and DRC (no marker; density not checked). It failed where the run could not build the
bench, because the configuration lacked the ring and loop SRAMs that the top's bench
instantiates (bench, coverage, mutants, gatesim, power, ir), on ``test_mode`` being an
unread input of the partition (structure), and on the missing row of runs/signoff.csv
(record). The first two are fixed in the configuration; the partition keeps the pin so
that its test pins follow the plan, listed with its reason.

Two earlier sign-off runs of this stage failed on a tap buffer that shared its name
with its net, which stopped the netlist reader, and on four slow-corner slews of 2.575 ns
against 2.507 ns on long nets that run round an SRAM into the channel. The tap was
renamed, and repair now keeps 40% of each slew limit in hand.

Decision. The core was sized for 53% from the synthesized cells at their scan-flop
area, and the tree, repair, scan-enable and hold cells then added 6.5% to the cell
area, ending at 55.07%. The floorplan now sizes the core for the cells as they stand
after layout (a factor of 1.065 on the synthesized cell area), which brings the final
utilization back to the specification's 53% at the cost of a 3.9% larger core.

Not checked here: density (the deck's density rules were not run), the partition's
power and IR drop (no bench build in this run).

.. image:: vpt_part_routed.png
   :width: 600
