Valerian-VPT integration notes
==============================

Valerian-VPT is the vestigial-peak tracking correlator of the GNSS timing receiver,
built in IHP SG13G2. It takes 2-bit complex baseband from the front end, tracks 160
slots once per 1 ms epoch, and flags a secondary peak whose Doppler rate leaves that
of its primary. Software reaches it through a 32-bit AHB-Lite slave. The block is a
hardened top, ``vpt_top``, with four copies of one hardened partition, ``vpt_part``,
and 16 SRAMs. Its outline is a 3:2 rectangle of 3,521.07 x 2,347.38 um, with a
square keep-out of 469.5 um at the south-west corner for the front end's
synthesizer. These figures come from the first placement (run r02) and may still
change until the outline is frozen with the RTL (Valerian-VPT specification,
section Floorplan).

Ports
-----

Each port's clock and function are given in the Valerian-VPT interface
specification, section Top-level ports. The groups sit on the edges below, with the
widths of that section. None of them depends on the sizing parameter.

================== ============================================================ ============== ==============================
Group              Ports                                                        Clock          Edge
================== ============================================================ ============== ==============================
core clock, reset  ``core_clk``, ``core_rst_n``                                                west, just north of the
                                                                                               keep-out
samples            ``sample_clk``, ``sample_rst_n``, ``sample_i[1:0]``,         ``sample_clk`` west, just north of the
                   ``sample_q[1:0]``                                                           keep-out
test               ``scan_en``, ``test_mode``, ``scan_in[19:0]``,               each chain's   west, level with the spine
                   ``scan_out[19:0]``
AHB-Lite           ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``,            ``hclk``       east
                   ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
                   ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``,
                   ``hreadyout``, ``hresp``
interrupts         ``irq_epoch``, ``irq_spoof``                                 ``core_clk``   east
================== ============================================================ ============== ==============================

The sample inputs have an input delay of 44 ns on ``sample_clk``. The AHB-Lite
inputs and outputs have 8.0 ns on ``hclk``, and the interrupts, which come straight
from flops, have an output delay of 4.3 ns on ``core_clk``. Each of these is counted
from the mean clock arrival at the block's registers, not from the clock port. The
driver and load that the block is timed with on every port are those of its sign-off
limits.

Clocks
------

``core_clk`` runs at 115 MHz, ``sample_clk`` at 10.23 MHz and ``hclk`` at 60 MHz.
The three are asynchronous to each other, and the block makes no divided or
generated clock. In scan shift every clock runs at 20 MHz from its own port.

Because the port budgets count from the mean clock arrival at the block's
registers, chip integration balances its own flops that face the block to the
block's mean latency of that clock. For ``core_clk`` these are the flops that
capture ``irq_epoch`` and ``irq_spoof``, for ``sample_clk`` the front end's launch
flops, and for ``hclk`` the AHB-Lite master's. The mean latencies at both corners
come from the flat clock measurement of run r07 on the extracted layout of both
levels (``make clock-table``, build/checks/clock_table.rst).

============== ====== ============================================
Clock          Corner Mean latency at the block's registers (ns)
============== ====== ============================================
``core_clk``   slow   2.907
``core_clk``   fast   1.277
``sample_clk`` slow   0.789
``sample_clk`` fast   0.355
``hclk``       slow   0.597
``hclk``       fast   0.243
============== ====== ============================================

The ``core_clk`` figure is the mean over the 13,265 flops of both levels (2.995 ns at
the top's own flops and 2.883 ns in the partitions, at slow). The same run gives the insertion delay at each partition clock port and each SRAM
clock pin, at both corners. Each ring SRAM has two clock pins, so the 16 SRAMs have
22, and with the four partition clock ports the run reports 26 pins a corner.

=========================================================== ===== ====================== ======================
Pins                                                        Count Insertion at slow (ns) Insertion at fast (ns)
=========================================================== ===== ====================== ======================
``clk`` of ``u_part0`` to ``u_part3``                       4     1.621 to 1.634         0.723 to 0.727
``A_CLK`` of the context SRAMs, two in each partition       8     2.033 to 2.047         0.921 to 0.926
``A_CLK`` and ``B_CLK`` of the six ring SRAMs               12    2.211 to 2.280         0.959 to 1.003
``A_CLK`` of the two loop SRAMs                             2     2.128                  0.920
=========================================================== ===== ====================== ======================

Resets
------

``core_rst_n``, ``sample_rst_n`` and ``hresetn`` are active low, and each can be
applied alone. What each one clears is given in the Valerian-VPT interface
specification, section Clocks and resets. Every reset must be held low for at
least 400 ns with all three clocks running, which covers four ``sample_clk``
periods (4 x 97.75 = 391 ns). ``core_rst_n`` and ``sample_rst_n`` may assert and
release at any time, because the block synchronizes their release. ``hresetn`` must
be released synchronously to ``hclk``, as AHB requires, because it resets the slave
directly and is timed by recovery and removal at the port.

After ``core_rst_n`` rises, AHB-Lite transfers end with ERROR until the core-ready
flag has reached ``hclk``, a few cycles later (Valerian-VPT interface specification,
section Clocks and resets). A core reset clears every core register, so software
programs the slot enables, gains and thresholds again. SRAM contents are kept. With
``test_mode`` at 1 the synchronizers are bypassed and each reset acts straight from
its port.

Scan
----

The block has 20 full-scan chains, on ``scan_in`` and ``scan_out``. Chains 0 to 15
belong to the partitions and 16 to 19 to the top, and each chain stays in one clock
domain, so no lock-up latches are needed. ``scan_en`` and ``test_mode`` are both 1
in shift. The chain order is given in the Valerian-VPT interface specification,
section Top-level ports.

Partition abstract
------------------

``vpt_part`` is hardened once and placed four times, as R0 in the north row and
mirrored (MX) in the south row. Its abstract has three parts:

- A LEF view with the 2:1 outline of 1,489.32 x 744.66 um (run r02) and every one
  of its 149 pins on the south edge. It has routing obstructions on Metal1 to Metal5
  and its supply pins on TopMetal1.
- A Liberty view for each of the slow, typical and fast corners. Each is written in a
  session of its own with only that corner loaded, from constraints that set no
  driving cell on any port. With both corners loaded the fast view takes the slow
  clock-to-output, and a driving cell on the clock port is counted into every arc.
  Either would hide hold misses at the top.
- The port budgets, in the partition's constraints, grouped by interface (samples,
  pass control, context operations and results, correlations).

