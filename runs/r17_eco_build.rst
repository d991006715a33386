r17: release 1.1, the functional ECO of the top, and its sign-off
=================================================================

Release 1.1 changes the loop engine only (r15, r16). It was built as a functional ECO on
release 1.0's routed top: ``make eco`` on commit db4b55b, in a clone whose build folder
held release 1.0's build of run r14 (commit 831b39e, whose layout inputs are those of
this commit), so that the ECO started from the very database that 1.0 signed off.

The patch
---------

The patched top was synthesized with 3.5 ns of extra setup uncertainty on ``core_clk``
(``constraints/vpt_top_eco_synth.sdc``), so that the patch's logic is built fast enough
for its place among the released cells. ``flow/eco_patch.py`` then simulated both
netlists, the released layout's and the new one, over random values of their registers,
macro outputs and ports: 16,384 draws to find changed inputs and nets to reuse, and
131,072 more to confirm each. It found 219 register and macro inputs changed and 45 new
registers (the integral, its capture flag, its step and the amplitude operand), and
wrote a patch of 1,296 cells that stops at every net of the released layout with
the same values, except nets that read a new register. ``flow/eco_functional.tcl`` put it into the routed top, removed
637 cells that were left without loads, placed the patch with the east end's
fence placed again around it, joined the new registers to the clock leaves, resets and
scan enables of their peers and into the scan chains, and repaired and routed the
changed nets in three rounds on extracted parasitics. The released logic that drives the
partitions' link registers (2,135 cells) stayed in place with the rest of the die. The
released ECO rounds (``flow/eco.tcl``) followed and found nothing left to mend.

================================== ================= =================
Figure (flow, extracted)           Release 1.0 (r14) Release 1.1
================================== ================= =================
setup at slow                      +0.258 ns         +0.122 ns
hold at fast                       +0.116 ns         +0.116 ns
hold cells added by the ECO        n/a               0
router markers                     7 among supplies  7 among supplies
================================== ================= =================

The seven markers are the same as release 1.0's: supply straps against the keep-out's
routing obstruction on TopMetal1, which sign-off's DRC passes.

What the trials taught
----------------------

