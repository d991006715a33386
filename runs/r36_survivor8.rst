r36: survivor 8 under the specified reset and at the partition's ports
=======================================================================

Survivor 8 is the partition mutant whose primary-carrier rate gate takes the inverted
clock (``tests/cases/rate_gate_inverted``). r29 proved on one lane that no output that
the partition lets out differs, at any length, but with three limits: its harness took
resets of four cycles or more where the interface specification asks 400 ns, it started
from the all-zero state, and the step from the lane to the ports of ``vpt_part`` was
argued, not proved. All three are closed here. Every check runs on the RTL and on a
patched copy, never on ``rtl/``, and no RTL changes.

Reset of 46 cycles
------------------

The interface specification (section Clocks and resets) asks that each reset be held
low for at least 400 ns, which is 46 cycles at the 8.70 ns grade and 50 at 8.00 ns. The
lane harness now takes its reset from ``formal/core_reset.sv``. The reset asserts in any
step, holds for at least 92 steps (46 cycles) and releases in any step, so it covers the
release through the top's synchronizer as well as the direct path of test mode. The
partition uses ``rst_n`` as an asynchronous reset (section Partition ports), and the
harness applies it the same way.

Note that the four-cycle harness allowed every trace that the 46-cycle one allows, so
r29's proof already implied this one. The rerun confirms it and shows with the cover
task that the rules still leave the copies' difference reachable. Since the first reset
now ends in step 92, the cover and the control of the rules were raised from 40 to 130
steps. The bounded tasks of r23 and the unbounded search keep resets of four cycles
(``RESET_CYCLES=4``), because a 50-step bound would otherwise end inside the first reset.

Start state
-----------

The rules tasks no longer start from the all-zero state. Only the clock, the flops that
sample the clocks (a modelling device that keeps an edge out of the first step) and the
reset counter start at 0, so the lane starts in reset, and every other flop of the lane
and the harness starts at any value. A register that both copies hold, which are the
ones left out of the merge, starts at the same value in both (``rate_gate_rules.sv``),
since the two copies model the same chip at power-up. The induction steps do not depend
on the start, so only the base cases are new, and they pass. The new control
``rules_start_control`` lets the copies start apart and fails in the base case, where
the copies' base phases already differ.

=============================== =========================== ===========================
Task                            r29, resets of 4 cycles,    r36, resets of 46 cycles,
                                all-zero start              any start in reset
=============================== =========================== ===========================
``rules_1`` to ``rules_7``      pass, 4 to 8 s each         pass, 4 to 6 s each
                                (k-induction, depth 8)      (k-induction, depth 8)
``rules_cover``, all rules      differing rates in step 24, differing rates in step 108,
assumed                         secondary beats in step 35  secondary beats in step 119,
                                                            167 s at depth 130
``rules_control``, free read    fails in step 24,           fails in step 108,
data                            ``copy_rate_loaded``        ``copy_rate_loaded``, 91 s
``rules_start_control``,        none                        fails in the base case,
copies start apart                                          ``phase_same``, 4 s
=============================== =========================== ===========================

From the lane to the partition's ports
--------------------------------------

The step is now proved by assume-guarantee, in two checks on ``vpt_part`` whose lanes are
black boxes (``formal/lane_blackbox.sv``) and whose context SRAMs return free data. The
partition's inputs follow ``formal/part_env.sv`` with the reset above and the interface
rules that the lane harness relies on: a thermometer valid mask and no pass start until
the previous pass's results have been read (section Sample beats), and one context
operation outstanding (section Context operations). A lane's results count as read once a
RESULT for that lane has streamed word 9.

Task ``lanes`` (``formal/part_lane_checks.sv``) proves on one copy that the partition
drives each lane within the harness of the lane proof (``formal/lane_part_env.sv`` with
``RESULT_GATING``):

======================= ================================= ==================================
Lane input              Lane harness                      Partition, and how it is checked
======================= ================================= ==================================
``clk``                 core clock through a latch gate   ``lane_clk``, checked equal to the
                        on ``clock_on``                   harness's gate
``free_clk``, ``rst_n`` core clock, ``core_reset.sv``     the same signals
``start``, ``clock_on`` flops made from a pass start, its checked equal to the harness's
                        enable and ``done``               flops, step by step
pass start              only while the lane's results     ``pass_start_when_ready``
                        are ready
``beat_valid``          thermometer code, free            ``valid_thermometer``
``memory_read_data``    free, changes only at a rising    ``read_data_held``
                        clock edge
``slot``, beats,        free in every step                free in every step is the widest
``memory_grant``,                                         case
``result_index``
``scan_en``             0                                 0 (functional mode)
======================= ================================= ==================================

Task ``ports`` builds the miter of the partition and its patched copy. There, every lane
output but the result word is the same free value in both copies, which is what the lane
proof guarantees, and each copy's result words are free of their own and assumed equal
only while the lane's results are ready and the lane is enabled, which is where the lane
proof compares them. The SRAMs' read data is free and the same in both copies, which is
sound because every SRAM input is compared. Every other signal is merged and compared:
the partition's outputs, the lanes' inputs and the SRAMs' inputs among them. Of the 2,023
comparisons, ``equiv_simple`` proves 1,959, and only ``corr_data_next`` (32 bits under two
names) is left for the model checker, since it is the only signal that reads a result
word.

Together these give the result at the ports. All three checks start from any state in
reset that is the same in both copies. In a step where all of the partition's signals
agree, each lane's inputs agree and lie within its harness (``lanes``), so the
lane proof relates the lanes' outputs as ``ports`` assumes, and ``ports`` gives agreement
in the next step. A lane's outputs in a step depend only on its state and the result
index, not on the grant of the same step, so the argument has no combinational loop.

======================== ============== ==================================================
Task                     Engine         Result
======================== ============== ==================================================
``lanes``                abc pdr        pass, 2 s
``lanes_cover``          yices, 130     a pass starts after an enabled lane's results were
                         steps          read, step 123
``ports``                abc pdr        pass, 3 s
``control_unread``       abc pdr        a pass may start before the last results are read:
                                        fails in step 95, ``pass_start_when_ready``
``control_any``          abc pdr        a pass may also start during a RESULT: fails in
                                        step 99, ``corr_data_next`` takes lane 0's word
                                        after its pass has started
======================== ============== ==================================================

Results
-------

``make proofs`` and ``make test-proofs`` run every task above with the earlier ones.
From an empty ``build/formal`` they took 1,200 s with ``make -j3`` on the 15-core
machine, under a load average of 9 to 15 from other work: 21 tasks passed and 15 controls
failed as they must. The r23 bounded lane task took 812 s of that, and the new and
changed survivor 8 tasks about 5 minutes together, most of it the rules cover (167 s) and
the read data control (91 s).

================================ ========================== ==============================
Survivor 8, rate gate clock      r29                        this run
================================ ========================== ==============================
reset                            4 cycles or more           46 cycles or more, as the
                                                            interface asks
start                            all zero                   any state in reset, the same
                                                            in both copies
lane to partition ports          argued                     proved (``lanes``, ``ports``)
================================ ========================== ==============================

Left open: only functional mode is covered (``scan_en`` 0). The rule that no pass
starts before the last results are read is taken from the interface specification, and the
sequencer's keeping of it is not checked here. Sign-off's mutants check runs the bench
alone, so it still lists survivor 8 as a survivor.