The pins fall into the groups below. Each port's width is given in the
Valerian-VPT interface specification, section Partition ports. Only the samples
group depends on the sizing parameter, with 5 S pins, and the counts are at S = 2.

==================== ========= ======================================================= ====
Group                Direction Ports                                                   Pins
==================== ========= ======================================================= ====
clock and reset      in        ``clk``, ``rst_n``                                      2
samples              in        ``smp_valid``, ``smp_i``, ``smp_q``                     10
pass control         in        ``pass_start``, ``pass_slot``, ``pass_enable``          10
context operations   in        ``ctx_valid``, ``ctx_lane``, ``ctx_op``, ``ctx_addr``,  46
                               ``ctx_wdata``
context results      out       ``ctx_ack``, ``ctx_rdata``                              33
correlations         out       ``corr_valid``, ``corr_lane``, ``corr_index``,          38
                               ``corr_data``
test                 in, out   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   10
==================== ========= ======================================================= ====

Every data port of the partition is registered, with only wire between the port
and its flop. The budgets count from the mean clock arrival at the partition's
registers, and hold on every link into the partition is closed inside it, so the
one model holds in all four placements. ``clk``, ``rst_n``, ``scan_en`` and
``test_mode`` go from their ports to their loads through buffers only.

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff from the routed databases
of both levels. It routes a level only where no routed database exists yet, so views
can be written again from an existing layout. The slow corner is 1.08 V and 125 C
with wire capacitance 12% above nominal, the fast corner 1.32 V and -40 C with it 12%
below, and the typical corner 1.20 V and 25 C at nominal. The parasitics are
extracted once from each level's DEF with the kit's rules and written for each
corner.

======================================== ========== ========================== ==================================================
File                                     Level      Corner or mode             Use
======================================== ========== ========================== ==================================================
``vpt_top.gds``                          vpt_top                               layout of the block, with its four partitions and
                                                                               16 SRAMs merged in
``vpt_part.gds``                         vpt_part                              the partition's own layout, as the top holds it
``vpt_top.lef``                          vpt_top                               abstract for placing and routing the block, with
                                                                               its pins, obstructions and TopMetal2 supply pins
``vpt_part.lef``                         vpt_part                              abstract of the partition, with TopMetal1 supply
                                                                               pins
``vpt_top_slow.lib``, ``_fast.lib``      vpt_top    slow, fast                 timing view of the block for chip-level timing
``vpt_part_slow.lib``, ``_typ.lib``,     vpt_part   slow, typical, fast        timing view of the partition, as the top reads it
``_fast.lib``
``vpt_top.v``, ``vpt_part.v``            each                                  final netlist, for chip LVS, gate-level simulation
                                                                               and flat timing
``vpt_top_slow.spef``, ``_fast.spef``    vpt_top    slow, fast                 parasitics of the top's own nets
``vpt_part_slow.spef``, ``_fast.spef``   vpt_part   slow, fast                 parasitics of one partition, read once for each
                                                                               copy (``read_spef -path u_part0`` and so on)
``vpt_top_func_slow.sdc`` and the other  vpt_top    func and shift, each at    constraints of the block, standalone
three                                               slow and fast
``vpt_part_func_slow.sdc`` and the other vpt_part   func and shift, each at    constraints of the partition, standalone
three                                               slow and fast
======================================== ========== ========================== ==================================================

The project's constraints count every port budget from the clock arrival at a
reference register near the mean of the level's registers, which a helper finds on
the layout. The hand-off constraints carry that arrival as a number inside each port
delay, so they read in any timer. For example, the partition's link budget of
4.2 ns on an input becomes an input delay of 4.2 ns plus the late arrival at the
reference register, counted from the clock edge at the source. The header of each
file names the register and gives its early and late arrival and the mean over the
level's registers. Because the arrival differs between corners, each mode has a file
for each corner. ``make check-handoff-sdc`` reads every file on the final netlist
with the parasitics of its corner and requires that nothing is left unmatched and
that every port has the slack that the project's constraints give it.

Power
-----

The block takes its supply on TopMetal2 stripes, which run across its whole
outline and carry power only. The static drop is limited to 3% per
rail inside the block, counted from those stripes, and is shared out as 1.5% for
the top and 1.5% for the partitions, because the drops of the two levels add. The
chip's own drop up to the stripes comes on top. TopMetal2 shapes that the chip
places beside the block's must keep 5 um from them wherever one is wider than 5 um
and they run side by side for more than 50 um (the kit's TM2.bR rule).

Keep-out for the synthesizer
----------------------------

The front end's synthesizer sits in a square keep-out at the block's south-west
corner, with a side of a fifth of the outline's height (469.5 um with the outline
of run r02). The block places no cells or macros there and routes no signal
across it; only its TopMetal2 supply straps pass over it. The core clock and sample pins sit on the
west edge just north of it. The final size follows the outline frozen with the RTL.
