Valerian-VPT interface specification
=====================================

Valerian-VPT records 2-bit complex baseband into a ring of SRAMs and replays each
1 ms epoch to eight correlator lanes, two in each of four ``vpt_part`` partitions.
Every lane correlates one slot per pass, and a loop engine at the top closes the
carrier and code loops of every slot once per epoch. This document gives what
is seen at the ports, in the registers and in the memory windows, and the
arithmetic that the reference model repeats bit for bit.

The sizing parameter ``SAMPLES_PER_CYCLE`` (S) sets the samples a lane takes per
core cycle. Trial synthesis fixed it at 2 (see the specification, section Sizing),
and the figures below are given for any S from 2 to 3 with the values at S = 2 in
parentheses.

=================================== ============================= ==========
Quantity                            Rule                          S = 2
=================================== ============================= ==========
slots per lane, passes per epoch    ``N = 10 S``                  20
slots in the block                  ``8 N``                       160
beats per pass                      ``B = ceil(10230 / S)``       5,115
samples in the last beat            ``10230 - S (B - 1)``         2
=================================== ============================= ==========

Clocks and resets
-----------------

=============== ========= ========== =================================================
Clock           Period    Shift mode Logic
=============== ========= ========== =================================================
``core_clk``    8.00 ns   50 ns      ring, sequencer, loop engine, registers, partitions
``sample_clk``  97.75 ns  50 ns      sample front end, write side of the sample FIFO
``hclk``        16.67 ns  50 ns      AHB-Lite slave
=============== ========= ========== =================================================

The three clocks are asynchronous to each other. Every reset is active low. ``core_clk``
may also run at the 115 MHz grade (8.70 ns), which the same layout meets.

Release 1.2 gates the clocks of register groups that hold their values in most
cycles, in the top, the partitions and the AHB slave (Valerian-VPT specification,
section Clock gating). Nothing in this document changes with it: every port, register,
memory window and response keeps the cycle behaviour of release 1.1, which the same
testbench checks. A register behind a gate keeps its value until its next load, so the
SRAM wrappers now hold address and data while their SRAM is idle. Every gate is held
open while ``scan_en`` is 1.

================= ================================================================================
Reset             Effect when asserted alone
================= ================================================================================
``core_rst_n``    Asynchronous assertion, release through a two-flop synchronizer on ``core_clk``.
                  Every core-domain register of the top and of the partitions (``rst_n``) returns
                  to its reset value, so slot enables, gains, flags and counters are cleared and
                  software must program them again. SRAM contents are kept, the code loop
                  integrals too, except a word being written when ``core_rst_n`` asserts, which
                  is undefined (section Memory windows). The sample FIFO is
                  reset as one unit, the ring write address returns to 0 and the sample stream
                  restarts. The core-ready flag falls, so the AHB slave answers ERROR.
``sample_rst_n``  Asynchronous assertion, release through a two-flop synchronizer on
                  ``sample_clk``. The front end drops its partial word. Its level is also
                  synchronized into ``core_clk`` (both edges) and acts there as a synchronous
                  clear: the FIFO read side is flushed and the epoch sample count restarts, so
                  the partial epoch is dropped. The ring write address keeps its value, so an
                  epoch being replayed is not disturbed. ``STREAM_BASE`` takes the new stream's
                  base and ``STREAM_WORDS`` reads 0 by the fourth ``core_clk`` edge after
                  ``sample_rst_n`` falls.
``hresetn``       Resets the AHB slave directly, without a synchronizer, because AHB releases it
                  synchronously to ``hclk``; recovery and removal are timed at the port. The core
                  domain is not affected. A transfer that was outstanding is either performed
                  once, whole, or not at all.
================= ================================================================================

Each reset must be held low for at least 400 ns with all three clocks running.
That covers four ``sample_clk`` periods, so the sample FIFO and the host handshake
clear across the slowest clock. With ``test_mode`` at 1 the synchronizers are
bypassed and each reset acts straight from its port.

