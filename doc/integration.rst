Valerian-VPT integration notes
==============================

Valerian-VPT is the vestigial-peak tracking correlator of the GNSS timing receiver,
built in IHP SG13G2. It takes 2-bit complex baseband from the front end, tracks 160
slots once per 1 ms epoch, and flags a secondary peak whose Doppler rate leaves that
of its primary. Software reaches it through a 32-bit AHB-Lite slave. The block is a
hardened top, ``vpt_top``, with four copies of one hardened partition, ``vpt_part``,
and 16 SRAMs. The outlines were frozen with the RTL (Valerian-VPT specification,
section RTL freeze): the top is 3,589.11 x 2,392.74 um and the partition 1,519.56 x
759.78 um.

This is release 1.3, the 125 MHz grade of release 1.2. Its core clock is signed off at
8.00 ns at the slow corner, and the same layout serves the 115 MHz grade (8.70 ns),
which is timed flat at that period (Valerian-VPT specification, section Speed grades).
The RTL, the ports and pins, the partition's pins and the cycle behaviour are those of
release 1.2. The layout changed in four ways. The engine block (the loop engine, the
registers, the host interface and the pass sequencer) moved from the east end to the
middle of the spine, between the ring SRAMs and the loop SRAMs, which now stand 60 um
from the east edge. The top's clock tree aims at the partitions' mean flop arrival.
Tie cells stand beside their loads instead of driving buffer trees. The partition's
rows stop short of the supply straps at the ends of its SRAM channel. It is a full build
of both levels from their RTL, not an ECO. Every figure in these notes comes from run
r32, a clean ``make signoff`` of commit 35bd4f6, followed by ``make handoff`` on the same
build, and the pin tables were written from that build's final DEF. Run r32 gave SIGNOFF
PASS for ``vpt_part`` (29 checks) and for ``vpt_top`` (30 checks), and the project's own
checks passed on the same build. Figures of release 1.2 are those of its sign-off build,
run r24 (commit fca52ef), at 8.70 ns.

Outline and keep-out
--------------------

The top is a 3:2 rectangle with its origin at the south-west corner. The front end's
synthesizer sits in a square keep-out at that corner, 478.55 um on a side, which is a
fifth of the height. The block places no cells there and routes nothing across it on
Metal1 to TopMetal1. Only its TopMetal2 supply straps pass over it.

The four partitions stand in two rows with the spine between them. The north copies
(``u_part0`` and ``u_part1``) face south in R0 and the south copies (``u_part2`` and
``u_part3``) are mirrored (MX) to face north, so every partition's pins face the
spine. The columns start 20 um east of the keep-out, at 498.72 um, and stand 29.88 um
apart. The two SRAM rows lie in the spine, each with three ring SRAMs from the west
and a loop SRAM 60 um from the east edge, and the engine block stands between them in
the middle of the spine. The pin table in the next section gives the
placement of every partition and SRAM as the DEF writes it (N for R0, FS for MX).

Ports and pins
--------------

Each port's clock and function are given in the Valerian-VPT interface
specification, section Top-level ports. None of them depends on the sizing parameter.

================== ============================================================ ============== =====================================
Group              Ports                                                        Clock          Edge, from the south-west corner
================== ============================================================ ============== =====================================
core clock, reset  ``core_clk``, ``core_rst_n``                                                west, 498.54 to 501.06 um, just
                                                                                               north of the keep-out
samples            ``sample_clk``, ``sample_rst_n``, ``sample_i[1:0]``,         ``sample_clk`` west, 503.58 to 516.18 um
                   ``sample_q[1:0]``
test               ``scan_en``, ``test_mode``, ``scan_in[19:0]``,               each chain's   west, 1,144.50 to 1,247.82 um,
                   ``scan_out[19:0]``                                                          level with the spine
AHB-Lite           ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``,            ``hclk``       east, 1,078.98 to 1,308.30 um
                   ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
                   ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``,
                   ``hreadyout``, ``hresp``
interrupts         ``irq_epoch``, ``irq_spoof``                                 ``core_clk``   east, 1,310.82 and 1,313.34 um
================== ============================================================ ============== =====================================

