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

This is release 1.4, the 125 MHz grade of release 1.3 with one fix of the loop engine
made in metal alone. Its core clock is signed off at 8.00 ns at the slow corner, and the
same layout serves the 115 MHz grade (8.70 ns), which is timed flat at that period
(Valerian-VPT specification, section Speed grades). Release 1.4 is built in two steps.
The base is release 1.3's RTL rebuilt at both levels with spare cells in the base layers
(see Spare cells) and with the top's wire estimates before routing fitted to extraction
(run r33). Its function, ports, pins, outlines, keep-out and macro and partition
placements are those of release 1.3. Release 1.4 is then the base with one metal-only
ECO on its routed top: 24 spare flops and 24 spare muxes become epoch copies of the loop
gains and of ``AMP_SHIFT``, so that every slot update of an epoch uses one set of them
and software may write the gains at any time (see Loop settings and software). The ECO
adds, removes, moves and resizes no cell, leaves the partition as it is, and changes the
top's masks from Metal1 to Metal5 only (see Masks that change).

The base's figures come from run r38, a clean ``make signoff`` of commit 2c0b8b5, which
gave SIGNOFF PASS for ``vpt_part`` (29 checks) and for ``vpt_top`` (30 checks) under the
locked limits with the lock check, and every project check passed on the same build. The
clock table, the flat timing and the scan figures come from the project's own checks in
the same run, and the pin tables were written from its final DEFs. Figures of the top
after the ECO are marked as the ECO's. They come from the same checkout, updated to
commit 877bd92, whose base sources equal those of 2c0b8b5: ``make eco-signoff`` gave
SIGNOFF PASS for ``vpt_part_eco`` (29 checks) and ``vpt_top_eco`` (31 checks, its
frozen items among them), and ``make eco-handoff`` wrote the hand-off views. The ECO's
layout in r38 is byte for byte that of an earlier trial build of commit 4c3fccc, from
which some of these figures were first read. Figures of
release 1.3 are those of its sign-off build, run r32 (commit 35bd4f6), and stand only
where they are compared.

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
the middle of the spine. The pin table in the next section gives the placement of every
partition, SRAM and spare cell as the DEF writes it (N for R0, FS for MX).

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
run r38), together with the keep-out, the placement blockages of the channels between
the partitions, and every block fixed in place: the SRAMs, the partitions and the spare
cells. The outline and the pins are frozen. In the table of r38 the pins, the keep-out,
the blockages and the SRAM and partition placements are those of release 1.3 (run r32),
and the spare cells are the only new rows. The ECO moves no cell, so the table holds for
release 1.4 as well. Positions run along the edge from the south-west corner, so they are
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
configurations of commit 2c0b8b5 set the same port delays, drivers and loads as those of
release 1.3, and the ECO changes none of them.

Power
-----

Sign-off computes each level's power at the typical corner on the testbench's workload
(3.301 ms with the core clock at 8.00 ns, which uploads all 160 slots, processes two
epochs and reads every word back), from the activity of a simulation without cell
delays, so glitch power is left out. The top's run counts each partition at the
partition run's power. In run r38 the base draws 56.95 mW at 125 MHz with its four
partitions, against 54.09 mW for release 1.3 in run r32, which is 5.3% more. A partition
draws 11.81 mW against 11.28 mW (4.6% more), and the top's own cells and SRAMs 9.72 mW
against 8.95 mW (8.6% more). The rise is almost all in the clock network and the flops:
the spare flops are clocked like any other, and the partition's tree is built for no
planned skew (run r37). The split by kind is sign-off's own:

=========================== ================= ====================== ==========
Kind                        ``vpt_part`` (mW) ``vpt_top``, own (mW)  Block (mW)
=========================== ================= ====================== ==========
clock network               2.999             4.463                  16.459
flops                       6.482             4.541                  30.467
combinational logic         2.320             0.387                  9.669
SRAMs                       0.004             0.334                  0.350
total, release 1.4's base   11.805            9.724                  56.945
(r38)
total, release 1.3 (r32)    11.284            8.954                  54.091
=========================== ================= ====================== ==========