No port accepts a transfer while the logic behind it is in reset. Samples are
dropped while ``sample_rst_n`` or ``core_rst_n`` holds either side of the FIFO in
reset. AHB transfers get the two-cycle ERROR response while the core is in reset
and until the core-ready flag has been synchronized back into ``hclk``
(at most two ``core_clk`` plus three ``hclk`` cycles after ``core_rst_n`` rises).
The AHB slave itself answers from the first ``hclk`` edge after ``hresetn`` rises.

Top-level ports
---------------

================== ===== ====== ============ ====================================================
Port               Dir   Width  Clock        Function
================== ===== ====== ============ ====================================================
``core_clk``       in    1                   core clock, 125 MHz (115 MHz grade: 8.70 ns)
``core_rst_n``     in    1      async        core reset
``sample_clk``     in    1                   sample clock, 10.23 MHz
``sample_rst_n``   in    1      async        sample reset
``sample_i``       in    2      sample_clk   in-phase sample code
``sample_q``       in    2      sample_clk   quadrature sample code
``hclk``           in    1                   AHB clock, 60 MHz
``hresetn``        in    1      hclk         AHB reset
``hsel``           in    1      hclk         AHB-Lite slave select
``haddr``          in    16     hclk         byte address
``htrans``         in    2      hclk         transfer type
``hwrite``         in    1      hclk         write
``hsize``          in    3      hclk         transfer size, only 3'b010 is accepted
``hwdata``         in    32     hclk         write data
``hready``         in    1      hclk         bus ready
``hrdata``         out   32     hclk         read data
``hreadyout``      out   1      hclk         slave ready
``hresp``          out   1      hclk         1 for ERROR
``irq_epoch``      out   1      core_clk     epoch-done interrupt, registered
``irq_spoof``      out   1      core_clk     spoof interrupt, registered
``scan_en``        in    1                   scan shift enable, also holds every clock gate open
``test_mode``      in    1                   bypasses the reset synchronizers
``scan_in``        in    20                  chain inputs
``scan_out``       out   20                  chain outputs
================== ===== ====== ============ ====================================================

Chains 0 to 15 are the partitions' (chain ``4p + c`` is chain ``c`` of ``u_part<p>``),
wired straight through the top. Chains 16 and 17 hold the top's ``core_clk`` flops,
chain 18 its ``sample_clk`` flops and chain 19 its ``hclk`` flops. In the RTL the
top's own scan outputs are tied low; the chains are stitched in the layout flow.

Samples, stream and epochs
--------------------------

A sample code ``b`` on ``sample_i`` or ``sample_q`` stands for the value ``2b - 3``
(codes 0 to 3 give -3, -1, +1, +3). One sample is taken on every rising edge of
``sample_clk``.

Once the front end sees the FIFO read side ready, the next sample it captures is
stream sample 0. Stream sample 0 is presented within six ``sample_clk`` cycles of the
later release of ``core_rst_n`` and ``sample_rst_n``, and ``STREAM_WORDS`` counts a word
within two ``sample_clk`` cycles of its last sample. Eight samples form a 32-bit word,
oldest in the low bits: bits ``4k+1:4k`` hold the I code and bits ``4k+3:4k+2`` the Q
code of sample ``k``.
Epoch ``e`` is stream samples ``10230e`` to ``10230e + 10229``. Because 10,230 is
not a multiple of 8, an epoch starts at sample offset ``(10230e) mod 8`` of a word.

The ring writer stores stream word ``w`` at ring address ``(base + w) mod 3072``,
where ``base`` is the ring write address when the stream started. Ring address
``r`` is row ``r mod 512`` of ring SRAM ``r / 512``. The ring holds 24,576 samples
(2.40 ms). Epoch ``e`` is complete once the word that holds its last sample is
written.

