r08: netlist runs from random start states
==========================================

In the release run r07, 15 of the 22 netlist runs of sign-off's gatesim check failed from
random start states, while the RTL bench passed and equivalence held. To find the cause, the
synthesized netlist's ``test=registers`` run was repeated from seed 2 with its command file and a
waveform dump, and the routed netlist's ``test=workload`` from seed 1 likewise.

Cause
-----

Both failures come from a lane whose ``state`` register (``rtl/vpt_lane.sv``, the pass
sequence at line 419) keeps its start value through the core reset. The lane's clock
gate (``rtl/vpt_part.sv``, line 133) is off throughout reset, so the asynchronous reset
is the only way in, and it acts in simulation only on a falling edge of ``rst_n``. The
partitions' ``rst_n`` is the top's synchronized core reset, ``u_core_reset.u_release.q``
(``rtl/vpt_sync.sv``, line 17). The bench held ``core_rst_n`` low from time zero, so
when that flop started at 0 the partitions' reset never fell. In the netlist runs the
flop is a cell that the simulation loads at power-on, and the partitions run as RTL, so
the start value of that one flop decided every run.

Synthesized netlist, ``test=registers``, seed 2 (partition 2, lane 1):

.. code-block:: text

   0.0      u_u_part2.rst_n = 0
   0.0      u_u_part2.g_lane[1].u_lane.state = 0001          (LOAD, held)
   797.4    u_u_part2.rst_n = 1
   40852.2  u_u_part2.u_ctx_unit.state = 0001                (DISPATCH)
   40852.2  u_u_part2.u_ctx_unit.lane_busy = 1                (lane 1 requests its SRAM)
   CHECK FAIL t=107398.2 ns transfer at 0x6800 still waiting after 4001 hclk cycles

A lane left in ``LOAD`` holds its memory request, and the context unit, which gives the
lane priority, waits for ever. Address 0x6800 is word 0 of lane 5's context SRAM.

Routed netlist, ``test=workload``, seed 1: at time zero partition 0's lane 1 held the
unused state code 12 and partition 3's lane 0 held ``OFFSET``. At the first pass start
(1,001,384 ns) the first fell to ``IDLE`` on its first clock and missed its start, and
the second ran a write-back of its start values and then missed its start. The context
unit then waited in ``RESULT_WAIT`` for partition 0's lane 1 until the bench gave up
with "no epoch-done interrupt in time".

In silicon the asynchronous clear acts on the level, and the kit's cell models do the
same at power-on. The simulator's four-state run of ``test=registers`` on the same RTL
and bench passes, because the reset's step from unknown to 0 is a falling edge, and the
partition's own gatesim, where the lanes are cells, passed from every start in r07. The
fault is therefore the bench's power-up in a two-state start, not the design.

Fix
---

The bench now starts with ``core_rst_n`` released and asserts it after two core clock
edges, once the synchronizer holds 1, so that the synchronized reset falls in every
start state. The RTL is unchanged. Two bench variables were reset for the same reason:
the interrupt rise counters now count from the bring-up's reset release, because the two
power-up cycles run from the start state and can raise an interrupt pin there. Without
that, RTL ``test=workload`` from seeds 8 and 10 counted three ``irq_epoch`` rises in two
epochs and ``test=scenarios`` from seeds 5 and 7 an ``irq_spoof`` rise.

Four runs of the bench list now start from two-state states: ``registers``,
``slot_writes`` and ``limits`` from random registers, SRAM words and bench variables
(Verilator seeds 9, 11 and 13), and ``scenarios`` from all ones. Built as sign-off
builds it, the release's bench fails the three random runs with the stalled transfer.
``make bench-starts`` runs the same four in the simulator with its own draws, and
``make test-bench-starts`` patches a copy of the bench back to the old power-up and sees
the registers run stall (random:3, transfer at 0x7000).

A twelfth run, ``test=flag_race``, aims a write of ones to ``IRQ_STATUS`` at the cycle
in which ``EPOCH_DONE`` is set. ``irq_spoof`` marks the cycle of the clear and
``irq_epoch`` that of the set. The run checks the status bit and the pin in each
attempt and fails unless one attempt lands in the set's cycle, which the second does.
With the priority turned round in a local copy of ``rtl/vpt_regs.sv`` (clear wins, not
committed) the run failed with "attempt 2: EPOCH_DONE set lost against a clear in the
same epoch".

Results
-------

The synthesized netlists are from ``make synth`` in this clone. The routed netlist of
the top is the layout of a separate build of the same RTL and layout scripts (commit
fb73c25), since no top was routed here.

===================================================== ================ ================
Check                                                 before           after
===================================================== ================ ================
gatesim ``vpt_top``, r07's 11 runs x 2 netlists       7 of 22 pass     22 of 22 pass
                                                      (r07); 10 of 22
                                                      on the layout
                                                      above
gatesim ``vpt_top``, all runs x 2 netlists            n/a              24 of 24 pass
gatesim ``vpt_part``                                  22 of 22 pass    24 of 24 pass
RTL bench, ``registers`` from random starts 1 to 16   11 of 16 pass    16 of 16 pass
(the release's build before)
RTL bench, 11 runs from random starts 1 to 16 and     n/a              187 of 187 pass
all ones (overrun at 25 ns from 1 to 3 and all ones)                   (4 of 4)
simulator, ``registers`` from random:1 to random:12   9 of 12 pass     12 of 12 pass
simulator, ``make bench-starts``                      n/a              4 of 4 pass
sign-off bench                                        11 of 11 pass,   12 of 12 pass
                                                      none from a
                                                      random start
===================================================== ================ ================

Each netlist run passes only when it passes from seeds 1, 2 and 3 and from all ones.
The other checks on the same commits:

=============================================== =========================================
Check                                           Result
=============================================== =========================================
``--only lock,design,bench,coverage,mutants``   pass; 12 runs in 24.7 s of simulation
(top)
coverage                                        lines 99.1%, branches 98.7% (r07: 98.4%,
                                                97.3%)
mutants                                         28 of 30, control 19 of 20, the three
                                                survivors of r05
``--only equiv,rtl`` on the new synthesis       pass
``--only lock,design,bench`` (partition)        pass
``make bench-starts test-bench-starts``         pass; the patched bench stalls as expected
=============================================== =========================================

Not run: a new layout of either level. The routed-netlist runs rest on the separate
build named above.