Every signal pin is a Metal5 shape of 0.72 x 0.20 um on the die edge, and the pins of
a group stand 2.52 um apart. The table below gives each port's place. It is written
by ``flow/pin_table.tcl`` from the final DEF (``make pin-tables``, here on the build of
run r32), together with the keep-out, the placement blockages of the channels between
the partitions, and the macro and partition placements. The outline and the pins are
frozen. In the table of r32 the pins, the keep-out, the blockages and the partitions'
placements are those of release 1.2 (run r24), and only the SRAMs' origins moved with
the engine block. Positions run along the edge from the south-west corner, so they are
y on the west and east edges.

.. include:: vpt_top_pins.rst

The sample inputs have an input delay of 44 ns on ``sample_clk``. The AHB-Lite
inputs and outputs have 8.0 ns on ``hclk``, and the interrupts, which come straight
from flops, have an output delay of 4.3 ns on ``core_clk``. These three do not depend
on the core period. In functional mode the scan ports are timed on ``core_clk`` with the
partition's link budget, which follows the period. Each of these counts from the mean
clock arrival at the block's registers, not from the clock port (see Clocks).

============================== ================ ================ ================
Port budget                    Clock            125 MHz, 8.00 ns 115 MHz, 8.70 ns
============================== ================ ================ ================
sample inputs, input delay     ``sample_clk``   44 ns            44 ns
AHB-Lite, input and output     ``hclk``         8.0 ns           8.0 ns
interrupts, output delay       ``core_clk``     4.3 ns           4.3 ns
scan data in ``func``          ``core_clk``     3.87 ns          4.22 ns
scan data in ``shift``         each chain's     24.8 ns          24.8 ns
============================== ================ ================ ================

The interrupts leave 3.44 ns inside the block at 8.00 ns and 4.14 ns at 8.70 ns, after
the 0.26 ns of setup uncertainty. The driver and load that the block is timed with on
every port are those of its sign-off limits. The constraints and sign-off
configurations of commit 35bd4f6 set the same port delays, drivers and loads as those of
release 1.2, except the scan ports in functional mode, which had 4.2 ns in release 1.2.

Power
-----

Sign-off computes each level's power at the typical corner on the testbench's workload
(3.301 ms with the core clock at 8.00 ns, which uploads all 160 slots, processes two
epochs and reads every word back), from the activity of a simulation without cell
delays, so glitch power is left out. The top's run counts each partition at the
partition run's power. In run r32 the block draws 54.09 mW at 125 MHz with its four
partitions, against 51.60 mW for release 1.2 at 115 MHz in run r24, which is 4.8% more
for 8.7% more clock. A partition draws 11.28 mW against 10.82 mW (4.3% more), and the
top's own cells and SRAMs 8.95 mW against 8.31 mW (7.8% more). Power rises less than the
clock because the buffer trees on the tie nets and some hold cells are gone. The split
by kind is sign-off's own:

======================== ================= ====================== ==========
Kind                     ``vpt_part`` (mW) ``vpt_top``, own (mW)  Block (mW)
======================== ================= ====================== ==========
clock network            2.581             4.045                  14.369
flops                    6.375             4.197                  29.697
combinational logic      2.324             0.377                  9.675
SRAMs                    0.004             0.334                  0.351
total, release 1.3 (r32) 11.284            8.954                  54.091
total, release 1.2 (r24) 10.823            8.305                  51.597
======================== ================= ====================== ==========

The block's column adds four partitions to the top's own figures, and the top's own
SRAM figure is its macro power less the four partitions. By kind of power, a partition
draws 8.044 mW internal, 3.235 mW switching and 0.006 mW leakage, and the top's own
cells and SRAMs 6.595, 2.351 and 0.008 mW. The power of this layout at 115 MHz was not
measured.

The block's supply pins are its TopMetal2 straps. They run east to west across the
whole outline, the keep-out included, and reach both the west and the east edge, where
the chip's grid must join them at this pitch:

