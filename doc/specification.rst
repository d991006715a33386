Valerian-VPT specification
==========================

Valerian-VPT is the vestigial-peak tracking correlator of a GNSS timing receiver.
It tracks the correlation peaks of 160 slots at once and watches the code phases
next to each tracked peak for a second, weaker one, which is how a spoofer shows
itself. The block records 2-bit complex baseband into a ring of SRAMs and replays
every 1 ms epoch to eight lanes that run in lockstep. In each replay, called a
pass, every lane correlates one slot against the whole epoch. A loop engine closes
the carrier and code loops of every slot once per epoch and flags each secondary
whose Doppler rate leaves that of its primary.

The block has two levels. ``vpt_part`` is a hardened partition with two lanes and
their two context SRAMs. ``vpt_top`` holds four copies of it (``u_part0`` to
``u_part3``), the sample ring, the loop engine and the host interface. The ports,
registers, memory windows and the lanes' and loop engine's arithmetic are given in
the Valerian-VPT interface specification. This document covers the structure,
sizes, floorplan, clocking and power that carry it out.

Data flow
---------

Samples arrive on ``sample_clk`` at 10.23 Msps, 2 bits of I and 2 bits of Q each.
The sample front end registers them and packs eight samples into a 32-bit word,
which crosses to ``core_clk`` through a four-entry asynchronous FIFO with
Gray-coded pointers. The ring writer stores the words in six two-port 512x32 SRAMs
used as one circular buffer of 3,072 words (24,576 samples, 2.40 ms), and it counts
samples to find the epoch boundaries. An epoch is 10,230 samples, which is not a
multiple of 8, so an epoch starts at sample 0, 2, 4 or 6 of a word.

When an epoch is complete and the work of the previous one is done, the pass
sequencer replays it 20 times. For each pass it broadcasts the lane-local slot, the
epoch parity and the lane enables to the four partitions, and then streams the epoch
at two samples per cycle with a valid bit per sample. Each lane loads its slot's
record from its own context SRAM, correlates, writes the advanced carrier and code
state back, and hands ten result words to the loop engine. The loop engine collects
them into its two 512x64 SRAMs, runs the carrier and code loop filters and the lock
detector for each slot, and sends its corrections back to the context SRAMs as
update operations. Software reaches all of it through the AHB-Lite slave on
``hclk``.

Slots and their order
~~~~~~~~~~~~~~~~~~~~~

Slot ``10g + k`` of a lane serves signal ``g``. Slot ``k = 0`` is the primary, and
``k`` from 1 to 9 are secondaries placed within ±2 chips of it. The primary runs
first in every epoch. Its record is kept twice and selected by epoch parity, so its
pass reads one copy and writes the advanced state into the other, and the
secondaries that follow still load the primary's epoch-start state. The parity is
that of the epochs processed, not of the stream's epoch number, so an epoch skipped
after an overrun cannot leave a primary on a stale copy.

A secondary's pass regenerates the primary's replica from that state, subtracts it
from each sample, mixes the residual with the secondary's own carrier and
accumulates early, prompt and late correlations. A primary pass skips the replica
and the subtraction. Navigation data bits last 20 code periods and change only at a
code period boundary, so within one epoch the data sign can change once at most, at
a code wrap of the primary. The lane therefore splits the primary's prompt at its
first code wrap and keeps one sign for each part, and a secondary's replica switches
sign at that sample (Valerian-VPT interface specification, section Lane pass).

The code loop acts on the code rate only. The lane's own code NCO is the only thing
that moves the code phase, and it steps the G1 and G2 generators with it and wraps
at 1,023 chips. The amplitude is smoothed in place inside the partition, because
only the context SRAM holds its old value. A secondary that is not locked is slaved
to its primary, and only enabled and locked secondaries are compared for the spoof
flag.

Slot enables are sampled once, at the start of each epoch, and disabling a primary
disables its whole signal. Software rewrites a slot only while it is disabled. What it
writes before it enables a slot, what it writes again after a sample or core reset, the
outcome of a write to an enabled slot, and the order of every pair of requests that can
meet on one memory or register are given in the Valerian-VPT interface specification,
sections Memory windows and Ordering where requests meet.

Replay path
~~~~~~~~~~~

The path from a ring read to the input register of every lane is exactly four core
cycles, the same in every partition. Only the partition's input port register and
the lane register lie inside ``vpt_part``, so the one model gives the same path in
all four placements.

===== ============================================================ ======================================
Cycle Stage                                                        Placed in
===== ============================================================ ======================================
1     ring port B read, DOUT captured in flops beside the pins     spine centre channel
2     select of the active SRAM, alignment to the epoch's          spine, launch register in the
      sample offset, launch register of the partition              interface band opposite the pin group
3     partition input port register                                ``vpt_part``, at its pins
4     lane input register                                          each lane
===== ============================================================ ======================================

The ring SRAMs read in 6.6 ns at the slow corner and the context SRAMs in 5.2 ns, so
the cycle of an SRAM read holds nothing but the read and the capture flops. The
margins in section Budgets are counted before the capture flop's setup and the 5%
derate.

Loop settings
-------------

Software sets the loop gains and the lock rule in registers (Valerian-VPT interface
specification, section Registers). For signals of the workload's kind, 16 signals of
amplitude 0.5 to 0.7 in noise of sigma 2.0 ahead of the 2-bit quantizer, it should use:

