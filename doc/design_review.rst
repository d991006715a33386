Valerian-VPT design review
==========================

Before design work began, the architecture was reviewed against the requirements
alone by working concrete cases through it. Rows R1 to R12 come from that review and
rows S1 to S4 from a second reading of the corrected architecture. Every fix stands
in the Valerian-VPT specification or the Valerian-VPT interface specification.

Rows E1 to E7 come from the same kind of review of release 1.1's change to the loop
engine (an integral term in the code loop and a rounded amplitude), held on the
proposed change before it was written, against the requirements and the two
specifications.

Rows L1 to L15 come from a review of release 1.4's change, which takes the loop gains
and ``AMP_SHIFT`` once an epoch as a metal-only ECO on spare cells. It was held on the
proposed change before the patch was written, against the requirements, the
specification and the interface specification, with the RTL at hand to check each
claim. The runs that cover these rows are those of the patched copy (``eco/1.4.patch``)
and of the ECO's build, recorded in r35 and r38.

Row D1 records a reset-domain crossing that a reading of release 1.4's documents
against its RTL found. It changes no logic.

The last column names the runs that cover each case. A run named ``test=...`` is a
run of the self-checking testbench on the RTL at S = 2, and every one named here
passes.
The others are layout and sign-off runs, recorded in runs/ (r07 is the release
build).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The secondaries' replica of the primary carried no data sign. In an epoch
       whose navigation bit is -1 against the Costas lock, the subtraction doubled
       the primary instead of removing it.
     - high
     - The primary runs first, its prompt sign is kept for its secondaries, and its
       record has two copies selected by epoch parity.
     - ``test=scenarios`` (data bit edges at random offsets, both lock signs),
       ``test=workload``
   * - R2
     - A secondary with no second peak ran its loops on noise, drifted in carrier
       rate and out of the ±2 chip window, and raised spoof flags in clean
       operation.
     - high
     - A lock detector is added. Unlocked secondaries are slaved to their primary,
       and only locked ones are compared.
     - ``test=scenarios`` (lock and slaving), ``test=workload`` (a spoofer among
       160 slots), ``test=long_clean`` (fails at the workload's lock of 400 with a
       false flag after epoch 385, an open weakness, run r12)
   * - R3
     - A code loop correction added to the stored code phase moved the chip index
       without stepping G1 and G2, and wrapped at 1,024 chips instead of 1,023.
     - high
     - The code loop changes the code rate only. The lane's NCO alone moves the
       phase, steps the generators and wraps at 1,023.
     - ``test=scenarios`` (code wraps, G1 and G2 directed cases),
       ``test=workload``
   * - R4
     - Only the context SRAM held the old amplitude, so the loop engine could write
       only the noisy single-epoch estimate.
     - medium
     - The amplitude is smoothed in place inside the partition by an update
       operation.
     - ``test=scenarios`` (amplitude smoothing)
   * - R5
     - A core reset left an AHB transfer stalled for the whole reset, or for good
       with the core clock stopped, and then ran it. A host reset could pair a
       stale acknowledge with a new request.
     - high
     - A core-ready flag is synchronized into ``hclk``, and while it is low every
       transfer ends with a two-cycle ERROR. Both handshake ends return to idle on
       either reset, and a new request waits for the acknowledge to be low.
     - ``test=core_reset``, ``test=host_reset`` (``hresetn`` in each cycle of
       four transfer kinds), ``test=resets_together``
   * - R6
     - The two ends of the sample FIFO reset apart. A sample reset jumped the write
       pointer by several Gray bits, and a short core reset let the core read more
       words than the FIFO holds.
     - high
     - The FIFO resets as one unit, the front end writes only once the read side is
       ready, and a sample reset restarts the epoch count.
     - ``test=core_reset``, ``test=sample_reset`` (at each of the 8 pointer
       values), ``test=resets_together``
   * - R7
     - Registering every partition port put a scan flop on ``scan_en``, which
       shifted chain data into the scan enables and broke every chain in shift.
     - high
     - ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` are buffered only.
     - scan shift simulation of all 20 chains and the scan-path rule check (r07, pass)
   * - R8
     - A software write to an enabled slot was lost to the write-back or the loop
       update, or a half-written record ran with new and old fields.
     - medium
     - Enables are sampled once an epoch, software rewrites only disabled slots, and
       the outcome of a write to an enabled slot is specified.
     - ``test=slot_writes`` (rule followed and broken)
   * - R9
     - A disabled primary's frozen replica was still subtracted, and disabled
       secondaries with stale rates raised false spoof flags.
     - medium
     - Disabling a primary disables its signal. Only enabled, locked secondaries
       are compared.
     - ``test=scenarios`` (disabled primary, 3 of 9 secondaries enabled)
   * - R10
     - SRAM clock taps 0.5 ns early did not cover the SRAM input holds at either
       corner and left about 1,000 pins short.
     - medium
     - Taps about 0.8 ns early at slow and 0.4 ns at fast, with a delay cell where
       a pin still lacks hold.
     - flat hold into every SRAM input at both corners (r07: +0.037 ns worst flat
       hold), hold-buffer area 1.14% and 2.23% (r07)
   * - R11
     - The top's grid never crossed the top SRAMs' Metal4 supply pins, and about 440
       link wires a row had to cross the SRAM rows on TopMetal1.
     - high
     - Metal5 stripes over the top SRAMs. Context and correlation links run along
       the interface bands, so only the replay stream, clock, reset and scan cross
       a row.
     - sign-off grid check of both levels (r07, pass); the top's global route has no
       overflow at the routing stage (r10, 908 edges in r07), about 150 to 190 nets
       cross a row, and it routes with no router marker
   * - R12
     - The interrupt outputs seemed to miss their 4.3 ns output delay by 0.84 ns,
       counted from the clock port.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the registers,
       and the integration notes give the mean core clock latency.
     - sign-off timing of ``irq_*`` in func at slow and fast (r07, pass) and the
       insertion-delay table of the integration notes (r07)
   * - S1
     - A single data sign per epoch fails when the navigation bit changes inside
       the epoch.
     - high
     - The primary's prompt is split at its first code wrap, and the replica's sign
       switches at that sample.
     - ``test=scenarios``
   * - S2
     - A sample reset cleared core-clock logic feeding the ring writer
       asynchronously.
     - high
     - The sample reset is synchronized into ``core_clk`` and acts as a synchronous
       flush. It never resets the FIFO write pointer.
     - ``test=replay_reset``, ``test=sample_reset``
   * - S3
     - An AHB transfer in the first cycles after ``hresetn`` was lost while the
       slave's synchronizer still held it in reset.
     - high
     - ``hresetn`` resets the slave directly, with recovery and removal timed at the
       port.
     - ``test=registers`` (a write in the first ``hclk`` cycle after ``hresetn``
       and its read-back), ``test=host_reset``
   * - S4
     - A restarted primary loaded its stale copy.
     - medium
     - Software writes both copies of a primary's record before enabling it.
     - ``test=scenarios``
   * - E1
     - An integral word that software never cleared (random after power-up, kept
       through a reset) of 2^28 adds 2,048 code rate steps: the primary drifts
       5 chips an epoch and never returns, since ``ek`` averages 0 off the peak.
     - high
     - The integral is held within 2^(KC + 2), four steps; software writes 0 to
       the word before it enables a slot.
     - every bench run clears and compares the integral words; the model repeats
       the clamp bit for bit
   * - E2
     - At S = 4 the integrals at word 256 + s would overwrite the loop words of
       slots 256 and up.
     - medium
     - The integrals follow the loop words, at ``8N + s``, which bounds S at 3;
       the RTL stops at elaboration for a larger S.
     - interface specification, section Loop engine; specification, section
       Sizing
   * - E3
     - With the integral gain fixed at 1/64 of the proportional gain, the damping
       falls to 0.39 at KC = 19 and 0.28 at 20, with 26% and 40% overshoot.
     - medium
     - KC should lie from 14 to 18 (damping 0.8 at 17); the specification gives
       the workload's gains.
     - r16 (model runs at KC 17); the table is the review's discrete-time
       analysis, not a run
   * - E4
     - A software write to the integral word of an enabled slot between the
       engine's read and write-back is lost.
     - low
     - The word is one of the slot's loop words, which software rewrites only
       while the slot is disabled; the ordering table says so.
     - ``test=slot_writes`` (integral words read back against the model after
       writes that break the rule)
   * - E5
     - Bits 31:30 of the integral word had no stated meaning.
     - low
     - The engine reads bits 29:0 and writes 31:30 with the sign.
     - bench comparison of every integral word
   * - E6
     - Above AMP_SHIFT = 9 the half step alone reaches the clamp and the amplitude
       no longer moves.
     - low
     - The registers table gives 0 to 9 as the range in use.
     - none beyond the specification
   * - E7
     - Could the change blind the detector? The primary now sits nearer a spoofer
       close to it, which lowers the spoofer's prompt on the nearest secondary.
     - none
     - Not a fault: the spoofer stays above the lock threshold at ±0.5 and ±1
       chip, and the lock rule and carrier loop are unchanged.
     - ``make spoofer-offsets`` (r16: flagged in 5 to 15 epochs at 150 Hz)
   * - G1
     - A flop that reloads from a condition in every cycle (the ring writer's
       ``epoch_complete``, the launch's ``pass_start``, the sequencer's epoch start
       and overrun, the link's ``ctx_valid``) gated by that condition holds 1 until
       the next enable: the overrun count climbs by about 88 an epoch and the
       partition's result wait never ends.
     - high
     - Pulse flops stay on the free clock.
     - ``test=workload``, ``test=overrun``, every bench run
   * - G2
     - A valid flop gated by its own valid (the lane's ``beat_valid_q``, the
       partition's ``smp_valid_q``) keeps 1 after the last beat, so the lane never
       drains and its clock stays on.
     - high
     - Valid flops stay on their lane's or free clock. Only the data beside them is
       gated.
     - ``test=workload``, ``test=limits``
   * - G3
     - Correlator sums gated on a beat lose the last six beats of a pass, which are
       still in the sample path's pipeline.
     - high
     - The sums load on a clear, a finish, ``RUN`` or ``DRAIN``, which equals the
       ungated RTL because the residual is zero outside a beat.
     - ``test=workload``, ``test=scenarios`` (correlations equal the model's word
       for word)
   * - G4
     - The plan gave an enable half a period and asked for registered enables. A
       registered enable of the context SRAM's inputs comes a cycle late, so the
       SRAM reads the previous address. The AHB address phase cannot be registered
       either.
     - high
     - The gate is a latch open while the clock is low, timed by the clock-gating
       check over a full period less the gate's lead. Enables are the load
       conditions themselves and may be combinational. Sign-off times them.
     - sign-off ``slack`` (clock-gating checks in both modes, runs r23 and r24),
       ``test=slot_writes``, ``test=registers``
   * - G5
     - Synchronizer flops gated by the host handshake freeze ``ack_seen`` at 1 and
       hang the bus. A core-clock gate enabled by an ``hclk`` signal is a new
       crossing.
     - high
     - No synchronizer flop is gated. Core-clock enables use the synchronized
       request.
     - ``test=host_reset``, ``test=core_reset``, ``test=registers``, sign-off
       ``crossings``
   * - G6
     - The ring writer's count registers gated on a stream word miss the stream
       flush of a sample reset, so the partial epoch is kept.
     - high
     - Their enable is a write or a stream flush.
     - ``test=sample_reset``, ``test=resets_together``
   * - G7
     - An SRAM output flop enabled by the registered read strobe loads one cycle
       early and holds the previous word.
     - high
     - A ``read_done`` flop, one cycle after the read strobe, enables the output.
     - ``test=slot_writes`` (read-back of every word), ``test=workload``
   * - G8
     - Gated link registers at the top leave their partition's clock branch, so the
       skew on a link depends on which of the four placements it serves.
     - medium
     - The link registers (``vpt_launch``, ``vpt_ctx_link``, the partition's port
       registers) stay on the free clock of their branch.
     - flat timing in both modes and corners over all four copies (runs r23, r24)
   * - G9
     - Every new gate at the top would hang on a spine feed, beyond the fanout of 8
       that the tree script keeps, and gates on ``hclk`` and ``sample_clk`` had no
       tree.
     - medium
     - The top's tree script takes every gate of each clock as a sink of its own
       tree and builds the tree below the gate.
     - sign-off ``electrical`` and ``clocks``, flat skew (runs r23, r24)
   * - G10
     - The interrupt outputs, gated by their status event, never rise a cycle after
       the event and never fall after a clear.
     - high
     - ``irq_epoch`` and ``irq_spoof`` stay on the free clock.
     - ``test=registers``, ``test=flag_race``
   * - G11
     - The plan cited runs that were not yet recorded, left out the pass
       sequencer's existing gate, and gave no skew budget to the gates.
     - low
     - The breakdown (r21) was recorded before the plan cited it. The plan names the
       existing gates, and the gates' delay is taken out of the tree below them.
     - flat skew check (runs r23, r24)
   * - G12
     - Nothing in the plan shows that gating changed no output.
     - high
     - Every run of the locked bench passes on the gated RTL and on both netlists,
       and the long clean, model and spoofer runs repeat release 1.1's. No
       sequential equivalence proof between the two releases was run.
     - sign-off ``bench`` and ``gatesim`` at both levels (runs r23, r24), the long
       clean and spoofer runs (run r22)
   * - L1
     - The routed top held no spare cells, so a fix in metal alone had nothing to
       use, and the reason given for leaving 49 threshold bits out did not stand.
     - high
     - The base now carries spare clusters at both levels (specification, section
       Spare cells): 66 flops and 66 muxes at the top. The thresholds stay out on
       their own case (L9), not for want of spares.
     - ``make spares`` on r38's base; the ECO's ``[frozen]`` check of
       ``base_layers`` (r38)
   * - L2
     - Copies on the loop engine's gated clock would never load, since that clock
       is stopped in the capture cycle, and every gain would stay 0.
     - high
     - The copies sit in ``vpt_top`` on the free core clock; the spare flops are on
       the root clock from placement on.
     - ``test=flag_race`` and ``test=limits`` of the patched bench; the mutant with
       the capture select stuck at 0 (``make eco-faults``)
   * - L3
     - Comparing loop words alone sees only KF and the integral clamp; KP, KO, the
       KC code terms and ``AMP_SHIFT`` reach only the context records.
     - high
     - The patched bench compares every loop word and every context record of the
       enabled slots with the model after each epoch.
     - ``test=flag_race``, ``test=limits`` (patched bench); on release 1.3's RTL both
       stop at 60 check failures
   * - L4
     - The model held one set of settings, and a write crossing the bus handshake
       cannot be placed in a chosen core cycle from ``hclk``.
     - high
     - The model keeps registers and epoch copies apart. The bench predicts each
       write's landing edge, checks it against the acknowledge, and aims writes at
       the cycles before, on and after the capture and into one slot's update. Writes
       in ``test=overrun``, a core reset in mid-epoch and writes with an epoch already
       waiting are not aimed (eco/README.rst).
     - ``test=flag_race`` (LOOP_GAINS one edge before and on the capture, AMP_SHIFT
       one before, both inside one update), ``test=limits`` (AMP_SHIFT on the
       capture, LOOP_GAINS two before and one after); each run fails where a case is
       not met
   * - L5
     - The new flops must be on the scan chains.
     - medium
     - The spare flops were stitched into chains 16 and 17 with the base and stay
       there when the ECO uses them.
     - scan shift through all 20 chains on the ECO's netlist (``make eco-checks``,
       r38)
   * - L6
     - Register outputs reach the engine and the read path through shared buffers,
       so the engine's loads cannot be found by name, and nothing proved the ECO's
       netlist equal to the patched RTL.
     - high
     - The ECO's plan classes each load by the registers it reaches, opens shared
       buffers and splits shared inverters onto spare inverters.
     - sign-off ``equiv`` and ``rtl`` of the ECO's configuration against the patched
       RTL, ``gatesim`` with the patched bench (r38)
   * - L7
     - The outcome of a write must be given at the ports, for every register read
       during an epoch.
     - medium
     - The patched interface specification adds the section Settings in use during
       an epoch: a write while ``STATUS.BUSY`` is 0 is used by the next epoch to
       start, one while it is 1 from the epoch after; reads return the value
       written. The base's document keeps release 1.3's rule, since the base's RTL
       has it.
     - the bench cases of L4
   * - L8
     - The slot enables are sampled one edge before the gains' copies.
     - low
     - Kept, since the ECO's select must be an existing flop; the interface
       specification gives both boundaries.
     - ``test=flag_race`` (LOOP_GAINS on the last cycle with BUSY at 0)
   * - L9
     - ``LOCK_THRESHOLD``, ``LOCK_EPOCHS`` and ``SPOOF_THRESHOLD`` are each read once
       in a slot's update, but a write in mid-epoch reaches the slots after it, and a
       pair of writes can split across one lock decision.
     - medium
     - Not copied; the interface specification keeps the rule that software changes
       them only while ``BUSY`` is 0 and states the case. Listed as open.
     - none: no bench run writes a threshold in mid-epoch
   * - L10
     - 24 new clock pins and paths need the tree, setup and hold checked; on the free
       clock they break the gating rule.
     - medium
     - The spares were clocked by the base's tree. The copies are a free-clock
       exception in the specification's clock gating section.
     - sign-off ``slack`` and ``clocks`` of the ECO (r38); flat timing and clock
       table on the ECO's build
   * - L11
     - Resetting the copies loads the reset tree.
     - medium
     - Each copy's reset pin moves from its tie cell to the nearest core reset net;
       leaves near the engine are full, so some go to inner tree nets (r35).
     - sign-off recovery and removal of the ECO at both corners (r38)
   * - L12
     - Survivor 105's proof gains a condition on when an epoch may start.
     - medium
     - The patched proof lets KC change at every edge and assumes that an epoch
       starts only with no slot update open. That assumption is not proved on the
       sequencer and engine together; listed as open.
     - ``formal/integral_step.sby`` in the patched copy: bounded and induction pass,
       controls fail (eco/README.rst)
   * - L13
     - Confirmed: at the capture the engine is idle with no pass pending, clearing
       RUN lets the running epoch finish, an overrun replaces only the waiting epoch,
       and a core reset clears sequencer, engine, registers and copies together.
     - note
     - The interface specification adds that clearing RUN does not abort a running
       epoch.
     - ``test=overrun``, the reset runs, on the patched RTL
   * - L14
     - Confirmed: the read cycles of KC (three) and ``AMP_SHIFT`` (two), the single
       reads of the thresholds, and readback from the registers. Software cannot see
       which epoch first used a write.
     - note
     - The interface specification says how software learns it (``STATUS`` and
       ``EPOCH_COUNT`` read around the write).
     - register readback in ``test=flag_race`` and ``test=limits``
   * - L15
     - The specification, the design review and the records need the change.
     - low
     - Done in the patched specifications, this table and records r35 and r38.
     - this review's rows
   * - D1
     - In each SRAM wrapper (context, loop and ring) the flops that drive the macro's
       ``A_MEN`` and ``A_WEN`` pins directly are cleared by the core reset's
       asynchronous assertion. If ``core_rst_n`` asserts just before the edge of a
       write (a lane's write-back, an engine update, a loop bank write, a window write
       or a ring write), MEN and WEN fall inside the macro's setup and hold window and
       the word being written is left neither old nor new. Zero-delay SRAM models do
       not show it.
     - low
     - No logic change: after a core reset software writes every slot again before it
       enables it, the ring restarts with the stream, and a window write cut by the
       reset ends with ERROR. The interface specification states that the word being
       written is undefined (sections Clocks and resets, Memory windows and AHB-Lite
       slave).
     - none: no bench run models the macro's timing, and a reset's assertion is not
       timed

The review also recomputed and confirmed the pass length, the slot count, the ring's
capacity, both outlines, the SRAM read paths, the four-cycle replay path, the pin
counts and the IR split, all at S = 4. Trial synthesis then set S at 2, and the
specification's sections Sizing and Floorplan give those figures again at S = 2. The
review left two orders open, on the context SRAM and between set and clear on the
flag registers, which the interface specification now fixes. ``test=slot_writes``
drives software writes against the lane and the engine at every phase of a pass.
``test=flag_race`` aims a software clear of ``IRQ_STATUS`` at the core cycle in which
``EPOCH_DONE`` is set and checks that the set wins.
The review's figure for the epoch work assumed a short gap between passes, and the
specification's section Epoch work recomputes it from the interface.
``test=workload`` measures 106,406 core cycles an epoch against the 115,000 limit.