An epoch that completes while ``CTRL.RUN`` is 1 waits to be replayed; one that
completes while it is 0 is dropped, and clearing ``RUN`` drops a waiting epoch.
The sequencer starts the waiting epoch when it is idle and ``RUN`` is 1. If an
epoch completes while another is still waiting, the newer one takes its place and
the older counts once in ``OVERRUN_COUNT``. An epoch that was waiting at a sample
reset is still replayed, since its samples are intact. The epoch parity
``p`` is bit 0 of ``EPOCH_COUNT`` (epochs processed since reset), not of the
stream's epoch number, so a skipped epoch cannot leave a primary on a stale copy.

An epoch's work is ``N`` passes. Pass ``j`` (0 to ``N - 1``) processes lane-local slot ``j``
on every lane. The slot enables are sampled once, when the epoch starts. The
epoch's work ends when the last update of its last pass has been acknowledged;
then ``EPOCH_COUNT`` increments, ``EPOCH_CYCLES`` takes the core cycles from the
first ``pass_start`` to that point, and ``IRQ_STATUS.EPOCH_DONE`` is set.

Slots and roles
---------------

Lane ``L`` (0 to 7) is lane ``L mod 2`` of partition ``L / 2``. Its slots are
global slots ``s = NL + j``. Slot ``j = 10g + k`` serves signal ``g`` (0 to ``S - 1``).
``k = 0`` is the signal's primary and ``k`` from 1 to 9 are its secondaries.

A slot's effective enable is its own ``SLOT_ENABLE`` bit AND that of its primary,
both as sampled at the epoch start. A disabled slot gets no context load, no
write-back, no update and no spoof comparison.

Registers
---------

Registers are 32 bits and word aligned. Reserved bits read 0. Addresses that
name nothing read 0 and ignore writes, with an OKAY response.