The block's column adds four partitions to the top's own figures, and the top's own
SRAM figure is its macro power less the four partitions. By kind of power, a partition
draws 8.417 mW internal, 3.382 mW switching and 0.006 mW leakage, and the top's own
cells and SRAMs 7.215, 2.502 and 0.008 mW. Sign-off's power of each instance gives the
spares' share. The 146 spare flops (66 at the top and 20 in each partition) draw
0.79 mW, because their clock runs while their data stays still: 0.356 mW at the top and
0.109 mW in each partition. The
1,168 spare cells of the block leak 0.26 uW in all, and the combinational spares draw
nothing else. The power of this layout at 115 MHz was not measured.

Release 1.4's ECO draws 56.89 mW (partition 11.80 mW) in run r38's sign-off, on the
patched bench's workload. Its copies are spare flops that the base already clocks, so
the ECO adds only the epoch-start select, which switches twice an epoch into 24 muxes
through three buffers, and the copies' own toggling when the gains change.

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
of each of its 24 TopMetal2 straps of each net, 48 points a net, over the last 10 um of
the strap at the west and at the east edge, so the drop along the straps counts in the
top's figure. Run r38 is the first sign-off with this feed (run r34 gave it to sign-off
and read release 1.3's layout with it). The partition is fed
over its 20 TopMetal1 straps of each net, which the top's TopMetal2 straps cross and
join every 100 um.

==================================== ================= ================= ===========
Static drop                          VDD               VSS               Run
==================================== ================= ================= ===========
top, fed at the straps' ends         0.159% (1.90 mV)  0.114% (1.36 mV)  r38
partition, fed over its straps       0.023% (0.27 mV)  0.023% (0.28 mV)  r38
release 1.3's top, straps' ends      0.132% (1.58 mV)  0.126% (1.51 mV)  r34
release 1.3's partition              0.038% (0.45 mV)  0.042% (0.50 mV)  r32
==================================== ================= ================= ===========

The block therefore drops at most 0.18% on either rail (2.2 mV on VDD), against 3%.
The top's worst points lie where release 1.3's did (run r34), at the west edge of the
engine block just east of the north row's last ring SRAM: at (2,233.55, 1,376.25) um for
VDD and (2,249.68, 1,371.45) um for VSS. The chip's own drop up to the
block's edge comes on top. The ECO rewires signal nets only and changes no supply
shape; its top drops 0.158% in run r38's sign-off.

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
so the figures below hold at both grades. The spare flops are sinks of the tree like any
other flop and count in the means. The top's means come from the flat clock table of run
r38 on sign-off's extraction. Sign-off's own figures for the top and the layout flow's
arrival report on the final layout give the same within 0.001 ns, and the headers of the
top's hand-off constraints give sign-off's figures. The partition's mean is sign-off's
figure for the partition alone, which is also the figure that the headers of its
hand-off constraints give.

================================== ============== ======================= ======================== ===============
Level and registers                Clock          Mean latency, slow (ns) Mean latency, fast (ns)  Run
================================== ============== ======================= ======================== ===============
``vpt_top``, 3,002 own flops       ``core_clk``   2.956                   1.273                    r38
``vpt_top``, 179 flops             ``sample_clk`` 0.730                   0.305                    r38
``vpt_top``, 106 flops             ``hclk``       0.747                   0.300                    r38
``vpt_part``, 2,617 flops          ``clk``        1.479                   0.608                    r38
``vpt_top`` after the ECO, 3,002   ``core_clk``   2.958                   1.274                    r38 (ECO)
own flops
================================== ============== ======================= ======================== ===============

The top's own flops include its 66 spare flops and the partition's include its 20. The
ECO's row is the layout flow's arrival report on the ECO's routed top. The ECO moves no
cell of the clock tree and no sink, and the router took only two leaf nets of the tree
(``clknet_leaf_63__00810_`` and ``clknet_leaf_69__00810_``) aside as neighbours of the
rewired nets. In that report the flops of both levels spread 0.226 ns at slow and
0.142 ns at fast after the ECO, as on the base.

