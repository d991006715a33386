r25: release 1.2's layout at 8.00 ns
====================================

Release 1.3 is a 125 MHz grade of release 1.2, so the first question was how far 1.2's
routed layout falls short at a core period of 8.00 ns. We took r24's build (a clean
checkout of fca52ef), changed nothing in it but the constraints, which now take the period
from ``constraints/vpt_period.sdc`` (8.00 ns, with link and scan budgets of
(8.00 − 0.26) / 2 = 3.87 ns), and timed it three ways: sign-off's timing group for each
level under its own ``--out``, the flat timing script over both levels, and the same
script at 8.70 ns (``CORE_PERIOD=8.70``) as a check on the set-up.

================================== ===================== ===================== =====================
Timing of r24's layout             setup at slow (ns)    hold at fast (ns)     failing end points
================================== ===================== ===================== =====================
sign-off, ``vpt_part``, 8.00 ns    +0.648                +0.089                0
sign-off, ``vpt_top``, 8.00 ns     −0.587                +0.112                40 of 7,371, −7.383
flat, func, 8.00 ns                −0.589                +0.092                39, −7.341
flat, shift, 20 MHz                +3.187                +0.092                0
flat, func, 8.70 ns                +0.111                +0.092                0 (as r24)
================================== ===================== ===================== =====================

The partition closes inside with 0.65 ns to spare, and every failing end point is a top
path. ``make path-classes`` (``checks/failing_paths.tcl`` and ``checks/path_classes.py``)
classes the end points within 0.2 ns of failing, flat, by the units at their ends, with
the worst path's logic and repeater delay and its launch clock less its capture clock:

================================= ================================= ===== ======= ======= ====== ========= ==========
From                              To                                ends  failing worst   cells  logic ns  repeaters
================================= ================================= ===== ======= ======= ====== ========= ==========
``u_loop_engine``                 ``g_partition[n].u_ctx_link``     12    6       −0.589  14     3.47      3.46
``u_ring_reader``                 ``g_partition[n].u_launch``       15    12      −0.376  9      1.76      5.38
``g_partition[n].u_ctx_link``     the same link                     5     4       −0.284  5      2.86      4.27
``g_partition[n].u_ctx_link``     ``u_loop_bank1``                  22    8       −0.222  12     2.56      4.40
``g_partition[n].u_ctx_link``     ``u_loop_bank0``                  21    8       −0.212  12     2.56      4.40
``u_loop_bank0``                  ``u_loop_engine``                 5     1       −0.100  33     5.63      1.21
================================= ================================= ===== ======= ======= ====== ========= ==========

Every class launches late: its launch clock arrives 0.18 to 0.41 ns after its capture
clock, after the 5% derates. The three causes read from the paths are these.

Distance. The loop engine sits at the east end, about 1.9 mm from the links of
``u_part0`` and ``u_part2``, and the worst path spends 3.46 ns in five repeaters on that
wire. The results from the links reach the loop banks through the east end too, so they
cross the spine and come back. A link's busy flag reaches its own launch flops only
through the loop engine (the request's valid and data depend on the acknowledge), which
is the 4.27 ns of repeaters on a path that starts and ends in one link.

Sizing. The layout was repaired for 8.70 ns with 0.3 ns in hand, so paths with more
than about 0.4 ns of slack there kept weak drivers on long wires: on the link path an
``o21ai_1`` drives 0.108 pF in 1.665 ns and an ``inv_1`` drives 0.158 pF in 0.805 ns.
Repair aimed at 8.00 ns mends these without any other change.

Clock. The top's flops take the clock 0.24 ns after the partitions' flops (clock table
of r24: mean 3.108 against 2.866 ns), so every path from a top unit into a link or launch
register starts late. The loop engine, behind its gate and four feeds east of the H's
centre, is the latest of them.

Logic depth is not the cause: no failing path has more than 14 cells outside the
repeaters, and the 33-cell path from the loop bank has 5.6 ns of logic because its wires
are short.

Plan
----

1. Rebuild from RTL with the constraints at 8.00 ns, so that every repair aims at the
   new period, and measure what is left (r31).
2. Aim the top's clock tree at the partitions' mean flop arrival rather than later, to
   take out the clock lateness and bring flat skew back under the specification's 0.4 ns.
3. Move the loop engine, registers, host interface and pass sequencer from the east end
   into the middle of the spine, between the ring SRAMs and the loop SRAMs, so that the
   links of the west partitions reach them in half the distance and their clock taps
   stand one feed from the H's centre.
4. Pipeline the RTL only where a path stays long in cells after these, since no class is
   long in logic now.