=============== ============================= ====== ===============================================
Offset          Name                          Access Fields
=============== ============================= ====== ===============================================
0x0000          ``ID``                        RO     0x5650_5401
0x0004          ``CTRL``                      RW     [0] RUN
0x0008          ``STATUS``                    RO     [0] BUSY (an epoch's work is in progress)
0x000C          ``EPOCH_COUNT``               RO     epochs processed since core reset
0x0010          ``OVERRUN_COUNT``             RO     waiting epochs replaced by a newer one
0x0014          ``EPOCH_CYCLES``              RO     core cycles of the last epoch's work
0x0018          ``STREAM_BASE``               RO     [11:0] ring address of stream word 0
0x001C          ``STREAM_WORDS``              RO     stream words written since the stream started
0x0020          ``LOOP_GAINS``                RW     [4:0] KP, [12:8] KF, [20:16] KC, [28:24] KO
0x0024          ``AMP_SHIFT``                 RW     [3:0] amplitude smoothing shift, 0 to 9 in use
0x0028          ``LOCK_THRESHOLD``            RW     [16:0] prompt magnitude threshold
0x002C          ``LOCK_EPOCHS``               RW     [7:0] epochs above threshold for lock
0x0030          ``SPOOF_THRESHOLD``           RW     [23:0] carrier rate difference threshold
0x0040          ``IRQ_STATUS``                W1C    [0] EPOCH_DONE, [1] SPOOF
0x0044          ``IRQ_ENABLE``                RW     [0] EPOCH_DONE, [1] SPOOF
0x0100 + 4n     ``SLOT_ENABLE[n]``, n = 0..4  RW     bit b enables slot ``32n + b``
0x0200 + 4n     ``SPOOF_FLAG[n]``, n = 0..4   W1C    bit b is the flag of slot ``32n + b``
0x2000..0x3FFF  loop window                   RW     see below
0x4000..0x7FFF  context window                RW     see below
0x8000..0xBFFF  ring window                   RO     see below
=============== ============================= ====== ===============================================

All reset values are 0. ``irq_epoch`` is ``IRQ_STATUS[0] & IRQ_ENABLE[0]`` and
``irq_spoof`` is ``IRQ_STATUS[1] & IRQ_ENABLE[1]``, both from flops. When a set and
a write-one-to-clear meet on a bit of ``IRQ_STATUS`` or ``SPOOF_FLAG`` in the same
cycle, the set wins. ``IRQ_STATUS.SPOOF`` is set whenever a spoof flag goes from 0
to 1.

Software changes ``LOOP_GAINS`` only while ``STATUS.BUSY`` is 0. The loop engine takes
the integral clamp and the two terms of one slot's update from KC in three different
cycles, so a write during an epoch's work gives that epoch's updates a mix of the old and
new gains that no rule here defines (run r29).

Memory windows
--------------

The loop window at offset ``o = haddr - 0x2000`` reaches bank ``o[12]`` (0 is the
correlation bank, 1 the loop bank), word ``o[11:3]`` and half ``o[2]`` (0 is bits
31:0). The context window at ``o = haddr - 0x4000`` reaches lane ``o[13:11]``,
word ``o[10:3]`` and half ``o[2]`` of that lane's context SRAM. A window write
changes only the addressed half. The ring window at ``o = haddr - 0x8000`` reads
ring address ``o[13:2]``; addresses from 3072 up read 0 and writes are ignored.
``STREAM_BASE`` and the ring window together let a test find which presented
sample became stream sample 0.

Software rewrites a slot's context or loop words only while the slot is disabled,
after the ``EPOCH_DONE`` event that follows the disable. A primary's record has two
copies and software must write both before it enables the primary, because the
next epoch may load either. Before it enables a slot ``s``, software also writes 0 to
loop bank word ``8N + s``, the slot's code loop integral, and to bits 63:32 of loop word
``s``, which hold its lock count, since the engine reads both from the first epoch on and
an SRAM holds any value after power-up and keeps it through a reset. A sample or core
reset restarts the stream at an unknown sample, so no record then matches its signal.
Software disables the slots (a sample reset keeps the enables), writes each one again as
before enabling it, and disregards spoof flags raised before that. A write to an enabled
slot is performed when it arrives, and the slot's write-back or update may then overwrite
any of the fields it wrote; the slot may run one pass with a mix of old and new fields.
No other slot is affected, except that a write to the copy ``p`` of an enabled primary
also reaches its secondaries' passes in that epoch.

AHB-Lite slave
--------------

The slave takes one transfer at a time. A NONSEQ or SEQ transfer with ``hsel`` and
``hready`` high is taken in its address phase. In the data phase the slave holds
``hreadyout`` low, passes the transfer to the core clock through a four-phase
request and acknowledge handshake, and ends the data phase with OKAY once the core
side acknowledges. A transfer whose ``hsize`` is not a word, or whose ``haddr[1:0]``
is not zero, ends with the two-cycle ERROR response and does nothing. While the
synchronized core-ready flag is low, every transfer ends with the two-cycle ERROR
response and raises no request; a transfer already waiting when the flag falls
ends the same way, and a write that ends so may or may not have been performed. The
slave raises a new request only after it has seen the acknowledge low. IDLE and BUSY
transfers get a zero-wait OKAY.

The slave's request, address and data registers keep their values through
``hresetn`` (only the handshake and response state is reset), so a transfer cut by
``hresetn`` that the core side has already seen is completed with its own address
and data, and never with reset values.

Ordering where requests meet
----------------------------

================================ ======================================= ========================================
Resource                         Requests                                Outcome
================================ ======================================= ========================================
Context SRAM of a lane           lane load and write-back; engine ops;   lane first, then engine, then software.
                                 software window ops                     A read-modify-write op is not split.
Loop SRAM banks                  engine collection and processing;       engine first. A software access waits,
                                 software window                         then sees the value at its turn. The
                                                                         engine reads a slot's integral word ahead
                                                                         of its divisions and writes it back after
                                                                         them, so a write between is lost.
Ring SRAM                        writer on port A, reader on port B      never the same row in one cycle, because
                                                                         only complete epochs are replayed.
Ring SRAM port B                 replay reader, software ring window     reader first; a window read waits for a
                                                                         free cycle. A window read of the row that
                                                                         port A writes in the same cycle returns
                                                                         an undefined value.
``IRQ_STATUS``, ``SPOOF_FLAG``   hardware set, software clear            set wins in the same cycle.
Slot enables                     software write, epoch-start sample      the value before the write's edge is sampled.
================================ ======================================= ========================================

Partition ports
---------------

Every data port of ``vpt_part`` is registered on both sides of the boundary, with
no logic between a port and its flop. ``clk``, ``rst_n``, ``scan_en`` and
``test_mode`` are exempt and reach their loads through buffers only. ``rst_n`` is
the top's synchronized core reset; the partition uses it as an asynchronous reset
and it is timed by recovery and removal. All pins are on the south edge.

=================== ===== ===== =========================================================
Port                Dir   Width Function
=================== ===== ===== =========================================================
``clk``             in    1     core clock
``rst_n``           in    1     core reset, synchronized at the top
``smp_valid``       in    S     sample valid mask of the beat
``smp_i``           in    2S    I codes, sample ``k`` in bits ``2k+1:2k``
``smp_q``           in    2S    Q codes, sample ``k`` in bits ``2k+1:2k``
``pass_start``      in    1     one-cycle pass start
``pass_slot``       in    7     [6] epoch parity ``p``, [5:0] lane-local slot ``j``
``pass_enable``     in    2     effective enable of slot ``j`` on each lane
``ctx_valid``       in    1     context operation request
``ctx_lane``        in    1     lane of the operation
``ctx_op``          in    3     operation
``ctx_addr``        in    9     [8:1] SRAM word, [0] half
``ctx_wdata``       in    32    operand
``ctx_ack``         out   1     operation done
``ctx_rdata``       out   32    read data with ``ctx_ack``
``corr_valid``      out   1     result word valid
``corr_lane``       out   1     lane of the result word
``corr_index``      out   4     result word index, 0 to 9
``corr_data``       out   32    result word
``scan_en``         in    1     scan shift enable
``test_mode``       in    1     test mode
``scan_in``         in    4     chain inputs
``scan_out``        out   4     chain outputs, tied low in the RTL
=================== ===== ===== =========================================================

Sample beats
~~~~~~~~~~~~

``smp_valid`` is a thermometer code, and codes at invalid positions are 0. A pass
sends ``B`` beats in consecutive cycles, all with every bit of ``smp_valid`` set
but the last, which has as many low bits set as it carries samples (10,230 samples
in all), and then at least one beat with ``smp_valid`` at 0. At S = 2 every one of
the 5,115 beats carries two samples. Sample ``k`` of a beat follows sample ``k - 1``. The first
beat of a pass reaches the partition ports exactly 32 cycles after its
``pass_start`` does. The sequencer sends no ``pass_start`` until the results of the
previous pass have been read.

Context operations
~~~~~~~~~~~~~~~~~~

The top keeps at most one operation outstanding per partition and sends the next
only after ``ctx_ack``, or after result word 9, of the previous one.

=== ============== ==================================================================
Op  Name           Effect on word ``ctx_addr[8:1]`` of lane ``ctx_lane``
=== ============== ==================================================================
0   ``READ``       ``ctx_rdata`` returns the half ``ctx_addr[0]``
1   ``WRITE``      the half ``ctx_addr[0]`` takes ``ctx_wdata``
2   ``PHASE_ADD``  bits 63:32 take their sum with ``ctx_wdata``, modulo 2^32
3   ``AMP_SMOOTH`` bits 9:0 (``A``) take ``A + ((x - A) >>> k)``, with ``x = ctx_wdata[9:0]``
                   and ``k = ctx_wdata[19:16]``, computed in 11-bit signed arithmetic
4   ``RESULT``     the lane's ten result words leave on ``corr_*`` in consecutive cycles,
                   index 0 first, once the lane has finished its pass and write-back
5-7 reserved       ``ctx_ack`` with ``ctx_rdata`` 0, no effect
=== ============== ==================================================================

Every op other than ``RESULT`` ends with one ``ctx_ack`` cycle. ``ctx_rdata`` is 0
for ops other than ``READ``.

Result words
~~~~~~~~~~~~

===== =================================================================================
Index Word
===== =================================================================================
0     early I
1     early Q
2     prompt I, data-wiped
3     prompt Q, data-wiped
4     late I
5     late Q
6     carrier rate as loaded
7     code rate as loaded
8     measured code offset from the primary (secondary), 0 (primary)
9     programmed code offset, ``W2[47:32]`` sign-extended and shifted left by 14
===== =================================================================================

Result words of a disabled lane are 0.

Context record
--------------

Each lane's context SRAM (256 words of 64 bits) holds its ``N`` slots.

============================== ============================================
Record                         Words
============================== ============================================
secondary slot ``j``           ``4j``, ``4j + 1``, ``4j + 2``
primary slot ``j = 10g``, copy 0  ``4j``, ``4j + 1``, ``4j + 2``
primary slot ``j = 10g``, copy 1  ``4N + 4g``, ``4N + 4g + 1``, ``4N + 4g + 2``
============================== ============================================

======= ========= ==========================================================================
Word    Bits      Field
======= ========= ==========================================================================
W0      63:32     carrier phase, unsigned, 2^32 per cycle
W0      31:0      carrier rate, signed, cycles per sample times 2^32
W1      63:54     chip index, 0 to 1022
W1      53:32     chip fraction, 2^-22 chip
W1      31:0      code rate, unsigned, chips per sample times 2^22, below 2^20
W2      9:0       amplitude ``A``, unsigned, 1/64 of a sample unit
W2      19:10     G1 state
W2      29:20     G2 state
W2      47:32     programmed code offset from the primary, signed, 2^-8 chip
W2      63:48,    zero
        31:30
======= ========= ==========================================================================

The code phase is ``P = chip * 2^22 + fraction``, in ``[0, 1023 * 2^22)``. The G1 and
G2 states are those whose outputs give the chip one before the prompt chip
(index ``chip - 1`` modulo 1023). Both generators are 10-bit shift registers
``g[9:0]`` with ``g[0]`` as stage 1. One step is ``g <= {g[8:0], f}`` with
``f = g[2] ^ g[9]`` for G1 and ``f = g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]`` for G2.
The chip bit is ``G1[9] ^ G2[9]``, and bit 0 stands for +1, bit 1 for -1. The
satellite's code delay is carried in the G2 start state.