The top's clock tree aims each tap group at the partitions' mean flop arrival, which
the partition's abstract gives beside its timing view. Taken flat, from the top's
``core_clk`` port, the partitions' flops arrive 0.044 ns earlier than the top's own at
slow (mean 2.912 against 2.956 ns) and 0.013 ns earlier at fast (1.260 against
1.273 ns), where release 1.3 had them 0.051 and 0.007 ns earlier (run r32). The core skew
over the flops of both levels is 0.271 ns at slow and 0.126 ns at fast, within the
0.6 ns limit and the specification's target of 0.4 ns at slow (0.309 and 0.122 ns in
run r32). The latest clock arrives at 3.089 ns at slow, at the context unit of
``u_part0`` (``u_part0/u_ctx_unit.modified[23]``), and at 1.340 ns at fast, at lane 0's
SRAM enable register in the same copy (``u_part0/g_lane[0].u_sram.memory_enable_q``).
The top's port budgets count from the top's own mean, so that is the figure the chip
balances to.

Of the 106 ``hclk`` registers, 94 sit behind the AHB-Lite slave's three gates, and the
gates hang on the ``hclk`` port net, as in release 1.3. The slave sits in the engine
block, in the middle of the spine, about 800 um from its pins on the east edge, and the
port net reaches the gates at 0.144 to 0.145 ns at slow. The registers spread 0.306 ns
at slow in the layout flow's report (0.557 to 0.862 ns), and sign-off's port skew on
``hclk`` is 0.190 ns (at ``u_ahb_slave.bus_addr[9]``, 0.557 ns against the mean of
0.747 ns), within its 0.5 ns limit and as in release 1.3. The mean latency is 0.747 ns
at slow, against 0.771 ns in release 1.3, and the AHB-Lite budgets count from it.

The table below gives the flat-extracted insertion delay at every partition clock port
and every SRAM clock pin, at both corners, with the mean latency of each clock's
registers at each level and the core skew over both levels. It is written by
``checks/clock_table.tcl`` (``make clock-table``, which ``make signoff`` runs among
the project's own checks) from sign-off's extraction of both levels of run r38, timed
as one design. Each ring SRAM has two clock pins, so the 16 SRAMs have 22. A
partition's clock pin is a hierarchical pin, so it is read at the first cell input
behind it. Every clock gate of both levels is listed at its clock pin, 145 in all.
The table was not written again for the ECO's top.

.. include:: clock_table.rst

Clock gates
-----------

Since release 1.2 the block gates the clock of every register group that holds its value
in most cycles (Valerian-VPT specification, section Clock gating). Each gate is a
latch-based ``sg13g2_slgcp_1`` behind the ``vpt_clock_gate`` wrapper. A partition has 26
of them, and the top 41: 38 on ``core_clk`` and 3 on ``hclk`` in the AHB-Lite slave. No
gate is on ``sample_clk``. The spare flops hang on the free tree, and the ECO adds no
gate, because the copies hold their value through their muxes. A gate's clock pin is
reached earlier than its flops, by the gate's own delay and the tree that it drives. The
clock table above lists each one; by level they span:

============================ ============== ===== ====================== ======================
Level                        Clock          Gates Insertion, slow (ns)   Insertion, fast (ns)
============================ ============== ===== ====================== ======================
``vpt_top``, own             ``core_clk``   38    1.786 to 2.519         0.786 to 1.101
``vpt_top``, AHB-Lite slave  ``hclk``       3     0.144 to 0.145         0.057 to 0.058
``vpt_part``, all four       ``core_clk``   104   2.015 to 2.678         0.886 to 1.162
============================ ============== ===== ====================== ======================

These are run r38's figures. The earliest core gate at the top is the loop engine's
(``u_loop_engine.u_clock_gate``), and the latest is the first ring SRAM wrapper's output
gate (``g_ring[0].u_ring.u_output_gate``) at both corners. Each partition copy spans the
same range within 7 ps, from a lane's own gate (``g_lane[1].u_clock_gate`` at slow,
``g_lane[0].u_clock_gate`` at fast) to lane 0's SRAM access gate
(``g_lane[0].u_sram.u_access_gate``).

