r18: the partition's surviving mutants
======================================

The partition's own sign-off of release 1.0 (``signoff run signoff/vpt_part.toml``)
draws its mutants in ``dut.u_part0`` and left three of them alive, although the check
passed. They are not the three of r05, which come from the top's draw and still survive
there. The sign-off report of the release build said:

.. code-block:: text

   survivor 5 (all): rtl/vpt_ctx_unit.sv:86: '(state == READ_WAIT_1) || (state == READ_WAIT_2)'
     stuck at 1 in 'assign locked = modify_op && ...', in the logic of u_ctx_unit.locked
   survivor 12 (all): rtl/vpt_lane.sv:350: g_lane[1].u_lane.state[1] stuck at 0 in
     'state == LOAD_WAIT', in the logic of g_lane[1].u_lane.u_correlator.clear
   survivor 95 (control): rtl/vpt_correlator.sv:102: g_lane[1].u_lane.u_correlator.finish
     stuck at 0 as the condition of 'end else if (finish) begin', in the logic of
     g_lane[1].u_lane.u_correlator.late_q_sum

Each mutant was written as a patch to a copy of the RTL, all twelve bench runs ran on
it in the simulator, and what it changes was worked out from those runs. Each patch stands in
``tests/cases``.

Context lock held after an update
---------------------------------

With the two wait states stuck at 1, ``locked`` follows ``modify_op`` alone, so after a
``PHASE_ADD`` or ``AMP_SMOOTH`` the unit keeps the memory of that lane locked from
the lane until the next operation reaches the partition. In every run so far some
operation always came before the lane's next request, because each enabled secondary
gets a ``RESULT`` and its updates end with ``WRITE``. With the secondaries disabled
nothing does: a primary's updates end with ``AMP_SMOOTH``, and its lane then asks for
the next primary's record ten passes later.

The limits run now adds a third epoch with the primaries alone (2 of 20 slots on every
lane) and compares every context, correlation and loop word with the model after it. On
the mutated RTL lane 1 of every partition misses the pass of signal 1, and the run
stops with

.. code-block:: text

   CHECK FAIL t=6202096.5 ns no epoch-done interrupt in time
   BENCH FAIL

in the simulator, with the patch (``make test-context-lock``) and also with the mutant
forced in ``u_part0`` alone. The RTL as designed passes. The epoch adds 1 to 2 s to the
limits run: it took 4.1 s in this sign-off run against 3.2 s at release, and the twelve
runs took 20.3 s of the 40 s allowed.

Lanes that accumulate while they wait for their loads
-----------------------------------------------------

This mutant drops ``LOAD_WAIT`` from the lane's clear, so the sums may take a beat
while the lane waits for its loads. ``PREPARE`` always follows and clears them, and
the beats are zero then unless the sample paths still hold products from before the
pass, which happens only after a reset in mid-pass or at power-up. The sums can be
seen in that window only through a ``RESULT`` stream of the same lane that overlaps a
pass start, and the interface specification (section Sample beats) forbids a pass
start before the results of the previous pass are read. So no output can change.

The proof (``formal/load_wait_clear.sby``, task ``bounded``) merges the partition with
the patched copy wherever signals share a name, except the lanes' ``clear``, their sums
and the words made from them, and compares every merged signal, the ports included, in
every step. The harness resets in the first step, allows one context operation at a
time and no pass start while a ``RESULT`` is open, and leaves every other input free.
Every flop but the sums starts at any value, and the context SRAMs return any data.
It passes for 40 steps, 20 core cycles, in about 5 minutes (yices). The control task
allows pass starts during a ``RESULT`` and fails in step 14: lane 1 takes a stale beat
in ``LOAD_WAIT`` while its results stream out, and ``corr_data_next`` reads 0xFFFFFFFD
against 0 for early I.

Late Q sum in the finish cycle
------------------------------

Here ``late_q_sum`` also adds the beat in the lane's ``FINISH`` cycle. That beat holds
the products of the cycle in which ``RUN`` saw sample 0 of a beat invalid, and with a
thermometer valid mask (interface specification, section Sample beats) that beat is
empty, so the products are zero.

``formal/late_q_finish.sby`` merges the lane with its patched copy and compares every
signal. Task ``bounded`` passes for 40 cycles from a reset, and task ``induction``
(``equiv_induct -seq 8``) proves that copies which agree for 8 cycles agree from then
on, so the two are equal for any length. The controls take beats with the mask 10: the
bounded one fails in cycle 18, where a run that ends on such a beat leaves late Q sums
of 177 and 360, and the induction leaves 90 comparisons unproven.

Release 1.2 puts the lane's slot, rate and offset registers behind latch-based clock
gates, so the lane proof now models its clocks as logic, as the partition proof does. A
core cycle takes two steps, with the clock low in the first. Task ``bounded`` runs 80
steps and ``induction`` uses ``equiv_induct -seq 16``, which are the same 40 and 8 core
cycles as before. The miter that the proof builds keeps no initial values, so the
script sets the clock and the flops that sample the clocks to 0, as it does the sums.
A clock left free can rise in the first step, where each copy loads its own free
sample of the next state, and the comparison then failed in step 0. On
the release 1.2 RTL (1aae4ef) both tasks pass, the bounded control fails in step 35
(cycle 18) with late Q sums of -32 and 155, and the induction control again leaves 90
comparisons unproven.

Results
-------

``make proofs`` and ``make test-proofs`` run the three tasks and the three controls in
about 8 minutes, and join the checks of ``make signoff``. With the gated lane of release
1.2 they take 16 minutes one after another (7 minutes with ``make -j3``), 7 of them in
the induction control.

=============================== ======================== ========================
Sign-off mutants check          release 1.0 (r14)        this run (022a7c3)
=============================== ======================== ========================
partition, all                  28 of 30                 29 of 30
partition, control              19 of 20                 19 of 20
partition survivors             5, 12, 95                12, 95 (both proved
                                                         equal)
top, all                        28 of 30                 28 of 30
top, control                    19 of 20                 19 of 20
top survivors                   5, 24, 99 (r05)          5, 24, 99 (r05)
bench, RTL simulation           24.9 s, 12 runs          20.3 s, 12 runs
=============================== ======================== ========================

Both runs were ``--only design,bench,coverage,mutants``; coverage stayed at 99.1% of
lines and 98.7% of branches. The draws did not change, so the figures compare like with
like, but a later draw may pick other mutants.

Left open: the patches mutate both lanes, where the draws named lane 1. The partition
proof is bounded at 20 core cycles and takes the context SRAMs as returning any data.
The sums of both copies start at 0 there, since a start with unequal sums would only
show two different power-up values.