Lane pass
---------

A pass of slot ``j`` with parity ``p`` on an enabled lane loads the slot's record
(for a primary, copy ``p``) and, for a secondary, the epoch-start copy ``p`` of its
primary's record. It then runs samples ``n = 0`` to 10,229 of the epoch.

Carrier. The phase of sample ``n`` is ``theta(n) = phase + n * rate`` modulo 2^32.
Sine and cosine come from ``theta[31:25]``: quadrant ``q = theta[31:30]`` and
index ``i = theta[29:25]``, with the table
``T = 2 5 8 11 14 17 20 23 26 28 31 34 36 39 41 43 46 48 50 52 53 55 56 58 59 60 61 61 62 63 63 63``
(``T[i] = round(63 sin((i + 0.5) pi / 64))``).

= ============== ===============
q sine           cosine
= ============== ===============
0 ``T[i]``       ``T[31-i]``
1 ``T[31-i]``    ``-T[i]``
2 ``-T[i]``      ``-T[31-i]``
3 ``-T[31-i]``   ``T[i]``
= ============== ===============

Code. The code phase of sample ``n`` is ``P(n) = P + n * rate`` modulo
``1023 * 2^22``. The prompt chip of sample ``n`` is chip ``P(n) >> 22`` of the
sequence, the early chip is taken at ``P(n) + 2^21`` and the late chip at
``P(n) - 2^21`` (both modulo ``1023 * 2^22``). A code wrap happens at sample
``n >= 1`` when the prompt chip index of ``n`` is smaller than that of ``n - 1``.
Samples before the first wrap of the pass form part a, the rest part b. The code
rate is below 2^20, so a beat moves the prompt chip by one at most.