Integration sees nothing of them at the ports. The ports, the pins, the port budgets and
the partition's pins are those of release 1.3, and every port keeps the cycle behaviour
of 1.3 (Valerian-VPT interface specification, section Clocks and resets). The gates'
enables are timed inside each level by the library's clock-gating check, which sign-off
runs in both modes at both corners.

Every gate's test pin is ``scan_en``, reached from the port through buffers only, so
every gate is open while ``scan_en`` is 1 and each chain shifts through gated flops as
through free ones. The project's scan check holds every gate's test pin to this. In run
r38 it found none of the partition's 5,260 or the top's 6,627 scan enable, reset and
gate control pins reached from a scan flop or left unheld in shift, and all 20 chains
shifted their patterns over 4,506 shifts with no mismatch. In functional operation
``scan_en`` must be held at 0, as before, or no gate will stop its clock.

Flat timing
-----------

``make flat-timing`` times both levels as one design on sign-off's extraction, with
the partitions' own netlists and parasitics, at the slow and fast corners, with 260 ps
of setup and 50 ps of hold uncertainty and 5% derating. The core clock is at 8.00 ns,
and ``make flat-timing-115mhz`` times the functional mode again at 8.70 ns
(``CORE_PERIOD=8.70``). That run is the timing of the 115 MHz grade, since sign-off
itself runs at 8.00 ns only. In run r38 they give:

========== ====== ================= ================ ========
Mode       Corner Worst setup (ns)  Worst hold (ns)  Verdict
========== ====== ================= ================ ========
func       slow   +0.815            +0.237           pass
func       fast   +2.640            +0.094           pass
shift      slow   +2.787            +0.237           pass
shift      fast   +5.379            +0.094           pass
func, 8.70 slow   +1.343            +0.237           pass
func, 8.70 fast   +2.990            +0.094           pass
========== ====== ================= ================ ========

In functional mode at 8.00 ns the worst setup path lies inside every partition copy
alike, from lane 1's state register (``g_lane[1].u_lane.state[0]``) to its context
SRAM's write data register (``g_lane[1].u_sram.write_data_q[59]``), at +0.815 ns, which
is the partition's own sign-off figure. The top's own paths keep more: its sign-off
gives +1.068 ns, inside the loop engine (``u_loop_engine.term[1]`` to ``rate_new[5]``),
and every path across a partition boundary keeps +0.993 ns of setup or more. The
tightest are scan paths, from ``u_part2``'s chain to ``scan_out[10]`` (+0.993 ns) and from
``scan_in[5]`` into the first flop of that chain in ``u_part1``, a spare flop
(+1.185 ns). Release 1.3's worst path ran from the ring
reader's bank select to ``u_part1``'s launch register, at +0.444 ns (run r32). At
8.70 ns the worst setup path is ``u_part2``'s chain to ``scan_out[10]`` at its 4.22 ns
budget (+1.343 ns). The worst hold paths end at the loop SRAM's data input at slow
(``u_loop_bank0.wdata_q[63]`` to its ``A_DIN[63]``, +0.237 ns) and at a scan data input
in the partitions' lanes at fast (+0.094 ns). In scan shift ``test_mode`` bypasses the
synchronizers, so ``core_rst_n`` and ``sample_rst_n`` run straight through the reset
trees of both levels. The shift constraints bound the resets like asynchronous inputs at
one core period, 8.00 ns, because the tester holds them still while it shifts. They meet
it with +2.787 ns or more (+2.418 ns in release 1.3, run r32). The worst path is
``sample_rst_n`` into the sample front end's reset pins, and ``core_rst_n`` reaches the
partitions with +3.490 ns or more. The top's sign-off times the partitions by their
Liberty views and so leaves out the paths inside them, which only this flat check sees.

