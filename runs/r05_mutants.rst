r05: mutants and coverage of the bench
======================================

Once the bench passed, the sign-off mutation and coverage checks ran on the top, whose
design holds every RTL module (``signoff run signoff/vpt_top.toml --only
mutants,coverage``).

Coverage passed at the first run (lines and branches over 90%). Mutants failed: 24 of
30 drawn over all modules were caught, against 26 needed; the control draw passed.

============================================ ============================================
Survivor                                     Answer
============================================ ============================================
``vpt_regs`` spoof clear enabled by a write  caught: the limits run writes ones to other
to any register group                        registers while flags are set and reads them
``vpt_pass_seq`` primary enable of the next  caught: primaries of signal 1 off on even
signal never taken                           lanes and of signal 0 on odd lanes, swapped
                                             in the second epoch
``vpt_loop_engine`` negative bound of the    caught: carrier rates driven past both ends
24-bit saturation one LSB off                of the 24-bit range
``vpt_part`` results of an enabled lane      caught: a pass with lane 0 off and lane 1
marked ready before its drain                on reads lane 1 during its drain (one LSB of
                                             early I; this catch could move with a seed)
``vpt_loop_divider`` remainder bit 17 stuck  equivalent: every divisor is below 2^17; a
                                             bounded proof (smtbmc, z3) shows the bit is
                                             never used and fails at 2^17 + 2
``vpt_sample_front`` capture enable stuck    unreachable: the ready flag falls only while
on for the partial word                      the front end is in reset itself
``vpt_sync`` first stage of the ready        allowed: stream sample 0 comes one sample
synchronizer not reset                       earlier, and the specification leaves that
                                             latency free
============================================ ============================================

After the limits run was added, 28 of 30 were caught and 19 of 20 in control logic, and
the mutants check passes. The eleven runs take 18.0 s of simulation together.

Left open: the set-wins race between a hardware set and a software clear of one flag
bit in the same cycle is not aimed at by any run, and the review's ten-second clean run
(no false spoof flag over 10,000 epochs) ran on the model alone, outside the bench,
because the bench cannot run that long.