Products. With ``x = 2b - 3`` for each sample's I and Q codes, and ``>>>`` an
arithmetic shift (rounding toward minus infinity):

- replica, secondaries only: ``rI = (A_p * cos_p) >>> 6`` and ``rQ = (A_p * sin_p) >>> 6``,
  from the primary's amplitude and carrier; ``s = d(n) * u(n)``, where ``u(n)`` is
  the primary's prompt chip and ``d(n)`` is the primary's sign ``sa`` before the
  primary's first code wrap and ``sb`` from it on;
- residual: ``eI = 64 xI - s rI`` and ``eQ = 64 xQ - s rQ`` (primaries: ``64 xI`` and ``64 xQ``);
- mix with the slot's own carrier: ``mI = (eI cos + eQ sin) >>> 6`` and
  ``mQ = (eQ cos - eI sin) >>> 6``;
- accumulate: early I/Q add ``c_e(n) mI`` and ``c_e(n) mQ``, late likewise with
  ``c_l(n)``, and prompt with ``c_p(n)`` into part a or part b (``PIa``, ``PQa``, ``PIb``, ``PQb``),
  where ``c_e``, ``c_p`` and ``c_l`` are the slot's own early, prompt and late chips and
  the parts are split at the slot's own first code wrap.

Accumulators are 32-bit two's complement and start at 0 in each pass.