On the ECO's top, run r38's flat checks give the base's figures: functional setup +0.815 ns
and hold +0.094 ns, shift +2.786 and +0.094 ns, +1.343 ns at 8.70 ns, and core skew 0.271
and 0.125 ns, since the worst paths lie inside the partitions. The layout flow times the top on
its own extraction, with the partitions as their timing views, before and after the
ECO, and finds the same worst slacks on both: setup +1.020 ns and hold +0.237 ns at slow,
setup +2.634 ns and hold +0.098 ns at fast (r38, ECO). The paths from the copies
into the loop engine keep +1.707 ns of setup at slow and those into the copies +5.117 ns,
and at fast they hold by +0.237 and +0.208 ns. The ECO leaves every path inside the
partitions as it was.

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
  shift. The hand-off constraints of release 1.4 are written at 8.00 ns.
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
  before programming the block. A core reset clears every core register, the epoch
  copies of the gains among them, so software programs the slot enables, gains and
  thresholds again. What a core reset leaves in the SRAMs, and what software writes
  before it enables a slot again after a core or sample reset, are given in the
  interface specification, sections Clocks and resets and Memory windows.
- Let software write the loop gains and ``AMP_SHIFT`` at any time, and the lock and
  spoof thresholds only while ``STATUS.BUSY`` is 0 (see Loop settings and software).
- Keep its own routing out of the keep-out, and its TopMetal2 5 um from the block's
  straps as the Power section gives.

Loop settings and software
--------------------------

The loop engine closes every slot's loops once an epoch with the gains KP, KF, KC and
KO of ``LOOP_GAINS`` and the amplitude smoothing shift of ``AMP_SHIFT``. In release 1.3
it read them straight from the registers, and one slot's update took KC in three cycles
and ``AMP_SHIFT`` in two, so a write during an epoch's work could give one update a mix
of old and new values (run r29). Software therefore had to change ``LOOP_GAINS`` only
while ``STATUS.BUSY`` was 0. Release 1.4 gives the engine copies of both registers that
load once an epoch, and withdraws that rule. The rule for software now stands in release
1.4's Valerian-VPT interface specification, section Settings in use during an epoch, and
comes to this:

====================================== ============================================== ==================================
Registers                              Value the loop engine uses                     Software may write them
====================================== ============================================== ==================================
``LOOP_GAINS``, ``AMP_SHIFT``          the epoch's copies, loaded at the capture      at any time
                                       edge, the edge that ends the first cycle in
                                       which ``STATUS.BUSY`` is 1
``LOCK_THRESHOLD``, ``LOCK_EPOCHS``,   the register, read in one cycle of each        only while ``STATUS.BUSY`` is 0
``SPOOF_THRESHOLD``                    slot's update
====================================== ============================================== ==================================

A write of ``LOOP_GAINS`` or ``AMP_SHIFT`` that is performed while ``STATUS.BUSY`` is 0
is used by the next epoch to start, also when it is performed in the last cycle before
``BUSY`` rises. One that is performed while ``BUSY`` is 1, the capture cycle included, is
used from the epoch after the one in progress. A read returns the value last written,
not the one in use. For example, a write made after ``BUSY`` has read 1 and before that
epoch's ``EPOCH_DONE`` event is used from the next epoch on. A core reset clears the
copies to 0 together with the registers.

The three thresholds keep release 1.3's rule. Each is read in a single cycle of a slot's
update, so no update mixes two values of one of them, but a write during an epoch's work
splits that epoch's slots between the old and the new value, and a ``LOCK_THRESHOLD``
write followed by a ``LOCK_EPOCHS`` write can split across one slot's lock decision. The
slot enables are sampled one edge before the gains, at the edge that ends the last cycle
with ``BUSY`` at 0. Software written for release 1.3's rules runs unchanged on release
1.4.

