r17: release 1.1, the functional ECO of the top, and its sign-off
=================================================================

Release 1.1 changes the loop engine only (r15, r16). We built it as a functional ECO on
release 1.0's routed top: ``make eco`` on commit COMMIT_ECO, in a clone whose build folder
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
wrote a patch of PATCH_CELLS cells that stops at every net of the released layout with
the same values. ``flow/eco_functional.tcl`` put it into the routed top, removed
REMOVED_CELLS cells that were left without loads, placed the patch with the east end's
fence placed again around it, joined the new registers to the clock leaves, resets and
scan enables of their peers and into the scan chains, and repaired and routed the
changed nets in three rounds on extracted parasitics. The released ECO rounds
(``flow/eco.tcl``) followed.

================================== ================= =================
Figure (flow, extracted)           Release 1.0 (r14) Release 1.1
================================== ================= =================
setup at slow                      +0.258 ns         +0.164 ns
hold at fast                       +0.116 ns         +0.116 ns
core skew, flops of both levels    0.391 ns          SKEW_SLOW ns
largest insertion delay, slow      3.158 ns          INSERTION_SLOW ns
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

Sign-off
--------

SIGNOFF_SECTION

Not run or not covered
----------------------

NOT_COVERED_SECTION
