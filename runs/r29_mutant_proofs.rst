r29: proofs and checks for the surviving mutants
================================================

Sign-off's mutants check of release 1.2 (r24) passed at both levels but left survivors
that the locked bench misses. Three of them had neither a proof nor a test. The report
of the r24 build names them:

.. code-block:: text

   survivor 0 (all): rtl/vpt_loop_engine.sv:439: bit 0 of 'reg_kc + 5'd2' stuck at 1, in the
     logic of u_loop_engine.integral_exponent (Yosys's $add, pin Y, bit 0 of 5)
   survivor 105 (control): rtl/vpt_loop_engine.sv:707: 'state == AID' inverted as the condition
     of 'integral_step <= integral_shifted[2:0];', in the logic of u_loop_engine.integral_step
   survivor 8 (all): rtl/vpt_clock_gate.sv:9: g_lane[0].u_lane.g_rate_gate[0].u_rate_gate.clk
     inverted at pin CLK of g_lane[1].u_lane.g_rate_gate[1].u_rate_gate.u_gate

Each mutant is a patch in ``tests/cases`` (``integral_exponent_odd``,
``integral_step_every_cycle`` and, from r23, ``rate_gate_inverted``), and every check
below runs on the RTL and on a copy with the patch, never on ``rtl/`` itself.

Integral exponent (top, survivor 0)
-----------------------------------

With bit 0 stuck at 1 the exponent is KC + 3 for every even KC below 28, so the code
loop integral is held within 2^(KC + 3) instead of 2^(KC + 2). The integral word in the
loop bank then leaves the interface specification's bound (section Loop engine), and
``I_new >>> KC`` no longer fits the engine's three bits, so the code rate update wraps.
Software sees both. Every bench run that closes the loops takes KC = 17, which is odd,
so the mutant is observable but never observed.

``formal/loop_integral.sby`` checks the rule itself on ``vpt_loop_engine``: every
integral word that the engine writes lies within -2^E to 2^E - 1 with
E = min(KC + 2, 29), and carries its sign in bits 31:30. The harness
(``formal/loop_engine_env.sv``) drives the engine from core-clock flops as the top
does. Pass ends, results, acknowledges and bank read data are free, and the reset
asserts and ends in any step. KC may change at any edge outside a slot's update, from
its integral read to its integral write. Software reaches only the correlation bank,
so that every write of the loop bank is the engine's.

================================ ==================================================
Task                             Result
================================ ==================================================
``bounded``, 80 steps, yices     pass
``unbounded``, abc pdr           pass
``control``, mutant, yices       fails in step 41: KC = 26, the engine writes
                                 0x1FFFC000 against the bound 2^28 - 1
``unbounded_control``, mutant    fails in step 41: KC = 26, the engine writes
                                 0xE0000000 (-2^29) against -2^28
================================ ==================================================

Integral step (top, survivor 105)
---------------------------------

The mutant loads the step in every clocked cycle but ``AID``. ``CODE_NEW`` is the only
reader, and in ``CODE_TERM`` the mutant loads it again from the same integral, so the
two differ only when KC changes at the edge that ends ``AID``, that is, when a write of
``LOOP_GAINS`` lands in that cycle. The mutant is therefore observable, through the
code rate update of that one slot. The interface specification gives the update for
one KC and says nothing of a gain write during the epoch's work, so no check written
from it can tell the two apart. Note that the design itself mixes gains there: the
clamp takes the KC of ``RATE_NEW``, the integral term that of ``AID`` and the
proportional term that of ``CODE_TERM``, while the mutant takes the KC of
``CODE_TERM`` for both terms. A KC written smaller between ``RATE_NEW`` and ``AID``
makes the design's three-bit step wrap (from 17 to 16 at the clamp, -1 instead of 3).

``formal/integral_step.sby`` merges the engine with the patched copy wherever signals
share a name, except the step and the code sum, and compares every merged signal, the
outputs among them. The harness is the one above, with KC held only at the edge that
ends ``AID``. It finds that cycle at the bank port, as the engine's only loop bank
write with mask 1100.

====================================== ============================================
Task                                   Result
====================================== ============================================
``bounded``, 80 steps from all-zero    pass
``induction``, ``equiv_induct`` over   pass, all 2,556 comparisons proved
12 steps
``control``, KC free                   fails in step 43: KC 21 in ``AID`` and 4 in
                                       ``CODE_TERM``, code rate 353,890 in the
                                       design against 353,889
``induction_control``, KC free         ``code_new``'s 20 bits unproven
====================================== ============================================

So the two are equal for every input sequence in which KC does not change at that one
edge, which covers any software that writes ``LOOP_GAINS`` only while ``STATUS.BUSY``
is 0. That condition is not yet a rule of the interface specification.

Rate gate clock (partition, survivor 8)
---------------------------------------

r23 proved the lane equal to its copy for 25 cycles, and an unbounded search found
sample 1's residual differing inside the lane after a reset in the low half of a load
cycle. The difference can reach the sums only in the cycle that starts a later pass,
and a RESULT cannot read them then. We now prove that no output differs at any length,
as the partition lets the lane's outputs out.

The harness (``formal/lane_part_env.sv`` with ``RESULT_GATING``) adds the partition's
result flags. A pass starts only once the lane's results are ready, since the sequencer
sends no pass start before the previous results are read (interface specification,
section Sample beats), and a pass start may also leave the lane disabled. The result
word is compared only while it is ready and the lane enabled, which is where a RESULT
can read it. The memory requests, addresses and write data, ``done`` and everything
else in the lane are compared in every step. The merge leaves out 78 names
(``formal/rate_gate_results.blacklist``): the primary carrier's rate, phase and sample
phases, the replica, residual and mixer of sample 1, and the correlator's beats and
sums. ``formal/rate_gate_rules.sv`` then states, for each of those registers, the lane
states in which the two copies may differ:

===================== =============================================================
Register              May differ only
===================== =============================================================
rate                  in ``IDLE``, in a primary pass, while the primary carrier's
                      word is in the load pipeline, or in ``LOAD`` before it
base phase            never
sample 1's phase,     in ``IDLE``, ``LOAD``, a primary pass, or ``LOAD_WAIT`` with
primary carrier       load tags still in flight
replica, mixer        in ``IDLE``, ``LOAD`` or ``LOAD_WAIT``
residual              in ``IDLE`` or ``LOAD``
beats                 in ``LOAD`` to ``PREPARE``, or in ``IDLE`` while no RESULT can
                      read the lane
sums                  in ``LOAD``, or in ``IDLE`` while no RESULT can read the lane
kept signs            never
===================== =============================================================

Further rules tie the lane's control to the harness, for example that the load tags in
flight are the last requests issued and that the sample path is empty in ``LOAD_WAIT``
and ``PREPARE``. The rules come in seven stages, and each stage is proved by k-induction
(depth 8, yices) with the stages before it assumed. Stage 7 proves the miter's own
comparisons, the result word and the kept signs among them. Every stage proves in 4 to
8 s. The copy's replica and mixer products are cut out of the miter and fed back with
the design's product whenever the operands agree. The two products are then equal in
any case, since the sample path is the same file in both copies and the other operands
are shared, but without the cut yices had not finished those stages after 20 minutes.

=========================================== =========================================
Task                                        Result
=========================================== =========================================
``rules_1`` to ``rules_7``                  pass, 4 to 8 s each
``rules_cover``, all rules assumed          reaches differing rates in ``IDLE`` after
                                            a reset in the low half of a load cycle
                                            (step 24) and a secondary pass's beats
                                            (step 35)
``rules_control``, read data free in every  fails in step 24, ``copy_rate_loaded``
step
``results``, abc pdr on the same miter      stopped after 92 minutes with 75 of its
without the rules (not kept)                outputs proved, no counterexample
all rules in one induction, before the cut  yices and z3 had not finished the first
(not kept)                                  step after 14 and 12 minutes
stage 7 with the raw result word compared   the induction fails in ``IDLE`` after a
(not kept)                                  reset, where the sums may differ while the
                                            lane is disabled
=========================================== =========================================

So within the harness, from the all-zero start that the other lane proofs use, the
mutant changes no output that the partition lets out, at any length. The step from the
lane to the ports of ``vpt_part`` is argued: the context unit streams a lane's words
only after its results are ready and sends 0 for a disabled lane, and the context
SRAM sees only the compared write data.

Results
-------

``make proofs`` and ``make test-proofs`` run every task above with the earlier ones.
From an empty ``build/formal`` they took 1,255 s with ``make -j3`` on the 15-core
machine: 18 tasks passed and 15 controls failed as they must. The r23 bounded lane
task takes 20 of those minutes and the new tasks about 4.

=============================== ======================== ========================
Survivor                        before (r23, r24)        this run
=============================== ======================== ========================
top 0, integral exponent        no check                 caught by the integral
                                                         bound, bounded and
                                                         unbounded
top 105, integral step          no check                 proved equal unless KC
                                                         changes at the end of
                                                         ``AID``, complete
partition 8, rate gate clock    25 cycles                no visible output
                                                         differs at any length
=============================== ======================== ========================

Sign-off's mutants check runs the bench alone, so it still lists all three as
survivors, as it does survivor 3.

Left open: the interface specification has no rule for a gain write during the epoch's
work, which decides whether survivor 105 is a fault. The integral check stops at the
engine's bank port, and the path through the loop window to AHB rests on the bench.
The survivor 8 proof starts from the all-zero state, takes resets of four cycles at
least rather than the specified 46, models one lane with the partition's result flags
rather than the partition, and rests on the argued step from the lane to the ports.