The patched testbench writes ``LOOP_GAINS`` and ``AMP_SHIFT`` on the capture edge, one
and two edges before it, one after it and in the middle of one slot's update, and compares
every loop word and context record with the model after each epoch. It passed on release
1.4's RTL and on both netlists of the ECO's layout in run r38, at both levels (sign-off
``bench`` and ``gatesim``).

Scan
----

The block has 20 full-scan chains, on ``scan_in`` and ``scan_out``. Chains 0 to 15
belong to the partitions and 16 to 19 to the top, and each chain stays in one clock
domain, so no lock-up latches are needed. ``scan_en`` and ``test_mode`` are both 1
in shift. The chain order is given in the Valerian-VPT interface specification,
section Top-level ports. The spare flops are stitched into the core chains with the
rest: five into each partition chain and 33 into each of the top's two core chains. In
run r38 a partition's four chains hold 654, 654, 654 and 655 flops, and the top's own
chains 1,501 and 1,501 on ``core_clk``, 179 on ``sample_clk`` and 106 on ``hclk``
(649, 649, 649 and 650, and 1,468 and 1,468, in release 1.3). The ECO rewires only the
copies' data and reset pins, so the chains and their order are the base's in release
1.4. Run r38 shifted all 20 chains on the ECO's netlist over 4,506 shifts.

Spare cells
-----------

Both levels carry spare cells in the base layers, so that a later fix of either level
can be made in metal alone (Valerian-VPT specification, section Spare cells). They stand
in clusters of 16 cells, each with its own tie cells. The block holds 1,168 of them, 528
at the top in 33 clusters and 160 in each partition copy in 10 clusters, which take 2.30%
of the top's standard-cell area and 0.67% of the partition's. The table gives the counts
by kind, what release 1.4's ECO took from the top and what it left free there:

=========================== ===================== ========= =========== ============ ========= =========
Kind                        Cell                  A cluster ``vpt_top`` ``vpt_part`` Used by   Free at
                                                                        (each copy)  the ECO   the top
=========================== ===================== ========= =========== ============ ========= =========
scan flip-flop, async reset ``sg13g2_sdfrbpq_1``  2         66          20           24        42
2:1 mux                     ``sg13g2_mux2_1``     2         66          20           24        42
NAND2                       ``sg13g2_nand2_1``    1         33          10           0         33
NOR2                        ``sg13g2_nor2_1``     1         33          10           0         33
inverter                    ``sg13g2_inv_1``      1         33          10           1         32
inverter                    ``sg13g2_inv_4``      1         33          10           1         32
buffer                      ``sg13g2_buf_2``      1         33          10           1         32
buffer                      ``sg13g2_buf_8``      1         33          10           2         31
AOI21                       ``sg13g2_a21oi_1``    1         33          10           0         33
OAI21                       ``sg13g2_o21ai_1``    1         33          10           0         33
tie low, tie high           ``sg13g2_tielo``,     3, 1      99, 33      30, 10
                            ``sg13g2_tiehi``
all                                               16        528         160          53
=========================== ===================== ========= =========== ============ ========= =========

The flops sit on the level's root core clock and scan enable and in the scan chains, so
the tree clocks them and they shift like any other flop, and their reset pins are tied
high. Every other input is tied from the cluster's own tie cells, every output is open,
and the combinational spares are kept out of repair and hold fixing, so they draw only
leakage (see Power). The spares are fixed in place, and the pin tables give every one
with its place and orientation.

At the top, 21 clusters stand in the engine block between the ring SRAMs and the loop
SRAMs (x from 2,340 to 2,650 um), 11 in the spine's interface bands opposite the
partitions' pin groups, by the context links and launch registers, and one at the west
end of the spine's centre channel. A partition has six clusters around its port registers
and context unit in the middle of its south half, and four out in the lanes towards its
east and west ends. Every one of the top's 1,872 control registers lies within 229.4 um
of a spare flop and mux, and every one of the partition's 309 within 183.9 um, against
the 250 um of the rule (run r38). ``make spares`` checks the rule on each routed level
and draws where the clusters sit.

