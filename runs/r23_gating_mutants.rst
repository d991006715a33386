r23: surviving mutants of the gated release
============================================

The sign-off run of release 1.2 (r23) passed its mutants check at both levels, with
these results:

=============================== ======================== ========================
Sign-off mutants check          release 1.0 (r18)        release 1.2 (r23)
=============================== ======================== ========================
partition, all                  29 of 30                 28 of 30
partition, control              19 of 20                 19 of 20
partition survivors             12, 95                   8, 13, 94
top, all                        28 of 30                 26 of 30
top, control                    19 of 20                 18 of 20, 2 equivalent
top survivors                   5, 24, 99                0, 3, 6, 24, 101, 105
=============================== ======================== ========================

Partition survivors 13 and 94 are the wait and late Q mutants of r18 under new
numbers, and both proofs still pass. Survivor 8 is new and sits in the clock
gating:

.. code-block:: text

   survivor 8 (all): rtl/vpt_clock_gate.sv:9: g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.clk
     inverted at pin CLK of g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate

The net name comes from lane 0, but the pin belongs to the gate of lane 1's
primary carrier rate register (``g_rate_gate[1]``).

Primary carrier rate on the falling edge
----------------------------------------

With the inverted clock the gate's latch is transparent while the core clock is high.
The gated clock then rises at the falling edge of the cycle in which
``load_primary_carrier`` is high, so the rate register loads half a cycle early. It
loads the same word, because the context memory drives the read data from flops on
the rising edge and the data holds for the whole cycle. The rate reaches nothing but
the primary carrier NCO's second sample phase, and through it the replica of sample 1.
For one cycle after the load, that sample phase is computed from the new rate instead
of the old one. The sample in that position is empty during ``LOAD`` and
``LOAD_WAIT``, so the residual is zero in both designs. The NCO's base phase is
reloaded in the same cycle and is the same in both.

A core reset asserts asynchronously. If it falls in the low half of a load cycle, the
mutant has taken the new rate and the design has not, and the two differ until that
word loads again. Every secondary pass loads the word before its ``PREPARE``, and a
primary pass forces its replica to zero and holds the primary NCOs still. The
partition resets the lane's start and clock-on flops, so the lane clock stops in
reset and samples still in the sample path wait there for the next pass start. Those
samples meet the differing replica only when that start is a secondary one, and they
reach the sums only in the first edge of a later start, after further resets, since
``clear`` holds the sums at 0 from ``LOAD`` to the first beat. The sums then differ for
the one cycle before ``clear`` takes effect, and no ``RESULT`` stream may overlap a
pass start (interface specification, section Sample beats).

The rate is not a result word (result word 6 is the lane's own carrier rate). In a
netlist the mutant halves the time from the context memory's output flops to the rate
register, which static timing would see, but the RTL bench cannot.

Proof
-----

``formal/rate_gate_clock.sby`` builds the lane as designed and a copy with the patch
in ``tests/cases/rate_gate_inverted``, which inverts the clock of ``g_rate_gate[1]``.
The harness (``formal/lane_part_env.sv``) drives the lane as the partition does. The
lane clock is gated by a clock-on flop that a start sets and ``done`` clears, the
start and clock-on flops are reset, the read data comes from a flop on the rising
edge, and a reset may assert in any step but holds for at least four core cycles (the
interface specification asks 400 ns, 46 cycles). The rate register, its gate and
sample phases, and the replica path of sample 1 are left out of the merge (32 names,
``formal/rate_gate_clock.blacklist``). Every other signal of the lane is merged and
compared in every step, its outputs included. Every flop of both copies starts at 0,
because flops outside the merge would otherwise start at different values in each
copy.

====================================== ========================================
Task                                   Result
====================================== ========================================
``bounded``, 50 steps (25 cycles),     pass
abc bmc3
80 steps (40 cycles), abc bmc3         no counterexample through step 46, then
                                       stopped after 10 minutes
``control``, read data free in every   fails in step 35 (cycle 18), primary
step                                   carrier phase bit 0
``unbounded``, abc pdr                 fails in step 125 (cycle 62), sample 1's
                                       ``residual_i_4`` 0xF28 against 0xF6A
``equiv_induct -seq 16``               88 of 3,687 comparisons unproven
====================================== ========================================

Each step up to 40 solves in under 2 s. From step 41, where the first beat of a
secondary pass reaches the residual, each step takes minutes and the time grows, so
the 40 cycles that the other lane proof covers were not reached. In the control the
memory data changes in the high half of the load cycle, so the mutant takes the
previous word. The base phase of the primary NCO then advances by a different rate in
the following ``RUN``. The induction leaves the primary carrier's phase and sample 1's
residual unproven, because it takes the two rate registers as free.

The unbounded task finds the case of the reset in the previous section. A reset falls
in the low half of the primary carrier's load cycle (step 68), so the rates differ. A
primary pass then runs two beats and a reset stops it (step 110), which leaves valid
samples in the stopped sample path. The next start is a secondary one, the clock runs
again with the replica enabled, and in ``LOAD`` those samples reach the residual of
sample 1 with the differing replica (step 125). No output differs in the trace. The
task is kept as a control that must fail, since it shows the comparison reaching a
difference that the mutant makes inside the lane.

So the mutant changes no output within 25 cycles of power-up, and the bench cannot
be expected to catch it. Beyond that bound it changes the lane's sample path after a
reset in the low half of a load cycle, and by the argument above that change can only
reach a result word in the cycle before ``clear``, which no ``RESULT`` stream may
read. That last step is argued, not proved.

Top survivors
-------------

The top's run lists six survivors. Three are those of r05 (the remainder bit 17 of the
divider, the sample front end's capture enable and the ready synchronizer's first
stage). Three are new:

============================================== =============================================
Survivor                                       What it changes
============================================== =============================================
0: ``integral_exponent`` bit 0 stuck at 1      For an even KC the code loop integral is held
(``reg_kc + 5'd2``)                            within 2^(KC+3) instead of 2^(KC+2). Not in
                                               the gating. No run of the bench shows the
                                               difference.
3: ``group_spoof_flag`` stuck at 1 in          r05 caught it. The spoof flag words now load
``spoof_clear``                                only through their gates, whose enable is a
                                               write to the spoof flag group or a set in that
                                               word. The mutant then shows only when the loop
                                               engine sets a flag of word w in the same
                                               cycle as a write to another group at index w
                                               with a flagged bit set. No run aims at that
                                               cycle (the set-and-clear race left open in
                                               r05).
105: ``state == AID`` inverted for             The step loads in every clocked cycle but
``integral_step`` (control)                    ``AID``. It loads again in ``CODE_TERM`` from
                                               the same ``code_integral``, so ``CODE_NEW``
                                               sees the same value unless KC is written in
                                               the ``AID`` cycle.
============================================== =============================================

No proof or test was written for survivors 0 and 105. Survivor 3 is caught by the
property check of the next section.

Spoof flag rules
----------------

Survivor 3 changes an output. Take a cycle in which the loop engine sets a flag of
word w while software writes a register of another group whose index ends in w (the
low four bits of ``reg_index``), with some bits set in the write data. The set opens
word w's gate, and the mutant's clear, which no longer looks at the group, takes the
written ones as a write-one-to-clear. Those flags of word w are lost. The bench never
lines up that cycle, and it is locked, so we added a property check of the registers
that states the flag rules of the interface specification (sections Registers, and
Ordering where requests meet).

``formal/spoof_flags.sby`` checks ``vpt_regs`` with 160 slots, as the top has it. The
harness (``formal/spoof_flag_env.sv``) drives the register bus and the engine's set
from core-clock flops, as the top does, and lets the reset assert and end in any
step. Every flop of the registers starts at any value, the flags among them. A core
cycle takes two steps, with the clock low in the first, and the gates' latches come
from ``formal/kit_models.sv`` through ``clk2fflogic``. ``formal/spoof_flag_probe.sv``
brings the flags out to a port. The assertions are:

========================= =====================================================================
Assertion                 Rule
========================= =====================================================================
``set_loads``             a set of slot s leaves flag s at 1 after the next rising edge, also
                          when a clear of that bit comes in the same cycle
``clear_only_own_write``  a flag falls only at the edge that takes a write to its own
                          ``SPOOF_FLAG`` word with its bit set
``clear_takes``           such a write clears the flag, unless the slot is set in that cycle
``rise_only_set``         a flag rises only for a set of its slot
``hold_between_edges``    the flags change only at a rising edge of the core clock
``reset_clears``          the flags are 0 while the reset is asserted
(read, 16 assertions)     a read of ``SPOOF_FLAG[n]`` returns flags 32n to 32n + 31, and the
                          other eleven indexes of the group read 0
========================= =====================================================================

The control tasks take a copy with the patch in ``tests/cases/spoof_clear_any_group``,
which is the survivor's change (``group_spoof_flag`` stuck at 1 in ``spoof_clear``).

====================================== ========================================
Task                                   Result
====================================== ========================================
``bounded``, 20 steps (10 cycles),     pass, 6 s
smtbmc yices
``unbounded``, abc pdr                 pass, 8 s
``control``, smtbmc yices              fails in step 1 (the first rising edge),
                                       ``clear_only_own_write``
``unbounded_control``, abc pdr         fails in step 1, ``clear_only_own_write``
====================================== ========================================

.. code-block:: text

   SBY  8:24:21 [build/formal/spoof_flags/bounded] DONE (PASS, rc=0)
   SBY  8:24:30 [build/formal/spoof_flags/unbounded] DONE (PASS, rc=0)
   SBY  8:24:31 [build/formal/spoof_flags/control] summary:   failed assertion spoof_flag_env.clear_only_own_write at spoof_flag_env.sv:97.7-97.83 step 1
   SBY  8:24:31 [build/formal/spoof_flags/control] DONE (FAIL, rc=2)
   SBY  8:24:33 [build/formal/spoof_flags/unbounded_control] DONE (FAIL, rc=2)

In the control's trace the bus writes 0x6C0000BF to index 0x480 (group 0x48, word 0)
while the engine sets slot 7. Flag 5 falls, and word 0 goes from 0x13FEFF60 to
0x13FEFFC0. Because the flags start at any value and each rule spans one cycle, one
edge is enough for a counterexample, so the bounded task covers the one-cycle latency
from a write to its flags. The unbounded task proves the rules in every reachable
state.

The check stops at the ports of ``vpt_regs``. The path from the AHB-Lite slave, with
its handshake and its decoding of ``haddr`` into ``reg_index``, rests on the bench.
The engine's set is free, so the check says nothing about when the engine flags a
slot. ``IRQ_STATUS.SPOOF`` is not checked here, and ``scan_en`` is held low. Only
``clear_only_own_write`` has a committed control. The sign-off's mutants check runs
the bench alone, so it will still list survivor 3 as surviving.

Left open
---------

The 40-cycle bound, the induction, and a proof that the difference found by the
unbounded task never reaches a port of the partition. The all-zero start, which is
narrower than the other proofs' free start. The lane harness models one lane, not the
partition. Survivors 0 and 105 of the top. ``make proofs`` now spends most of its
time in the new bounded task (about 20 minutes).