End of pass. ``sa = +1`` if ``PIa >= 0`` else -1, and ``sb`` likewise from ``PIb``.
The wiped prompt is ``PI = sa PIa + sb PIb`` and ``PQ = sa PQa + sb PQb``. A
primary's pass keeps ``sa`` and ``sb`` in the lane for its secondaries in the same
epoch. The measured code offset of a secondary is
``D = P_own(10230) - P_primary(10230)``, brought into
``[-1023 * 2^21, 1023 * 2^21)`` by adding or subtracting ``1023 * 2^22``.

Write-back. W0 becomes ``{phase + 10230 * rate, rate}``, W1 takes the code phase
of sample 10,230 and the same rate, and W2 takes the G1 and G2 states for the
chip one before the new prompt chip, with its other fields unchanged. A primary
writes copy ``1 - p``, a secondary its own record.

Loop engine
-----------

After a pass, the engine reads each enabled lane's results with ``RESULT`` and
stores them, with ``sat16(v) = v`` clamped to [-32768, 32767]:

=========================== =====================================================================
Bank word                   Contents
=========================== =====================================================================
correlation ``s``           ``{PQ16, PI16, EQ16, EI16}``, each ``sat16(word >>> 8)``
loop ``s`` [31:0]           ``{LQ16, LI16}``
loop ``s`` [55:32]          carrier rate copy (written by processing)
loop ``s`` [63:56]          lock count (written by processing)
loop ``8N + s`` [31:0]      code loop integral ``I`` of slot ``s`` (written by processing): bits
                            29:0 signed; bits 31:30 are written with its sign and not read
correlation ``8N + 2L``     ``{code rate, carrier rate}`` of lane ``L``'s last enabled pass
correlation ``8N + 2L + 1`` ``{programmed offset, measured offset}`` of lane ``L``'s last enabled pass
=========================== =====================================================================