=================== ======= ==================================================
Register            Value   Reason
=================== ======= ==================================================
``LOOP_GAINS``      KP 2,   carrier loop settles in a few epochs; code loop
                    KF 10,  gain 0.04 per epoch with the integral's damping
                    KC 17,  of 0.8; unlocked secondaries follow their
                    KO 14   programmed offsets within 0.05 chip
``AMP_SHIFT``       2       amplitude averaged over about four epochs
``LOCK_THRESHOLD``  400     see below
``LOCK_EPOCHS``     3       see below
``SPOOF_THRESHOLD`` 40,000  95 Hz of carrier Doppler
=================== ======= ==================================================

The lock rule has to separate two levels of a secondary's prompt magnitude
``|PI16| + |PQ16|``. In clean operation it is noise, the cross-correlation of the other
signals and what the subtraction leaves of the primary. Over 10,000 epochs of the
reference model on each of three signal sets (run r16) it averaged about 150, passed
400 in 0.4% to 0.9% of all secondary-epochs and reached 739 at most. A spoofer 3 dB
below its host, half a chip or one chip from it and within the carrier loop's pull-in
of its Doppler (150 Hz), shows 450 to 1,100 on the secondary nearest it.

The threshold of 400 lies at about 2.7 times the clean mean and below the spoofer's
least level by 1 dB or more, so it cannot alone keep clean secondaries unlocked:
one secondary or another passes it in about every second epoch. The
rule therefore asks for three epochs in a row. Clean runs of three or more epochs over
400 were rare in the model runs (r16), and a secondary that did lock on noise stayed
locked for one or two epochs, in one case six. A locked secondary's carrier rate moves
by 16,384 an epoch at most at KF 10, and over those runs it departed from its primary's
by 22,088 at most, so the spoof threshold of 40,000 keeps a margin of 1.8 above the
clean excursions. At one epoch over 400 (the setting of release 1.0's workload) clean
secondaries lock often enough to pass 40,000 within a few hundred epochs, and the
model flags a clean slot after epoch 105.

A spoofer is flagged once its secondary has locked, three epochs, and its carrier loop
has pulled the rate more than 40,000 from the primary's, at least three more. The
spoofer runs of r16 took 5 to 15 epochs at 150 Hz from the host. These are runs, not a
bound: the time to flag depends on the scene and is not limited. The carrier loop has no
frequency discriminator, so a spoofer 300 Hz or more from its host is pulled in slowly
(16 to 29 epochs in those runs), and one more than about 500 Hz away is not seen by a
secondary that follows its primary's carrier.

Sizing
------

The sizing parameter is ``SAMPLES_PER_CYCLE`` (S), the samples that a lane takes
in one core cycle. It is 2, and the other sizes follow from it.

=================================== ============================ ===============================
Quantity                            Rule                         S = 2
=================================== ============================ ===============================
samples in an epoch                 10.23 Msps over 1 ms         10,230
pass length                         ceil(10,230 / S) beats       5,115 (every beat holds 2)
slots per lane, passes in an epoch  10 S                         20
signals per lane                    S                            2
slots in the block                  8 lanes x 10 S               160
ring read per cycle                 4 S bits                     8
core cycles in an epoch             115 MHz over 1 ms            115,000
=================================== ============================ ===============================

10,230 is even, so at S = 2 every one of the 5,115 beats carries two samples and the
last beat is full. A ring word holds 32 bits and the replay takes 8 bits a cycle, so
port B needs a new word only every fourth cycle, and the software ring window reads
in the free cycles.

Choice of S
~~~~~~~~~~~

The plan set S at 4 and estimated 17,000 cells a partition and 13,000 for the top's
own logic. It left trial synthesis free to move S within the range that the
memories allow, to come nearest the partition estimate. The first synthesis (run
r01) gave these counts:

============================= =========== ===========
Netlist of run r01            S = 4       S = 2
============================= =========== ===========
``vpt_part``                  43,263      26,012
``vpt_top``, its own logic    15,836      13,670
============================= =========== ===========

S = 2 is the lowest value in the range and the one nearest 17,000 cells, so it was
chosen. Even there a partition is about 1.5 times the estimate, and the plan's size
was corrected to the synthesized one rather than cut the design to meet the estimate.
As synthesized, the block holds 4 x 26,012 + 13,670 = 117,718 cells and 16 SRAMs. At
S = 2 it tracks 160 slots, which are 16 signals with nine secondaries each.

The memories bound S from above. In a lane's context SRAM each slot takes four words
at ``4j``, of which it uses three, and each primary's second copy takes four more at
``4N + 4g`` (Valerian-VPT interface specification, section Context record). That is
4 x 10 S + 4 S = 44 S words of 256, which is 88 at S = 2 (66 of them hold data) and
allows S up to 5 (220 words). Each loop bank keeps one word per slot, 80 S words of
512, and the correlation bank also keeps two scratch words per lane at ``8N + 2L``,
16 in all. The correlation bank therefore holds 80 S + 16 words, 176 at S = 2. Since
release 1.1 the loop bank also keeps each slot's code loop integral after the loop
words, 160 S words in all, 320 at S = 2, which bounds S at 3.

Epoch work
~~~~~~~~~~

The work of an epoch runs from its first ``pass_start`` to the acknowledge of its
last update, which the ``EPOCH_CYCLES`` register counts, and it must fit in the
115,000 core cycles of one epoch. A pass is made of the 32-cycle lead from
``pass_start`` to the first beat at the partition ports, the 5,115 beats, the lane's
drain ``d`` through its pipeline and write-back, and the reads of ten result words
from each of the eight lanes, each read costing the link's round trip ``r`` on top of
its ten cycles. The next ``pass_start`` waits for the last read (Valerian-VPT
interface specification, section Sample beats). The loop engine processes a pass's
results while the next pass streams, so only the processing ``P`` of the last pass
adds to the epoch::

    W = 20 x (32 + 5,115 + d + 8 x (10 + r)) + P
      = 20 x 5,227 + 20 d + 160 r + P
      = 104,540 + 20 d + 160 r + P

Every data port is registered on both sides of the boundary, so ``r`` is at least
3 cycles (top launch register, partition input register, partition output register,
top capture register). With ``r = 3`` the fixed part is 104,540 + 480 = 105,020
cycles, which leaves 115,000 − 105,020 = 9,980 cycles (8.7%) for ``20 d + P``. The
budget lets the processing of a pass end within the lead and beats of the next one,
32 + 5,115 = 5,147 cycles, so that it never holds up the next result reads. Taking
``P`` at that bound leaves 9,980 − 5,147 = 4,833 cycles, which allows a drain of up
to 241 cycles a pass. Each cycle of round trip beyond 3 takes 8 cycles from that
allowance.

The testbench's workload run (``test=workload``) reads ``EPOCH_CYCLES`` over two
sustained epochs with all 160 slots enabled and measures 106,406 cycles, which
sign-off reports as ``bench_epoch_cycles = 1.0641e+05``. That is 5,320 cycles a pass
on average, 93 more than the fixed 5,227, and it leaves 115,000 − 106,406 = 8,594
cycles (7.5%) of the epoch free. Drain, round trips and processing together take
106,406 − 105,020 = 1,386 cycles of the 9,980 that the budget allows them. The run
does not measure ``d``, ``r`` and ``P`` one by one.

The beats of an epoch come to about 10,230 / S x 10 S = 102,300 cycles whatever S is,
but the lead, the result reads and the drain are paid once a pass, and an epoch has
10 S passes. The work therefore grows with S. At S = 4 the fixed part alone is
40 x (32 + 2,558 + 80) + 320 x 3 = 107,760 cycles. The same bench measured the work
on the RTL built at each S in the range:

====== ================ ==================
S      Epoch work       Margin of 115,000
====== ================ ==================
2      106,406          8,594 (7.5%)
3      108,252          6,748 (5.9%)
4      110,082          4,918 (4.3%)
5      111,872          3,128 (2.7%)
====== ================ ==================

Every S in the range fits the epoch, so the cell count alone decided the choice. The
table is from release 1.0; release 1.1 keeps the work at S = 2 unchanged (106,406
cycles in sign-off's bench), and its loop bank holds S up to 3.

An epoch spans 1,280 ring words at most (10,236 / 8 rounded up, starting at sample
6 of a word). The writer comes back to its first word 3,072 words after it, so a
complete epoch stays in the ring for another 1,792 words, 14,336 samples or 1.40 ms.
With the work under 1 ms the sequencer is idle whenever an epoch completes, so each
replay ends at most 1 ms after its epoch is complete and at least 0.40 ms before its
words are overwritten. An overrun therefore cannot happen at the 8.70 ns core period.
The testbench's overrun run (``test=overrun``) slows ``core_clk`` to 25 ns, where an
epoch's work outlasts two epochs of samples, to check that a waiting epoch is replaced
and that clearing ``RUN`` drops it.

Memories
--------

Every SRAM sits behind a wrapper, which ties the BIST inputs off, ties ``A_DLY`` and
``B_DLY`` to 1, registers address and data at the inputs and captures DOUT in flops
placed next to the pins. Sizes are from the kit's LEF views, and words used are at
S = 2.

============ ================================= ===== ============ ================ ============== ===============================
Memory       Macro                             Count Level        Size (um)        Words used     Ports
============ ================================= ===== ============ ================ ============== ===============================
sample ring  RM_IHPSG13_2P_512x32_c2_bm_bist   6     ``vpt_top``  685.49 x 219.77  3,072 of 3,072 A writes, B reads, both on
                                                                                                  ``core_clk``
loop store   RM_IHPSG13_1P_512x64_c2_bm_bist   2     ``vpt_top``  784.48 x 191.34  176 and 320    loop engine, then software
                                                                                   of 512
lane context RM_IHPSG13_1P_256x64_c2_bm_bist   8     ``vpt_part`` 784.48 x 118.78  88 of 256      lane, then loop updates, then
                                                     (2 each)                                     software
============ ================================= ===== ============ ================ ============== ===============================

Clocks, resets and modes
------------------------

The block has three clocks, ``core_clk`` (125 MHz), ``sample_clk`` (10.23 MHz) and
``hclk`` (60 MHz), all asynchronous to each other. There is no divided or generated
clock. A partition sees ``core_clk`` on its ``clk`` port. The sample FIFO, the
AHB-Lite request and acknowledge handshake and the reset and ready levels that go
with them are the only paths between domains, and every synchronizer sits behind a
wrapper.

Each domain has its own active-low reset, and what each does alone, its minimum
length and the first transfer that a port accepts after it are given in the
Valerian-VPT interface specification, section Clocks and resets. The points that
shape the logic are these:

- ``core_rst_n`` and ``sample_rst_n`` assert asynchronously and release through a
  two-flop synchronizer, which ``test_mode`` bypasses. The partition's ``rst_n`` is
  the top's synchronized core reset, used as an asynchronous reset inside the
  partition and timed by recovery and removal.
- A core reset resets the sample FIFO as one unit. A sample reset never resets the
  FIFO's write pointer. Its level is synchronized into ``core_clk``, on assertion and
  on release, and acts there as a synchronous flush of the read side and a restart
  of the epoch count, so no core-clock flop that feeds the ring writer is cleared
  asynchronously by the sample domain.
- ``hresetn`` resets the AHB-Lite slave directly, without a synchronizer, because
  AHB releases it synchronously to ``hclk``. Its recovery and removal are timed at
  the port, so the slave answers from the first ``hclk`` edge after the release.
- A core-ready flag, synchronized into ``hclk``, is low while the core domain is in
  reset. While it is low the slave raises no request and ends every transfer with
  the two-cycle ERROR response. Both ends of the handshake return to idle on either
  reset, and a new request waits until the acknowledge has been seen low.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and each clock runs at 20 MHz from its own port. Scan is full, and each chain
stays in one clock domain, so no lock-up latches are needed. Every partition has
four chains, which the top wires straight to its own ports, and the top adds four of
its own (two on ``core_clk``, one on ``sample_clk`` and one on ``hclk``). Clock gates
are ``sg13g2_slgcp_1`` behind a wrapper, held open by ``scan_en`` on their test pin. They stop each
lane's datapath clock between passes and for disabled slots, the loop engine's
clock while it is idle, and the clock of every register group that holds its value
(Clock gating, below). ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` reach
their loads in a partition through buffers only, because a scan flop on any of them
would be shifted along with the chains.

Speed grades
~~~~~~~~~~~~

One layout serves two core clock plans. It is closed and signed off at 125 MHz (8.00 ns)
at the slow corner, and the 115 MHz grade (8.70 ns, the longest period allowed) is the
same layout timed flat at the longer period, with 0.7 ns more on every internal path.
The constraints take the period from ``constraints/vpt_period.sdc``, 8.00 ns unless
``CORE_PERIOD`` gives another, and every figure that follows from it is derived there:

============================================= ================================= =================
Figure                                        Rule                              8.00 ns / 8.70 ns
============================================= ================================= =================
partition link budget, each side              (period − 0.26) / 2, to 10 ps     3.87 / 4.22 ns
scan port budget in ``func``                  the link budget                   3.87 / 4.22 ns
crossing and reset input bound                one core period                   8.00 / 8.70 ns
interrupt outputs, time left inside           period − 0.26 − 4.3               3.44 / 4.14 ns
ring SRAM read, after 6.6 ns at slow          period − 0.26 − 6.6               1.14 / 1.84 ns
context SRAM read, after 5.2 ns at slow       period − 0.26 − 5.2               2.54 / 3.24 ns
epoch work of 106,406 cycles                  against 1 ms                      0.851 / 0.926 ms
============================================= ================================= =================

The sample (44 ns), AHB-Lite (8.0 ns on ``hclk``) and scan shift budgets (24.8 ns at
20 MHz) do not depend on the core period. The hold sides of the link budgets allow the
other level's register 0.2 ns from the mean clock arrival at either grade, since hold
does not depend on the period.

Clock gating
~~~~~~~~~~~~

Release 1.2 gates the clock of every register group that holds its value in most
cycles of the workload, because a scan flop's clock pin draws about 4.6 uW at 115 MHz
whether its data changes or not. In release 1.1, 3,164 of the top's 3,215 flops and
2,096 of the partition's 2,595 changed in fewer than one cycle in ten, and most of
those outside the lanes were clocked in every cycle (Valerian-VPT run records, run
r21). Pipeline stages of the lane's sample path load a new value in every cycle of a
pass and keep the lane's gate only.

Every gate is a ``vpt_clock_gate`` (``sg13g2_slgcp_1``) whose test pin is ``scan_en``,
so every gate is open in ``shift`` and each chain shifts through gated flops as
through free ones. The gate latches its enable while the clock is low and is timed by
the library's clock-gating check at its clock pin, so an enable has a full period,
less the gate's lead on its flops and the clock uncertainty. Enables may therefore
be combinational, and sign-off times them in both modes at both corners.

A group is gated on the condition under which its RTL loads a new value. Where a
register loads in every cycle but its value is only read under a qualifier, the
enable is that qualifier and the register keeps its old value in the other cycles.
That is allowed only where nothing reads the value outside the qualifier. Flops with
an asynchronous reset are reset whatever the gate does. A synchronous clear of a
group (``state == IDLE``, a stream flush and the like) is part of its enable, so a
reset in mid-pass or an abort leaves every gated group as the ungated RTL would. The
following stay on their free clock:

- pulse and valid flops that reload from a condition in every cycle, since gating
  them by that condition would hold them high (epoch and pass starts, overrun,
  acknowledges, the valid bits of a pipeline, the interrupt outputs),
- the enable flops of each SRAM wrapper, which the SRAM samples in every cycle,
- every flop of a synchronizer, and every core-clock enable is taken from the core
  side of the host handshake,
- the link registers at the partition boundary (``vpt_launch``, ``vpt_ctx_link`` and
  the partition's port registers), which the clock tree keeps on their partition's
  branch so that one partition model holds in all four placements.

============================ ============================================== ===================================
Group                        Enable (loads when)                            Level
============================ ============================================== ===================================
SRAM wrapper inputs          a read or write request (data: a write)        context, ring and loop SRAMs
SRAM wrapper outputs         the cycle after the SRAM's read edge           context, ring and loop SRAMs
                             (a ``read_done`` flop)
context unit                 an accepted operation, a read-data step        partition
slot constants of a lane     slot start, slot word loads, finish and the    partition
                             offset wrap, each with the lane's gate
correlator sums              a clear, a finish, ``RUN`` or ``DRAIN``        partition
software registers           a write to the register, or its status event   top (``vpt_regs``)
host bridge and AHB slave    a request seen, a completion, a data phase     top (``core_clk`` and ``hclk``)
ring writer                  a stream word or a stream flush                top
ring reader, pass sequencer  a replay start or an active replay, a window   top
                             request, an epoch begin or a pass step
============================ ============================================== ===================================

Inside a lane a gate takes the free clock and an enable that includes the lane's own
``lane_clock_on``, so no gate sits behind another and every flop has at most one gate
ahead of it. A gate is placed beside the registers that it drives and the tree below
it is built from the gate. Its own delay of about 0.25 ns at the slow corner is taken
out of the flops' tree below it, so that gated and free flops meet the same skew
target, which the flat skew check measures over every flop of both levels. The loop
engine's gate, the lanes' gates and the pass sequencer's gate stay as they are. The
design review of the plan (rows G1 to G12 of the Valerian-VPT design review) lists the
cases that shaped these rules.

Floorplan
---------

The figures in this section come from the netlist of the first synthesis (run r01)
and the first placement (run r02), both at S = 2. The outline is frozen with the RTL.

Partition
~~~~~~~~~

The partition is a 2:1 rectangle sized for 53% utilization, counting its standard
cells and both context SRAMs over the core area. The netlist of run r01 is this:

::

    cells            26,012, of which 2,597 are registers (24,946 without buffers)
    area             536,329 um2, both context SRAMs included
    SRAMs            2 x 784.48 x 118.78 um2 = 186,361 um2
    standard cells   536,329 − 186,361 = 349,968 um2, about 13.5 um2 a cell

The floorplan stage counts every flop at the area of its scan twin, because the twins
replace the flops before placement. It divides the total by 0.53, rounds the height
of a 2:1 core to whole rows of 3.78 um, and adds one row above and below and 13 sites
(6.24 um) at each side as margins. Run r02 gave:

::

    core rows        195 x 3.78 = 737.10 um
    die              197 x 3.78 = 744.66 um high, 2 x 744.66 = 1,489.32 um wide
    core width       (1,489.32 − 2 x 6.24) / 0.48 gives 3,076 whole sites, 1,476.48 um
    core area        1,476.48 x 737.10 = 1,088,313 um2

The netlist fills 52.8% of that core, and the rounding to whole rows takes it 0.2%
under the target. The plan's estimate of 17,000 cells at 21 um\ :sup:`2` a cell came
to 357,000 um\ :sup:`2`, more than the 349,968 um\ :sup:`2` that the 26,012
synthesized cells take before scan, so the outline grew only from the plan's
1,436 x 718 um to 1,489.32 x 744.66 um although the cell count is 1.5 times the
estimate.

Run r03 then showed that the clock tree, timing repair, the scan-enable tree, hold
cells and antenna diodes add 6.5% to the cell area, which took the finished partition
to 55.07%. The floorplan stage therefore multiplies the cell area by 1.065 before it
divides by 0.53, so that the finished layout, not the netlist, lands on the target.
With the netlist of r01 that gives, in the release run r07:

::

    cells after layout   387,730 x 1.065 = 412,932 um2 (flops at their scan twins)
    core area            (412,932 + 186,361) / 0.53 = 1,130,743 um2, 1,133,385 um2 in whole rows
    die                  1,519.56 x 759.78 um = 1,154,531 um2

The partition is 3.9% larger than in r02 and 5.8% wider than the plan's 1,436 um.

Two context SRAMs side by side would need 2 x 784.48 = 1,569 um, more than the
partition's width, so they are stacked face to face at the north-centre. The upper
one faces south and the lower one is mirrored to face north, with an 80 um channel
between them that holds both wrappers' flops. The pair is 2 x 118.78 + 80 = 318 um
tall and leaves (1,476.48 − 784.48) / 2 = 346 um of core on each side. Lane 0 fills
the west half and lane 1 the east half as mirror images. Every pin is on the south
edge in the master orientation, and the port registers and the clock pin sit at its
middle. At S = 2 the partition has 149 pins (Valerian-VPT interface specification,
section Partition ports), fewer than one for every 10 um of the 1,489 um edge.
Signals route on Metal1 to Metal5.

The outline is frozen. Release 1.2's gated netlist is about 1% smaller and would have
shrunk a die sized from the netlist to 1,512 x 756 um, which moves the whole top, so
the floorplan keeps 1,519.56 x 759.78 um and reports the utilization that the netlist
plans (52.2%, within a point of the target). About 300 wires leave the SRAM channel by
its two ends and turn round the lower SRAM's corners, where every lower metal is
blocked over the SRAMs. The rows therefore stop 20 um short of the pair's ends, which
keeps a TopMetal1 strap's via stacks out of the turn, and the rows beside each end
and 60 um below the corners take cells at 45% density over 80 um. Left free, the
first placement sometimes split the lanes north and south of the SRAMs, and global
route then overflowed by 40 to 300 tracks at the pair's ends. Each lane's registers,
and the logic nearer to them than to anything else, are therefore fenced west and
east of the SRAMs for the first placement, and the wrappers' flops are fenced into the
channel. The fences come down before the timing-driven placement, which keeps the
split, so no later buffer has to join one.

Between 407 and 450 nets leave the channel by its ends, and a TopMetal1 strap crosses
each end. Where the channel's rows ran through, each strap dropped a via stack onto every
rail of its net and took two or three of the 22 horizontal tracks of a global-route tile,
and seven of eight place seeds overflowed there by 1 to 10 tracks at 8.00 ns. The rows
are therefore cut at both ends of the pair, from 20 um beside it to 80 um inside the
channel, and global route ends with no overflow at place seeds 1 to 8 (run r28).

Top
~~~

The top is a 3:2 rectangle of height H. The front end's synthesizer sits at its
south-west corner, and a square keep-out of H/5 on a side there takes no cells,
macros or signal routes. Only the TopMetal2 supply straps pass over it. The partitions stand in two rows with a horizontal
spine between them. The north copies (``u_part0`` west, ``u_part1`` east) are
placed R0 with their pins facing south, and the south copies (``u_part2`` west,
``u_part3`` east) are mirrored (MX) to face north. Both columns start east of the
keep-out and stand 30 um apart at most, so the four copies are mirror images about
the spine's centre line and about the gap between the columns. The width holds the
keep-out, a 20 um gap after it, two partitions, the channel between the columns and
a 20 um margin at the east edge, and the height is a whole number of rows::

    W = 1.5 H = H/5 + 20 + 2 x 1,489.32 + 30 + 20
    1.3 H = 3,048.64 um, so H = 2,345.11 um
    H in whole rows: 621 x 3.78 = 2,347.38 um, W = 1.5 H = 3,521.07 um
    keep-out = H/5 = 469.5 um
    spine = H − 2 x 744.66 − 2 x 20 = 818 um

The columns stand on the site grid. The west column starts at the first site 20 um
east of the keep-out, at 489.60 um, and the east column at the last site that keeps
the channel within 30 um, at 2,008.80 um, so the channel is
2,008.80 − 489.60 − 1,489.32 = 29.88 um. These are the figures of run r02.

The spine holds two rows of top SRAMs facing each other across a centre channel. Each
row has three ring SRAMs from the west, 70 um apart, and one loop SRAM that ends 60 um
short of the east edge, which leaves the host pins a strip of rows to reach the channel.
The SRAMs are 219.77 um (ring) and 191.34 um (loop) tall, so the two rows take 440 um of
the spine's height and leave 378 um for the centre channel and the two interface bands.
Between the third ring SRAM and the loop SRAM lies the engine block, 471 um wide: the loop
engine, the control and status registers, the host interface and the pass sequencer.
They exchange most of their wires with one another, with the loop SRAMs' wrappers and
with the interface bands, and the pass sequencer samples its slot enables from the
registers. Release 1.2 kept them at the east end of the spine, beyond the loop SRAMs, and
at 8.00 ns its worst path ran 1.9 mm from the loop engine to ``u_part0``'s link (run r25).
In the middle of the spine the western links are 0.8 mm away, and the block's clock taps
hang one feed east of the H's centre instead of four (run r31).

The centre channel holds the ring writer and reader, the sample FIFO and the SRAM
wrappers' flops beside the pins. The spine's edges are the interface bands, which hold
each partition's launch and capture registers opposite its pin group. Context and
correlation links run along the bands to the engine block, so only the replay stream, the
clock branches, ``rst_n`` and the scan signals cross an SRAM row, besides the samples from
the front end to the FIFO, which cross the lower row at its west end. At S = 2 the replay
stream is 20 bits a partition (10 bits of samples and valid bits, 10 bits of pass
control). Metal5 runs east to west, so these crossings use TopMetal1 or the gaps between
SRAMs. The sample front end sits in the corner above the keep-out, next to its pins, and
so do the core reset synchronizer and its test-mode mux. In scan shift that mux passes
``core_rst_n`` to every register of both levels, so it must stand by the reset pin: left
to the placer it went to the east end, and the reset crossed the die and came back to the
western partitions (run r14).

Most wires between the channel and the engine block pass the channel's mouth at the third
ring SRAM, so the block keeps 40 um from the ring SRAMs (20 um from the loop SRAMs), and
its first 100 um take cells at 45% density (run r13). With 20 um there, global route
overflowed 20 edges at the mouth (run r31). The corridors between the SRAM rows and the
partitions take cells at 25% density outside the interface bands and the block.
Synthesis keeps module names on registers only, so the block's fence takes its units'
registers and every gate on their register paths.

The top's own logic synthesized to 13,670 cells (run r01). At the partition's
13.5 um\ :sup:`2` a cell that is about 184,000 um\ :sup:`2`, an estimate that
borrows the partition's average. The spine is about 3,481 x 818 = 2,847,000
um\ :sup:`2`, of which the eight SRAMs take 1,204,000, so the top is set by the
partitions and the SRAM rows rather than by its logic.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in the base layers, so that a late fix can be made in
metal alone. They come in clusters of one mix, chosen for what a control fix in this
design needs: a new register bit with its hold-or-load mux, a gate or two of decode,
and a buffer or inverter to drive or invert a net.

=========================== ===================== =============================================
Kind                        Cell                  In a cluster
=========================== ===================== =============================================
scan flip-flop, async reset ``sg13g2_sdfrbpq_1``  2
2:1 mux                     ``sg13g2_mux2_1``     2
NAND2, NOR2                 ``sg13g2_nand2_1``,   1 each
                            ``sg13g2_nor2_1``
inverter                    ``sg13g2_inv_1``,     1 each
                            ``sg13g2_inv_4``
buffer                      ``sg13g2_buf_2``,     1 each
                            ``sg13g2_buf_8``
AOI21, OAI21                ``sg13g2_a21oi_1``,   1 each
                            ``sg13g2_o21ai_1``
tie cells                   ``sg13g2_tielo``,     3 and 1, the cluster's own
                            ``sg13g2_tiehi``
=========================== ===================== =============================================

Every input is tied from the cluster's own tie cells and every output is open, except
that the flops sit on the level's root core clock and scan enable and take their place
in the scan chains. A flop's reset pin is tied high, and a fix moves it to the nearest
leaf of the reset tree. The spares are placed after the first global placement, ahead
of stitching and the clock tree, so the tree clocks the flops like any other sink. They
are fixed in place (FIRM), and the combinational spares are kept out of repair and hold
fixing, so they draw only leakage.

The count follows the logic that a fix is likely to touch. The core is cut into 50 um
bins, and a bin is control where at least half of its registers belong to control
logic: at the top the engine block's units (loop engine, register file, host interface,
AHB slave, pass sequencer) and the context links, in the partition each lane's state,
tag, request and drain counters and SRAM bases, and the port logic of the context unit,
the result path and the pass inputs. A level gets clusters for 3% of the cells in its
control bins and 0.25% of the rest, and then more control clusters until every control
register lies within 150 um (top) or 175 um (partition) of one. Timing-driven placement
moves registers by up to 80 um afterwards, so the routed level must keep every control
register within 250 um of a spare flop and a spare mux. Each cluster goes to the cell
farthest from every cluster so far, which spreads them evenly.

=============================== =============== =============== =========================
Figure (run r37)                ``vpt_top``     ``vpt_part``    Rule
=============================== =============== =============== =========================
control bins' cells             9,973           1,599           at the first placement
other cells                     3,200           23,569
clusters by share               19 + 1          3 + 4           3% and 0.25%
clusters placed                 33              10              with the distance rule
spare flops and muxes           66 and 66       20 and 20       two each a cluster
other spare gates               33 of each kind 10 of each kind one each a cluster
spare area                      9,041 um2       2,740 um2
share of standard-cell area     2.30%           0.67%
largest distance, routed        229 um          184 um          at most 250 um
=============================== =============== =============== =========================

The partition's spares take 0.24% of its core, and its utilization stays under 53%.
``make spares`` checks these rules on each routed level and draws where the clusters
sit.

Clock tree
----------

The clock is the main risk of the block. Flops, the ring SRAMs and each partition's
context SRAMs sit at very different insertion delays, links cross the partition
boundary in both directions, and the south-east copy, beyond the keep-out, is the
farthest from the root. Skew that helps setup on a link in one direction costs hold
on the link in the other at the fast corner, so every boundary link stays a plain
flop-to-flop path and balance its two ends rather than skew them.

The root is ``core_clk`` on the west edge above the keep-out. One trunk runs from it
into the spine's centre channel and east to the point midway between the partition
columns, where an H splits it to the four partition clock pins with equal wire.
Every branch is built to the latency of the farthest copy. Each partition's own
tree starts at its south-edge clock pin, and the top's flops are balanced to the
partitions' mean flop arrival. The partition's timing view gives only the delay to its
latest flop, so its abstract session also writes the mean, 0.138 ns earlier at slow;
aimed at the latest flop, the top's flops came out 0.23 ns after the partitions' and flat
skew was 0.488 ns at 8.00 ns (run r31). The top's launch and capture registers of a
link sit on the branch next to their partition's clock pin, so the skew on a link
stays small.

SRAM clock pins are tapped about 0.8 ns earlier than the flops at the slow corner,
and about 0.4 ns at the fast corner, because the SRAM inputs need up to 1.0 ns of
hold at the slow corner and 0.4 ns at the fast one. The early tap also gives time to
the SRAM read paths. An SRAM input that still lacks hold gets a delay cell. Hold on a
link into a partition is fixed inside the partition, so that one model holds in all
four placements.

Clock gates sit at the level of the tree that brings their flops to the others'
latency. In the partition the tree builder hangs each gate on a leaf like a flop and
balances the tree below it on placement estimates, but the wrappers' gated flops sit in
the SRAM channel, whose clock wires run round the SRAMs, and came out up to 0.3 ns
late. After the tree is built, each gate whose flops are late on the global routes
moves two repeaters up the tree, as long as the net there stays within the fanout
limit of 8, and a gate left early takes delay cells ahead of its clock pin. The aim is
the median over the gated groups and the free flops, since the lanes' two gates hold
two thirds of the flops and would pull a plain mean towards them. At the top every
gate of ``core_clk`` hangs on a gate tap of its own side of the channel and feed, at
most eight to a tap, and is balanced like a tap group. The gated nets of ``hclk`` and
``sample_clk`` get trees of their own.

The synchronized resets are distributed by trees of their own, built after the first
placement. The loads of each reset net are grouped by place into eights, a buffer
sized for its load goes to each group's centre, and so on level by level to the
root, with repeaters on any branch longer than 500 um. The trees are kept out of every
later repair. Left to electrical repair, the top's core reset grew into chains of up
to 47 buffers, and a full build of release 1.1's function missed recovery by 1.41 ns
(run r20).

The targets are an insertion delay of 4.2 ns at most at the slow corner, against the
limit of 5.1 ns, and a skew of 0.4 ns at most over all flops of both levels, against
the limit of 0.6 ns. Port budgets count from the mean clock arrival at each level's
registers, so the block's mean core clock latency is handed to chip integration at
both corners.

Power
-----

Each level has its own grid. The partition has Metal1 rails, Metal5 stripes that also
cross the SRAMs' Metal4 supply pins, and TopMetal1 stripes that are its supply pins.
The top has its own Metal1 rails, Metal5 stripes over its eight SRAMs to reach their
Metal4 supply pins, TopMetal1 stripes outside the partitions, and TopMetal2 stripes
across the whole outline, the keep-out included. TopMetal2 carries power only and drops onto
the partitions' TopMetal1 pins.

The drops of the two levels add, so the 3% static limit per rail is shared out as
1.5% for the top and 1.5% for the partition. Over the SRAM rows TopMetal1 is the only
layer that runs upright and Metal5 the only one that runs along, and signals need both
there, so the top spaces its straps on them out to twice the partition's pitches:
TopMetal1 every 151.2 um and Metal5 over the SRAMs every 40 um.

Each level's drop is read on the feed that the level above gives it. The partition is
fed over its TopMetal1 pins, which the top's TopMetal2 straps cross every 100 um. The top
is fed only at both ends of its TopMetal2 straps, on the west and east edges where the
chip's grid joins them, so the drop along each 3.6 mm strap counts in the top's share.
On that feed the top reads 0.13% and the partition 0.04% on the worse rail (runs r34
and r32).

The block's power is that of sign-off's workload run at the signed-off core period on the
final netlists, with the top counting each partition at its own run's figure. Release 1.1
drew 74.31 mW at 115 MHz, 61% of a partition's power in its flops, most of them clocked in
every cycle while holding (run r21). With the clock gates of release 1.2 the block drew
51.60 mW at 115 MHz (run r24). Release 1.3 draws 54.09 mW at 125 MHz, 11.28 mW in each
partition and 8.95 mW in the top's own cells and SRAMs (run r32), 4.8% more for 8.7% more
clock, since the tie cells' buffers and some hold cells are gone. The target is 59.4 mW,
20% below release 1.1, at either grade. The SRAMs themselves draw under 0.4 mW
in all, so the power is in the clock pins, the clock trees and the lanes' datapaths.

TopMetal2 shapes keep 5 um apart wherever one of them is wider than 5 um and they run
side by side for more than 50 um, in stripes and rings too. This is the kit's TM2.bR
rule, and it is measured on the final layout.

Budgets
-------

============================== ================================================= ===========================
Budget                         How it is spent                                   Margin
============================== ================================================= ===========================
ring SRAM read at slow         6.6 ns read, DOUT captured beside the pins        1.14 ns of 8.00 − 0.26
context SRAM read at slow      5.2 ns read, DOUT captured beside the pins        2.54 ns of 8.00 − 0.26
partition link, each side      (8.00 − 0.26) / 2                                 3.87 ns
ring read to lane input        4 cycles in every partition                       none, fixed
insertion delay                4.2 ns target                                     0.9 ns of 5.1
flop skew, flat                0.4 ns target                                     0.2 ns of 0.6
SRAM input hold                taps 0.8 ns early (slow), 0.4 ns (fast)           delay cells where short
hold buffers                   about 2% of standard-cell area (estimate)         about 8% of the area
static IR drop                 1.5% top, 1.5% partition                          none, shared out
partition utilization          52.74% of the core of the frozen                  0.26%
                               1,519.56 x 759.78 um outline, spares counted
                               (run r38)
channel between partitions     29.88 um between the columns (run r02)            0.12 um
epoch work                     106,406 cycles (``test=workload``)                8,594 cycles (7.5%)
============================== ================================================= ===========================

Targets
-------

All of these hold flat, on extracted parasitics across both levels, with one
partition model in all four placements.

=================================================== ================================================================
Target                                              Limit
=================================================== ================================================================
core clock at slow, 1.08 V, 125 C                   125 MHz (8.00 ns); 115 MHz (8.70 ns) on the same layout
setup uncertainty, hold uncertainty                 260 ps, 50 ps
hold                                                met at the fast corner as well
sample clock, fabric clock (``hclk``)               10.23 MHz and 60 MHz, each asynchronous
sample input delay                                  44 ns
AHB-Lite input and output delay                     8.0 ns
interrupt output delay, on ``core_clk``             4.3 ns
core clock skew over all flops of both levels       0.6 ns
insertion delay to any flop or SRAM clock pin       5.1 ns
hold buffers                                        under 10% of standard-cell area
partition utilization                               53%
plain channels between partitions                   30 um wide at most
static IR drop                                      3% per rail
ring read to every lane input                       4 core cycles at most, equal in all partitions
epoch work                                          115,000 core cycles
scan shift                                          20 MHz on every clock
=================================================== ================================================================

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The outlines that 53%
partition utilization gives with the frozen RTL are these (run r07):

=========== =================================== ================
Level       Die                                 Die area
=========== =================================== ================
vpt_part    1,519.56 x 759.78 um (2:1)          1,154,531 um2
vpt_top     3,589.11 x 2,392.74 um (3:2)        8,587,807 um2
=========== =================================== ================

The top's keep-out is 478.5 um on a side and its spine 833 um tall. A later change to
the RTL needs a reason from a report, a review or a failing test, and is recorded
with it in runs/.

