r31: closing the top at 8.00 ns
===============================

Run r25 found release 1.2's layout 0.589 ns short at 8.00 ns, on top paths only, and read
three causes from them: repair aimed at 8.70 ns, top flops clocked late, and the 1.9 mm
from the loop engine at the east end to the western links. Each change below was built to
the routed layout of both levels from the head's RTL and constraints at 8.00 ns
(partition about 80 s, top about 2 minutes, four threads), and judged on sign-off's
extraction with the flat timing script, the clock table and ``make path-classes``. Global
route served to check overflow but not timing: its estimates read the top's worst path
0.7 to 0.8 ns better than the extracted layout did in every step (reason below).

================================================ ============ ============ ========== ==========================================
Step                                             flat setup   flat hold    flat skew  worst class
================================================ ============ ============ ========== ==========================================
r25: release 1.2's layout at 8.00 ns             −0.589       +0.092       0.440      loop engine to ``u_part0``'s link
A: rebuilt from RTL at 8.00 ns                   +0.123       +0.105       0.488      loop engine to ``u_part2``'s link
B: top tree aims at the partitions' mean flop    +0.109       +0.117       0.367      loop engine to ``u_part2``'s link, +0.398
C: engine block in the middle, 20 um mouth       +0.130       +0.114       0.296      ring reader to launch; 20 edges overflow
D: mouth 40 um, ring SRAM gaps 70 um             +0.057       +0.118       0.329      link results to the loop banks
E: routed setup repair keeps 0.2 ns              +0.274       +0.118       0.329      scan input port of ``u_part3``
================================================ ============ ============ ========== ==========================================

Setup and skew are at slow, hold at fast, all in the functional mode. The partition is the
same in A to E: sign-off gives it +0.645 ns setup and +0.105 ns hold at 8.00 ns.

A: repair at the new period
---------------------------

With every repair aiming at 8.00 ns, the weak drivers on long wires that r25 found were
sized up, and the top closed with +0.123 ns, 16 end points within 0.7 ns of failing. This is
the largest single gain and needs no change but the period. Flat skew rose to 0.488 ns,
because the top's flops came out 0.233 ns after the partitions' flops (clock table: mean
3.125 against 2.892 ns).

B: the aim of the top's clock tree
----------------------------------

The top's tree balances each tap group to the partitions' flops, which it takes from the
partition's timing view as its clock pin's arrival plus the view's clock tree delay. That
delay is the view's ``max_clock_tree_path``, the latest flop, and the partition's own
abstract session measures its flops' mean 0.138 ns earlier at slow. The abstract session now
writes both figures beside the view, and the top aims at the mean. Flat skew fell to
0.367 ns and the top's mean to 0.089 ns of the partitions'. The links and launch registers,
which are balanced to the partitions, moved earlier with the rest, while the loop engine,
with one delay cell ahead of its gate, could not, so its path to the western links lost
0.014 ns.

C and D: the engine block in the middle of the spine
----------------------------------------------------

The loop engine, registers, host interface and pass sequencer (9,779 cells with their
register cones) moved from the spine's east end into a block between the third ring SRAM
and the loop SRAM of each row, and the loop SRAMs moved to 60 um from the east edge. The
west partitions' links now reach the loop engine over about 0.8 mm instead of 1.7 mm, and
the block's clock taps hang one feed east of the H's centre instead of four, so its gates
are balanced with delay cells to spare. The loop engine's path to the links went from
+0.109 to +0.615 ns (C) and flat skew to 0.296 ns.