Then it processes the lanes in order 0 to 7. For slot ``s`` (lane ``L``, ``j = 10g + k``,
primary slot ``sp = NL + 10g``), with all arithmetic signed, and ``rate``, ``measured`` and
``programmed`` the slot's result words 6, 8 and 9:

- ``mag = |PI16| + |PQ16|``; the lock count becomes ``min(count + 1, 255)`` if
  ``mag > LOCK_THRESHOLD``, else 0; the slot is locked when the new count is at
  least ``LOCK_EPOCHS``.
- carrier error ``ec = clamp(trunc(PQ16 * 4096 / max(PI16, 1)), -4096, 4096)``.
- code error ``ek = trunc((Em - Lm) * 4096 / (Em + Lm))`` with ``Em = |EI16| + |EQ16|`` and
  ``Lm = |LI16| + |LQ16|``, and 0 when ``Em + Lm = 0``. ``trunc`` rounds toward zero.
- ``aid(r) = (r * 85) >>> 27``, the code Doppler of a carrier rate ``r``.
- a primary, or a locked secondary: ``phase_add = (ec << 18) >>> KP``,
  ``rate_new = sat24(rate + ((ec << 12) >>> KF))``,
  ``I_new = clamp(I + 4 ek, -2^E, 2^E - 1)`` with ``E = min(KC + 2, 29)``, and
  ``code_new = 419430 + aid(rate_new) + ((ek << 8) >>> KC) + (I_new >>> KC)``;
- an unlocked secondary: ``phase_add = 0``, ``rate_new`` is the primary's carrier rate
  copy from loop word ``sp``, ``I_new = 0``, and
  ``code_new = 419430 + aid(rate_new) + ((programmed - measured) >>> KO)``;
- ``code_new`` is clamped to ``[0, 2^20 - 1]``; ``sat24`` clamps to ``[-2^23, 2^23 - 1]``.
- loop word ``s`` bits 63:32 take ``{count, rate_new[23:0]}``, and loop word ``8N + s``
  bits 31:0 take ``I_new``.
- a locked secondary whose ``|rate_new - rate copy of sp| > SPOOF_THRESHOLD`` sets
  ``SPOOF_FLAG`` of slot ``s``.
- updates to lane ``L``, on the record that the slot's next pass loads (for a primary,
  copy ``1 - p``): ``PHASE_ADD`` of ``phase_add`` on W0, ``WRITE`` of ``rate_new``
  (sign-extended) into W0[31:0], ``WRITE`` of ``code_new`` into W1[31:0], and for a
  primary ``AMP_SMOOTH`` with ``x = min(clamp((PI16 * 13 + 256) >>> 9, 0, 1023) + h, 1023)``
  and ``k = AMP_SHIFT``, where ``h = 2^(k - 1)`` for ``k`` of 1 and more and 0 for ``k = 0``.

Shifts by ``KP``, ``KF``, ``KC`` and ``KO`` take 32-bit operands, and
``programmed - measured`` is wrapped to 32 bits before its shift by ``KO``.

The integral term lets the code loop hold a code rate that falls between the NCO's
steps of 2^-22 chip per sample by alternating the two nearest steps, so that the
prompt stays on the signal. The clamp keeps it within four steps (2^(KC + 2)), so
``I_new >>> KC`` lies from -4 to 3; that covers the base error of the loop's constant
part (under two steps over ±3 kHz) and limits the pull of a stale integral word. With the integral gain fixed at 1/64
of the proportional gain, the loop's damping is about 0.8 at KC = 17 and falls to
0.56 at 18 and 0.39 at 19, so KC should lie from 14 to 18. The half step ``h`` makes
the partition's ``>>> k`` round to nearest. Above ``k = 9``, ``h`` alone reaches the
clamp and the amplitude no longer follows its estimate.