Release 1.4's ECO took its cells from 13 of the engine block's clusters (run r35, and the
ECO's cell patch, ``eco/1.4_cells.tcl``). The 24 flops are the copies, each holding
through one of the 24 muxes, whose select is the pass sequencer's ``seq_epoch_start``.
Three buffers (one ``buf_2`` and two ``buf_8``) carry that select to three groups of
eight muxes, and two inverters (one ``inv_1`` and one ``inv_4``) split two inverters that
the ``AMP_SHIFT`` bits shared between the loop engine and the register file. After
release 1.4 the engine block keeps 18 free flops and 18 free muxes (eight whole clusters
and two halves), and the top's other clusters 24 more of each. The partitions' spares are
all free. A fix in the partition changes the one partition model, and with it all four
copies.

A spare flop's reset pin is tied high in the base, and a fix must move it onto the core
reset tree. The base sets no reset capacity aside for the spares, and the tree's leaves
near the engine block already drive the tree's fanout limit of eight. Release 1.4's 24
copies therefore take their resets from nine nets of the tree: 7 from an inner net
(``net8905``), 5 from ``net10017``, which also drives ``u_part1``'s ``rst_n`` pin and one
context link register, and 12 from seven other nets of the tree. On the earlier base of
run r35 such taps took the top's recovery slack at slow from +2.667 to +2.495 ns. On the
present base the ECO's recovery and removal are checked by its sign-off, which has not
run yet. A later fix that needs more spare flops near the engine block will have to load
these nets further or take its resets from farther leaves.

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
  partition's registers (1.479 ns at slow and 0.608 ns at fast in run r38, see Clocks).
  For hold, an input may change 0.1 ns before that mean and an output must hold until
  0.2 ns after it, at both grades.

The pins fall into the groups below, and the pin table after it gives each port's place
(``flow/pin_table.tcl`` from the partition's final DEF of run r38, identical to that of
release 1.3 but for the rows of the spare cells, which it lists after the SRAMs). Each
port's width is given in the Valerian-VPT interface specification, section Partition
ports. Only the samples group depends on the sizing parameter, with 5 S pins, and the
counts are at S = 2.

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

Release 1.4's ECO does not touch the partition, so its abstract and every other view of
it are the base's.

Masks that change
-----------------

The base is a full build of both levels, so every one of its masks is new against
release 1.3. Release 1.4 keeps the base's masks and replaces only the top's interconnect
from Metal1 to Metal5. The ECO's own check (``make eco-gds-layers``) compares the base's
and the ECO's top GDS cell by cell and layer by layer, with an XOR of each cell's shapes
and a comparison of its instances, and fails where a layer below Metal1 or a held layer
differs. In run r38 it compared 523 cells and 2,497 cell layers:

=========== =========== ======= ===============================================
Mask        GDS layer   Changes Shapes or via instances that differ
=========== =========== ======= ===============================================
Activ       1/0         no
GatPoly     5/0         no
Cont        6/0         no
pSD         14/0        no
NWell       31/0        no
Metal1      8/0         yes     141, the enclosures of rewired Via1 cuts
Via1        19/0        yes     141
Metal2      10/0        yes     1,344
Via2        29/0        yes     729
Metal3      30/0        yes     1,628
Via3        49/0        yes     398
Metal4      50/0        yes     1,071
Via4        66/0        yes     325
Metal5      67/0        yes     477
TopVia1     125/0       no
TopMetal1   126/0       no
TopVia2     133/0       no
TopMetal2   134/0       no
=========== =========== ======= ===============================================

Nine masks change in release 1.4: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
Via4 and Metal5. The check passed (``PASS no layer below Metal1 and no held layer
differs``), and the pin, label and boundary layers are unchanged as well. The top routes
no signal wire on Metal1, so Metal1 differs only by the enclosures of the Via1 cuts that
the ECO placed or removed. The partition's GDS is the base's, since the ECO does not
touch it. The changed wiring covers 153 nets: the 125 nets whose connections changed
(96 of the base and 29 new) and 28 neighbours that the router moved aside. Metal4 to
Metal5 could not be held: a rewired net is routed again whole, and 20 of the 96 touched
nets of the base reach Metal5, ten of them the gain registers' own nets, which lose loads
to the copies. In all, the Metal5 wiring of 45 nets differs. The
check fails a copy of the ECO's GDS with one Activ rectangle added (``FAIL Activ 1/0
differs below Metal1``), as it must.

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff from the routed databases of
both levels, build/vpt_part and build/vpt_top, and ``make eco-handoff`` writes release
1.4's into build/handoff-1.4: the same views, with the top's taken from the ECO's routed
top and the partition's from the base, which the ECO leaves as it is. ``make handoff``
builds a level only where no routed database exists yet, so views can be written again
from an existing layout. The slow corner is 1.08 V and 125 C with wire capacitance 12%
above nominal, the fast corner 1.32 V and -40 C with it 12% below, and the typical corner
1.20 V and 25 C at nominal. The parasitics are the final stage's own extraction of each
level's DEF with the kit's rules, written for each corner. Every view in the table is of
release 1.4, written in run r38 by ``make eco-handoff``, and its constraints and timing views are
at 8.00 ns.