With 20 um between the ring SRAMs and the block, global route overflowed 20 edges on Metal3
and Metal5 at the centre channel's mouth (tightest gcell at 2,203 to 2,232 um, 114% full),
where most of the block's nets enter. D gives the mouth 40 um, taken from the gaps between
ring SRAMs (80 to 70 um, still wider than release 1.2's 77 um), and global route ended with
no overflow (tightest gcell 105%). D's worst class became the links' results into the loop
banks, which now cross the block to the loop SRAMs: +0.057 ns.

E: repair on the extracted wires
--------------------------------

D's worst path had 11 cells, but 4.74 ns of them: a ``buf_1`` driving 0.181 pF in 0.96 ns,
an ``a22oi_1`` driving 0.070 pF in 1.21 ns. At global route the same nets were estimated at
0.108 and 0.040 pF, 40% to 85% below extraction (the estimates carry neither the slow
corner's 1.12 scale nor the crowding of the channel), so every repair before routing saw
0.7 ns more slack than there was. The routed stage repairs on extracted parasitics, and
now keeps 0.2 ns in hand instead of 0.03, so it resizes those drivers: the worst flat path
rose to +0.274 ns (a scan input port into ``u_part3``, in functional mode at its 3.87 ns
budget), the links' results to the loop banks to +0.305 ns, 45 end points within 0.7 ns.

================================== ================ ============================================
E at 8.00 ns                       figure           source
================================== ================ ============================================
top setup, func, slow              +0.239 ns        sign-off's timing group, own ``--out``
top hold, fast                     +0.118 ns        sign-off's timing group
partition setup / hold             +0.645 / +0.105  sign-off's timing group (partition of A)
flat func setup / hold             +0.274 / +0.118  flat timing script
flat func at 8.70 ns               +0.624 ns        ``make flat-timing-115mhz``
flat skew slow / fast              0.329 / 0.116    clock table
global route overflow, top         0                global route stage
power, partition / top's own       11.34 / 8.61 mW  sign-off's power check at 8.00 ns (A, D)
================================== ================ ============================================

With four partitions the block would draw about 8.61 + 4 x 11.34 = 53.97 mW at 125 MHz,
against the target of 59.4 mW; release 1.3's own figure is r32's.

Candidate run, and the last three steps
---------------------------------------

A whole ``make signoff`` of E from a clean clone of commit 67406c2 gave SIGNOFF PASS for
``vpt_part`` (29 checks, 11.34 mW), but the top failed one check: ``placement``, ``legal``,
957 cells in a region not their own. The engine block's fence overlapped the interface bands
of ``u_part1`` and ``u_part3``, which reach 150 um into the block's east side, and a cell of
either region placed in the overlap lies in the other region too. The flow's own placement
check does not look at regions. Every other top check that ran passed, the block drew
53.96 mW, and the run was stopped once the rest below had changed the layout.

F takes the partition's route margin of r28 (the rows stop short of the TopMetal1 straps at
the SRAM channel's ends), G adds the local tie cells of r27, and H gives the engine block's
fence two boxes, the spine's whole height west of the bands and the height between them east
of that. Sign-off's placement check then passes (20 s on its own).

================================================ ============ ============ ========== ==========================================
Step                                             flat setup   flat hold    flat skew  note
================================================ ============ ============ ========== ==========================================
F: partition of r28 under E's top                +0.312 (1)   +0.119 (1)   n/a        top global route 1 edge over (Metal2)
G: F with the tie cells of r27                   +0.341       +0.092       0.310      no overflow at either level; 8.70 ns +1.041
H: G with the fence round the bands              +0.471 (1)   +0.114 (1)   n/a        sign-off placement passes
================================================ ============ ============ ========== ==========================================

(1) the flow's own timing of the routed top on extracted parasitics, which agreed with the
flat script within 0.03 ns in A to G. Release 1.3 is H, and its figures are r32's.

The floorplan check's SRAM row rule now wants the engine block between the last ring
SRAM and the loop SRAM (at least 450 um) and the loop SRAM within 100 um of the east
edge; release 1.2's floorplan fails it (77.2 um and 500.2 um).

Not done
--------

No RTL changed: after E no path class is long in cells, so no pipeline stage or change of
the epoch schedule was needed, and the design review has no new row. The estimates before
routing were not corrected (a capacitance scale for each corner and for the channel's
crowding); the routed repair covers the shortfall on this layout, at the cost of repairs
that see less than the truth before routing.