====== ========== ====== ========== ========================= ==============================
Net    Layer      Straps Width (um) Pitch (um)                Centres (um from the south edge)
====== ========== ====== ========== ========================= ==============================
VDD    TopMetal2  24     10.00      100.00                    83.78 to 2,383.78
VSS    TopMetal2  24     10.00      100.00                    33.78 to 2,333.78
====== ========== ====== ========== ========================= ==============================

A VDD and a VSS strap are 50 um apart from centre to centre, which leaves 40 um of
space between them. TopMetal2 shapes that the chip places beside the block's must keep
5 um from them wherever one of them is wider than 5 um and they run side by side for
more than 50 um (the kit's TM2.bR rule).

The static drop inside the block is limited to 3% per rail, and is shared out as 1.5%
for the top and 1.5% for the partitions, because the drops of the two levels add.
Sign-off feeds each level as it is joined in the chip. The top is fed only at both ends
of each of its 24 TopMetal2 straps of each net, over the last 10 um of the strap at the
west and at the east edge, so the drop along the straps counts in the top's figure. The
partition is fed over its 20 TopMetal1 straps of each net, which the top's TopMetal2
straps cross and join every 100 um.

==================================== ================= ================= ===========
Static drop, release 1.3's layout    VDD               VSS               Run
==================================== ================= ================= ===========
top, fed at the straps' ends         0.132% (1.58 mV)  0.126% (1.51 mV)  r34
top, every strap an ideal supply     0.091% (1.09 mV)  0.086% (1.03 mV)  r32
partition, fed over its straps       0.038% (0.45 mV)  0.042% (0.50 mV)  r32
==================================== ================= ================= ===========

The block therefore drops at most 0.17% on either rail (2.0 mV), against 3%. The top's
worst drop lies in the spine's centre channel, by the ring SRAMs and the ring reader,
where it was with the ideal feed as well. The feed at the edges adds about 0.5 mV there
and up to 0.9 mV at the two western partitions, which stand farthest from an edge. The
chip's own drop up to the block's edge comes on top.

Clocks
------

``core_clk`` runs at 125 MHz (8.00 ns) or, in the 115 MHz grade, at 8.70 ns.
``sample_clk`` runs at 10.23 MHz and ``hclk`` at 60 MHz at either grade. The three are
asynchronous to each other, and the block makes no divided or generated clock. In scan
shift every clock runs at 20 MHz from its own port.

The port budgets of each level count from the mean clock arrival at that level's
registers. The chip must therefore balance its own flops that face the block to the
block's mean latency of that clock: for ``core_clk`` the flops that capture
``irq_epoch`` and ``irq_spoof``, for ``sample_clk`` the front end's launch flops, and
for ``hclk`` the AHB-Lite master's. The partition's budgets count from the mean over
its own registers, from its ``clk`` pin. A latency does not depend on the core period,
so the figures below hold at both grades. The top's means come from the flat clock table
of run r32 on sign-off's extraction. Sign-off's own figures for the top and the layout
flow's arrival report on the final layout give the same within 0.001 ns for
``sample_clk`` and ``hclk``, and 2.910 and 1.255 ns for ``core_clk``, 0.006 and 0.002 ns
later than the flat table. The headers of the top's hand-off constraints give sign-off's
figures. The partition's mean is sign-off's figure for the partition alone, which is
also the figure that the headers of its hand-off constraints give.

================================ ============== ======================= ======================== =====
Level and registers              Clock          Mean latency, slow (ns) Mean latency, fast (ns)  Run
================================ ============== ======================= ======================== =====
``vpt_top``, 2,936 own flops     ``core_clk``   2.904                   1.253                    r32
``vpt_top``, 179 flops           ``sample_clk`` 0.755                   0.315                    r32
``vpt_top``, 106 flops           ``hclk``       0.771                   0.305                    r32
``vpt_part``, 2,597 flops        ``clk``        1.570                   0.623                    r32
================================ ============== ======================= ======================== =====

The top's clock tree aims each tap group at the partitions' mean flop arrival, which
the partition's abstract gives beside its timing view. Taken flat, from the top's
``core_clk`` port, the partitions' flops arrive 0.051 ns earlier than the top's own at
slow (mean 2.853 against 2.904 ns) and 0.007 ns earlier at fast (1.246 against
1.253 ns), where release 1.2 had them 0.242 ns earlier at slow (run r24). The core skew
over the flops of both levels is 0.309 ns at slow and 0.122 ns at fast, within the
0.6 ns limit and the specification's target of 0.4 ns at slow (0.440 and 0.170 ns in
run r24). The latest clock arrives at 3.011 ns at slow, at the loop bank wrapper's
``u_loop_bank1.quarter_mask_q[1]``, and at 1.320 ns at fast, at the ring wrapper's
``g_ring[0].u_ring.read_data[31]``. The top's port budgets count from the top's own
mean, so that is the figure the chip balances to.