The first patches missed setup by 4 to 60 ns, and each trial showed one cause. An
unregistered amplitude path of 25 gates ran from the prompt to the partitions' links
(7.8 ns late), and the integral's 31-bit sum and clamp took one cycle: both became two
register steps. With the released cells held in place, the patch's cells took scattered
free sites and its rerouted wires detoured through the crowded east end (2 to 4 ns lost
after routing): the east end's fence is now placed again around the patch, clock buffers
held, with one pass of timing-driven annealing. Synthesis shared one adder between the
offset's difference and the integral's operand and fed the integral into the code
shifter, so the patch copied both, 3,000 cells: the integral now adds whole code rate
steps after the proportional term (specification unchanged in effect, r16's runs use it),
and the amplitude has a register of its own, which left the shifter, the offset path and
the prompt magnitude as released and cut the patch to 1,200 cells. The repair stopped
after a few sizings while 1.6 ns short, because it weighed area over the whole die: it
now weighs a tenth of the period at 60% of the area. New registers created with plain
bracket names did not match the parasitics files, which left 185 nets unannotated; they
now take the database's escaped names. Finally the released layout's equivalence proof
found registers whose new logic reused a net that agreed with the new one in 16,384
draws but not always: a bank address bit, where a second draw of 131,072 now confirms
every reuse, and the 20 bits of the code rate, whose clamp agreed with the released one
except where the integral's step crosses its bounds. No net that reads a new register is
taken from the released layout any more, since it cannot truly equal one of its nets.
That patch missed setup into partition 2's link register by 14 ps in sign-off, on a
released path from the engine's state to the link whose cells the east end's placement
had moved; the cells that drive the link registers are now held, and setup came out at
+0.122 ns.

Sign-off
--------

``signoff run`` on ``signoff/vpt_part_eco.toml`` and ``signoff/vpt_top_eco.toml`` (with
``--record``, whose rows stand in runs/signoff.csv) gave SIGNOFF PASS at both levels::

    SIGNOFF PASS vpt_part_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vpt_top_eco: 31 passed; not applicable: rebuilt, faults, record
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        48 of 48 items passed

========================================= ===================== =====================
figure                                    vpt_part (1.0 layout) vpt_top, 1.1
========================================= ===================== =====================
setup slack, func / shift, slow           +1.261 / +22.090 ns   +0.123 / +0.806 ns
hold slack, fast                          +0.090 ns             +0.116 ns
clock latency / skew, slow (sign-off)     1.378 / 0.261 ns      3.069 / 0.275 ns
utilization of the core                   53.05%                91.27% with macros
static IR drop, worse rail                0.032%                0.129%
power on the workload                     14.07 mW              74.31 mW, block
router violations, DRC markers, LVS       0, 0, pass            0, 0, pass
netlist simulations                       24 of 24              24 of 24
line / branch coverage                    98.9% / 98.7%         99.1% / 98.7%
mutants caught                            93.3% (28 of 30)      90.0% (27 of 30)
cells placed                              29,270                24,960 (114,089 with
                                                                the partitions' logic)
========================================= ===================== =====================

The frozen check compared the top with release 1.0's routed top: ports, pins, their
order and the outline are unchanged. Its figures give the ECO's size: 2,558 cells added
(the patch, its repair buffers and fill), 637 removed, 426 resized, 10,223 moved and
15,905 nets routed again. The partition is release 1.0's layout file itself, so its
configuration has no ``[frozen]`` table (sign-off refuses one whose start is the final
layout) and its whole run repeats r14's figures.

``make eco-checks`` ran the project's own checks on the same build, in the patched copy:

================================ ===================================== ==============
check                            result                                limit
================================ ===================================== ==============
flat func, slow / fast           setup +0.122 / +2.779 ns, hold        >= 0
                                 +0.305 / +0.097 ns
flat shift, slow / fast          setup +0.806 / +5.309 ns, hold        >= 0
                                 +0.305 / +0.097 ns
core skew, flops of both levels  0.495 ns slow, 0.191 ns fast          0.6 ns
largest insertion delay          3.261 ns slow, 1.403 ns fast          5.1 ns
hold cells                       0.93% partition, 1.91% top            10%
scan shift                       20 chains of the top, 4 of the        every chain
                                 partition, no mismatch
four-state reset run             0 unknown control outputs             0
netlist runs from two-state      4 of 4 pass                           all
starts
floorplan and pins               outline, pins, channels (29.88 um),   as specified
                                 keep-out, TopMetal2 spacing pass
================================ ===================================== ==============

The floorplan check's three scan items trace chains as stitched after placement and stop
at the hold buffers of a routed layout; release 1.0's routed top fails them alike, so the
ECO target leaves them to the shift simulation. Every self-test of these checks (bad
inputs that must fail) ran and failed as it must. The worst flat paths are in
``runs/r17_flat_timing.rst``. The core skew grew from 0.391 to 0.495 ns: the east end's
registers were placed again while their clock leaves were held.

Not run or not covered
----------------------

The ECO was built and signed off at commit db4b55b. Later commits regenerated
``eco/1.1.patch`` on the released bench, whose limits run gained an epoch of primaries
(r18); the RTL of the patch is unchanged and ``make eco-bench`` passed the patched bench
on it, and run r19 repeated
the whole chain from a clean checkout of b9c51a3 with the same figures. The ECO started
from release 1.0's build of r14 rather than from a rebuild at this commit; the layout
inputs are the same files at db4b55b, and later commits changed only comments in the
flow's scripts and the constraints. The DRC deck's extra rules, which the whole
run leaves out, ran on their own on this build's top GDS, with 1.1's configuration and
``extra_rules = true`` (the configuration that ``make eco-drc-extra`` writes), drc alone:
862 KLayout rules, 0 markers, 2,165 s, the partitions and SRAMs black boxes as in the whole
run. Release 1.0's top GDS of r14 passed the same 862 rules, with
0 markers in 2,275 s, under its own configuration with the extra rules switched on. Density
rules were not run.