======================================== ========== ============= ========================== ==================================================
File                                     Level      Size (MB)     Corner or mode             Use
======================================== ========== ============= ========================== ==================================================
``vpt_top.gds``                          vpt_top    84.9                                     layout of the block, with its four partitions and
                                                                                             16 SRAMs merged in
``vpt_part.gds``                         vpt_part   37.9                                     the partition's own layout, as the top holds it
``vpt_top.lef``                          vpt_top    0.075                                    abstract for placing and routing the block, with
                                                                                             its pins, obstructions and TopMetal2 supply pins
``vpt_part.lef``                         vpt_part   0.063                                    abstract of the partition, with TopMetal1 supply
                                                                                             pins
``vpt_top_slow.lib``, ``_fast.lib``      vpt_top    0.51, 0.53    slow, fast                 timing view of the block for chip-level timing
``vpt_part_slow.lib``, ``_typ.lib``,     vpt_part   0.49 to 0.50  slow, typical, fast        timing view of the partition, as the top reads it
``_fast.lib``
``vpt_top.v``                            vpt_top    13.1                                     final netlist, for chip LVS, gate-level simulation
                                                                                             and flat timing
``vpt_part.v``                           vpt_part   7.7                                      final netlist of the partition, for the same uses
``vpt_top_slow.spef``, ``_fast.spef``    vpt_top    31.3 each     slow, fast                 parasitics of the top's own nets
``vpt_part_slow.spef``, ``_fast.spef``   vpt_part   30.5 each     slow, fast                 parasitics of one partition, read once for each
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
reference register, counted from the clock edge at the source (5.423 ns at slow in
release 1.4, with the reference register at 1.553 ns late). The first line of each file
says that it is generated and by what, and its header names the reference register of
each clock, with its early and late arrival and the mean over the level's registers.
Because the arrival differs between corners, each mode has a file for each corner.
``make check-handoff-sdc`` reads every file on the final netlist with the parasitics
of its corner and requires that nothing is left unmatched and that every port has the
slack that the project's constraints give it. On the views of run r38 all
eight files agreed with the project's constraints within 0.000004 ns, with no negative
slack. The worst slacks that they give in functional mode are the partition's sign-off
figures, +0.815 ns setup and +0.090 ns hold, and at the top +1.058 ns setup and
+0.098 ns hold on the ECO's layout and the flow's extraction, where sign-off gave the
base +1.068 and +0.098 ns. The check's own test, a copy with a moved budget and an
unknown port that it must refuse, was not run on these views (it last failed that copy,
as it should, on the release build of 1.0, run r14).