Of the 106 ``hclk`` registers, 94 sit behind the AHB-Lite slave's three gates, and the
gates hang on the ``hclk`` port net, as in release 1.2. The slave now sits in the engine
block, in the middle of the spine, about 800 um from its pins on the east edge, so the
port net reaches the gates at 0.142 ns at slow instead of 0.052 ns. The registers spread
0.297 ns at slow in the layout flow's report (0.581 to 0.878 ns), and sign-off's port
skew on ``hclk`` is 0.190 ns (at ``u_ahb_slave.bus_addr[7]``, 0.581 ns against the mean
of 0.771 ns), within its 0.5 ns limit, where release 1.2 had 0.043 ns (run r24). The
mean latency is 0.771 ns at slow, against 0.608 ns in release 1.2, and the AHB-Lite
budgets count from it.

The table below gives the flat-extracted insertion delay at every partition clock port
and every SRAM clock pin, at both corners, with the mean latency of each clock's
registers at each level and the core skew over both levels. It is written by
``checks/clock_table.tcl`` (``make clock-table``, which ``make signoff`` runs among
the project's own checks) from sign-off's extraction of both levels of run r32, timed
as one design. Each ring SRAM has two clock pins, so the 16 SRAMs have 22. A
partition's clock pin is a hierarchical pin, so it is read at the first cell input
behind it. Every clock gate of both levels is listed at its clock pin, 145 in all.

.. include:: clock_table.rst

Clock gates
-----------

Since release 1.2 the block gates the clock of every register group that holds its value
in most cycles (Valerian-VPT specification, section Clock gating). Each gate is a
latch-based ``sg13g2_slgcp_1`` behind the ``vpt_clock_gate`` wrapper. A partition has 26
of them, and the top 41: 38 on ``core_clk`` and 3 on ``hclk`` in the AHB-Lite slave. No
gate is on ``sample_clk``. A gate's clock pin is reached earlier than its flops, by the
gate's own delay and the tree that it drives. The clock table above lists each one; by
level they span:

============================ ============== ===== ====================== ======================
Level                        Clock          Gates Insertion, slow (ns)   Insertion, fast (ns)
============================ ============== ===== ====================== ======================
``vpt_top``, own             ``core_clk``   38    1.749 to 2.442         0.772 to 1.073
``vpt_top``, AHB-Lite slave  ``hclk``       3     0.142 to 0.143         0.056 to 0.057
``vpt_part``, all four       ``core_clk``   104   1.854 to 2.581         0.832 to 1.129
============================ ============== ===== ====================== ======================

These are run r32's figures. The earliest core gate at the top is the loop engine's
(``u_loop_engine.u_clock_gate``), and the latest is the host bridge's take gate
(``u_host_bridge.u_take_gate``) at slow and the first ring SRAM wrapper's output gate
(``g_ring[0].u_ring.u_output_gate``) at fast. Each partition copy spans the same range
within 11 ps, from its lane 0 gate (``g_lane[0].u_clock_gate``) to lane 1's primary
slot gate (``g_lane[1].u_lane.u_primary_slot_gate``).

Integration sees nothing of them at the ports. The ports, the pins, the port budgets and
the partition's pins are those of release 1.2, apart from the link and scan budgets that
follow the core period, and every port and register keeps the cycle behaviour of 1.2
(Valerian-VPT interface specification, section Clocks and resets). The gates' enables
are timed inside each level by the library's clock-gating check, which sign-off runs in
both modes at both corners.

Every gate's test pin is ``scan_en``, reached from the port through buffers only, so
every gate is open while ``scan_en`` is 1 and each chain shifts through gated flops as
through free ones. The project's scan check holds every gate's test pin to this. In run
r32 it found none of the partition's 5,220 or the top's 6,495 scan enable, reset and
gate control pins reached from a scan flop or left unheld in shift, and all 20 chains
shifted their patterns over 4,404 shifts with no mismatch. In functional operation
``scan_en`` must be held at 0, as before, or no gate will stop its clock.

Flat timing
-----------

``make flat-timing`` times both levels as one design on sign-off's extraction, with
the partitions' own netlists and parasitics, at the slow and fast corners, with 260 ps
of setup and 50 ps of hold uncertainty and 5% derating. The core clock is at 8.00 ns,
and ``make flat-timing-115mhz`` times the functional mode again at 8.70 ns
(``CORE_PERIOD=8.70``). That run is the timing of the 115 MHz grade, since sign-off
itself runs at 8.00 ns only. In run r32 they give:

========== ====== ================= ================ ========
Mode       Corner Worst setup (ns)  Worst hold (ns)  Verdict
========== ====== ================= ================ ========
func       slow   +0.444            +0.312           pass
func       fast   +2.498            +0.097           pass
shift      slow   +2.418            +0.312           pass
shift      fast   +5.410            +0.097           pass
func, 8.70 slow   +0.990            +0.312           pass
func, 8.70 fast   +2.848            +0.097           pass
========== ====== ================= ================ ========

In functional mode at 8.00 ns the worst setup path runs from the ring reader's bank
select (``u_ring_reader.stage_bank[7]``) to ``u_part1``'s launch register (+0.444 ns),
and the same path to ``u_part3`` has +0.459 ns. Release 1.2's worst path, from the loop
engine at the east end to the context write data of the link beside ``u_part0``, had
+0.111 ns at 8.70 ns (run r24). With the engine block in the middle of the spine, the
loop engine's worst path to a link has +0.562 ns at 8.00 ns. At 8.70 ns the worst setup
path is the scan input ``scan_in[7]`` into ``u_part1`` at its 4.22 ns budget (+0.990
ns), followed by the ring reader's paths (+1.144 ns). The worst hold paths end at scan
data inputs, at slow in the software registers' slot enables (+0.312 ns) and at fast in
the partitions' lanes (+0.097 ns). In scan shift ``test_mode`` bypasses the
synchronizers, so ``core_rst_n`` and ``sample_rst_n`` run straight through the reset
trees of both levels. The shift constraints bound the resets like asynchronous inputs at
one core period, 8.00 ns, because the tester holds them still while it shifts. They meet
it with +2.418 ns or more (+3.887 ns at 8.70 ns in release 1.2, run r24). The worst path
is ``sample_rst_n`` into the sample front end's reset pins, and ``core_rst_n`` reaches the
partitions with +3.611 ns or more. The top's sign-off times the partitions by their
Liberty views and so leaves out the paths inside them, which only this flat check sees.

``make flat-timing`` writes the whole reports to build/checks/flat_timing_func.rpt and
flat_timing_shift.rpt, ``make flat-timing-115mhz`` to flat_timing_func_115mhz.rpt, and
their logs list the five worst paths of each check and corner and the worst path across
each partition's boundary.

What the chip must do
---------------------

- Run ``core_clk`` at either grade, 125 MHz (8.00 ns) or 115 MHz (8.70 ns). The other
  two clocks are the same at both grades.
- Balance its flops that face the block to the block's mean latency of their clock
  (see Clocks), which is the same at both grades, and give each port the budget that
  the hand-off constraints give it. At either grade that is 44 ns for the samples,
  8.0 ns for the AHB-Lite ports and 4.3 ns for the interrupts. The scan data ports take
  3.87 ns at 8.00 ns and 4.22 ns at 8.70 ns in functional operation, and 24.8 ns in
  shift. The hand-off constraints of run r32 are written at 8.00 ns.
- Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. ``scan_en`` also
  holds every clock gate open, and ``test_mode`` bypasses the reset synchronizers.
- Apply the resets as the Valerian-VPT interface specification, section Clocks and
  resets, describes. That section sets no order among the three: each may be applied
  alone or together with the others, and each must be held low for at least 400 ns
  with all three clocks running. ``core_rst_n`` and ``sample_rst_n`` may assert and
  release at any time, because the block synchronizes their release. ``hresetn`` must
  be released synchronously to ``hclk``, as AHB requires. After ``core_rst_n`` rises,
  AHB-Lite transfers end with ERROR until the core-ready flag has reached ``hclk``, at
  most two ``core_clk`` and three ``hclk`` cycles later, so software waits for that
  before programming the block. A core reset clears every core register, so software
  programs the slot enables, gains and thresholds again. SRAM contents are kept.
- Keep its own routing out of the keep-out, and its TopMetal2 5 um from the block's
  straps as the Power section gives.

Scan
----

The block has 20 full-scan chains, on ``scan_in`` and ``scan_out``. Chains 0 to 15
belong to the partitions and 16 to 19 to the top, and each chain stays in one clock
domain, so no lock-up latches are needed. ``scan_en`` and ``test_mode`` are both 1
in shift. The chain order is given in the Valerian-VPT interface specification,
section Top-level ports. In run r32, as in release 1.2, a partition's four chains hold
649, 649, 649 and 650 flops, and the top's own chains 1,468 and 1,468 on ``core_clk``,
179 on ``sample_clk`` and 106 on ``hclk``.

Partition abstract
------------------

``vpt_part`` is hardened once and placed four times, as R0 in the north row and
mirrored (MX) in the south row. Its abstract has three parts:

- A LEF view with the 2:1 outline of 1,519.56 x 759.78 um and every one of its 149
  pins on the south edge, on Metal4 at a pitch of 2.88 um, from 566.88 to 993.12 um
  east of its origin. It has routing obstructions on Metal1 to TopMetal1, and its supply
  pins are 20 TopMetal1 straps of each net, 4 um wide, running north to south at a
  pitch of 75.6 um, which the top's TopMetal2 straps cross and join.
- A Liberty view for each of the slow, typical and fast corners. Each is written in a
  session of its own with only that corner loaded, on that corner's extracted
  parasitics, from constraints that set no driving cell on any port. With both
  corners loaded the fast view takes the slow clock-to-output, and a driving cell on
  the clock port is counted into every arc. Either would hide hold misses at the top.
- The port budgets, in the partition's constraints, grouped by interface. Every data
  port gets half of the period after setup uncertainty, 3.87 ns at 8.00 ns and 4.22 ns
  at 8.70 ns (24.8 ns in scan shift), counted from the mean clock arrival at the
  partition's registers (1.570 ns at slow and 0.623 ns at fast in run r32, see Clocks).
  For hold, an input may change 0.1 ns before that mean and an output must hold until
  0.2 ns after it, at both grades.

The pins fall into the groups below, and the pin table after it gives each port's
place (``flow/pin_table.tcl`` from the partition's final DEF of run r32, identical to
that of release 1.2). Each port's width is given in the Valerian-VPT interface
specification, section Partition ports. Only the samples group depends on the sizing
parameter, with 5 S pins, and the counts are at S = 2.

==================== ========= ======================================================= ==== ====================== ======================
Group                Direction Ports                                                   Pins Budget at 8.00 ns (ns) Budget at 8.70 ns (ns)
==================== ========= ======================================================= ==== ====================== ======================
clock and reset      in        ``clk``, ``rst_n``                                      2    ``rst_n`` 3.87         ``rst_n`` 4.22
samples              in        ``smp_valid``, ``smp_i``, ``smp_q``                     10   3.87                   4.22
pass control         in        ``pass_start``, ``pass_slot``, ``pass_enable``          10   3.87                   4.22
context operations   in        ``ctx_valid``, ``ctx_lane``, ``ctx_op``, ``ctx_addr``,  46   3.87                   4.22
                               ``ctx_wdata``
context results      out       ``ctx_ack``, ``ctx_rdata``                              33   3.87                   4.22
correlations         out       ``corr_valid``, ``corr_lane``, ``corr_index``,          38   3.87                   4.22
                               ``corr_data``
test                 in, out   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   10   3.87 (scan data)       4.22 (scan data)
==================== ========= ======================================================= ==== ====================== ======================

.. include:: vpt_part_pins.rst

Every data port of the partition is registered, with only wire between the port
and its flop. Hold on every link into the partition is closed inside it, so the one
model holds in all four placements. ``clk``, ``rst_n``, ``scan_en`` and
``test_mode`` go from their ports to their loads through buffers only.

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff from the routed databases
of both levels, build/vpt_part and build/vpt_top, here those of run r32. It builds a
level only where no routed database exists yet, so views can be written again from an
existing layout. The slow corner is 1.08 V and 125 C with wire capacitance 12% above
nominal, the fast corner 1.32 V and -40 C with it 12% below, and the typical corner
1.20 V and 25 C at nominal. The parasitics are the final stage's own extraction of
each level's DEF with the kit's rules, written for each corner. Every view is of
release 1.3, and its constraints and timing views are at 8.00 ns.

======================================== ========== ============= ========================== ==================================================
File                                     Level      Size (MB)     Corner or mode             Use
======================================== ========== ============= ========================== ==================================================
``vpt_top.gds``                          vpt_top    85.0                                     layout of the block, with its four partitions and
                                                                                             16 SRAMs merged in
``vpt_part.gds``                         vpt_part   37.9                                     the partition's own layout, as the top holds it
``vpt_top.lef``                          vpt_top    0.073                                    abstract for placing and routing the block, with
                                                                                             its pins, obstructions and TopMetal2 supply pins
``vpt_part.lef``                         vpt_part   0.064                                    abstract of the partition, with TopMetal1 supply
                                                                                             pins
``vpt_top_slow.lib``, ``_fast.lib``      vpt_top    0.51, 0.53    slow, fast                 timing view of the block for chip-level timing
``vpt_part_slow.lib``, ``_typ.lib``,     vpt_part   0.49 to 0.51  slow, typical, fast        timing view of the partition, as the top reads it
``_fast.lib``
``vpt_top.v``                            vpt_top    13.1                                     final netlist, for chip LVS, gate-level simulation
                                                                                             and flat timing
``vpt_part.v``                           vpt_part   7.7                                      final netlist of the partition, for the same uses
``vpt_top_slow.spef``, ``_fast.spef``    vpt_top    31.2 each     slow, fast                 parasitics of the top's own nets
``vpt_part_slow.spef``, ``_fast.spef``   vpt_part   30.4 each     slow, fast                 parasitics of one partition, read once for each
                                                                                             copy (``read_spef -path u_part0`` and so on)
``vpt_top_func_slow.sdc`` and the other  vpt_top    0.011 each    func and shift, each at    constraints of the block, standalone
three                                                             slow and fast
``vpt_part_func_slow.sdc`` and the other vpt_part   0.009 each    func and shift, each at    constraints of the partition, standalone
three                                                             slow and fast
======================================== ========== ============= ========================== ==================================================

The project's constraints count every port budget from the clock arrival at a
reference register near the mean of the level's registers, which a procedure of the
flow finds on the layout. The hand-off constraints carry that arrival as a number inside
each port delay, so they read in any timer. For example, the partition's link budget of
3.87 ns on an input becomes an input delay of 3.87 ns plus the late arrival at the
reference register, counted from the clock edge at the source (5.517 ns at slow in run
r32, with the reference register at 1.647 ns late). The first line of each file says
that it is generated and by what, and its header names the reference register of each
clock, with its early and late arrival and the mean over the level's registers.
Because the arrival differs between corners, each mode has a file for each corner.
``make check-handoff-sdc`` reads every file on the final netlist with the parasitics
of its corner and requires that nothing is left unmatched and that every port has the
slack that the project's constraints give it. In run r32 all eight files agreed with
the project's constraints within 0.000008 ns, with no negative slack. The worst slacks
that they give match sign-off's: +0.471 ns setup and +0.114 ns hold at the top in
functional mode, and +1.098 and +0.083 ns in the partition. The check's own test, a copy
with a moved budget and an unknown port that it must refuse, was not run on the views of
r32 (it last failed that copy, as it should, on the release build of 1.0, run r14).
