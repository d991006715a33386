r32: release 1.3 from a clean checkout
======================================

A fresh clone of commit 35bd4f6, with an empty build folder and the lock beside it, ran
``make signoff SIGNOFF_FLAGS=--record`` at four threads a tool on the 15-core machine, which
was also running the long clean run, the proofs of r29 and, from the top's sign-off on, CI
and the top's extra DRC rules. Both levels got SIGNOFF PASS under the locked limits, the
lock check included, with the core clock signed off at 8.00 ns::

    SIGNOFF PASS vpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The whole run, sign-off of both levels and the project's own checks, took 124 minutes and
ended with no failed step. ``--record`` wrote the figures of this run into runs/signoff.csv,
which the head carries.
Later commits change only the project's proofs, a test case, documents and records, so the head builds
this layout.

============================================ ================= ================= =====================
Figure                                       1.2 (r24, 8.70)   1.3 (r32, 8.00)   Limit or target
============================================ ================= ================= =====================
block power on the workload                  51.60 mW          54.09 mW          at most 59.4 mW
  partition                                  10.82 mW          11.28 mW
  top's own cells and SRAMs                  8.31 mW           8.95 mW
partition setup (slow) / hold (fast)         +1.348 / +0.089   +1.098 / +0.083   at least 0
top setup func, shift (slow)                 +0.113, +3.889    +0.471, +4.843    at least 0
top hold (fast)                              +0.112            +0.114            at least 0
top recovery (slow) / removal (fast)         +2.371 / +0.179   +1.201 / +0.297   at least 0
partition recovery (slow) / removal (fast)   +2.599 / +0.131   +2.468 / +0.150   at least 0
flat func setup (slow) / hold (fast)         +0.111 / +0.092   +0.444 / +0.097   at least 0
flat func setup at 8.70 ns (slow)            +0.111            +0.990            at least 0
flat shift setup (slow) / hold (fast)        +3.887 / +0.092   +2.418 / +0.097   at least 0
flat core skew, slow / fast                  0.440 / 0.170     0.309 / 0.122     at most 0.6 (0.4) ns
largest insertion, slow / fast               3.245 / 1.381     3.011 / 1.320     at most 5.1 ns
hold cells, partition / top                  0.88% / 2.40%     0.94% / 1.93%     under 10%
partition utilization (sign-off)             52.59%            52.44%            53%
global route overflow, partition / top       0 / 0             0 / 0             none
static IR drop, top + partition              0.077% + 0.022%   0.091% + 0.042%   1.5% + 1.5%
hclk port skew (slow)                        0.043 ns          0.190 ns          at most 0.5 ns
mutants caught, partition / top              28 / 26 of 30     28 / 26 of 30     26 of 30
============================================ ================= ================= =====================

Power rises 4.8%, less than the 8.7% of the clock, because the tie buffers and some hold
cells are gone. By kind, the partition draws 2.58 mW in its clock network, 6.37 mW in flops,
2.32 mW in logic and 0.004 mW in its SRAMs; the top's own cells 4.05, 4.20 and 0.38 mW,
and its SRAMs 0.33 mW. The top's worst recovery path is now the core reset's release into
the sample FIFO's front reset synchronizer, a crossing bounded by one core period, now
8.00 ns, with +1.201 ns; release 1.2's worst, into ``u_part0``'s link, had +2.371 ns. The ``hclk`` port skew rose from 0.043 to 0.190 ns, since the AHB slave
moved with the engine block to the middle of the spine, 800 um from its pins, while its
gates stay on the port net.

The worst functional path at the top is now the ring reader's bank select into
``u_part1``'s launch register (+0.471 ns at sign-off, +0.444 ns flat), and the loop engine's
paths to the links, release 1.2's worst, have more than 0.6 ns. The project's own checks
passed on the same build: flat timing in both modes and at 8.70 ns, the clock table, hold
area, the floorplan and scan check on the placed and routed layouts, scan shift of all 20
chains over 4,404 shifts with no mismatch, the four-state reset run, the bench from random
starts, and the proofs and their controls as they stood at 35bd4f6; each test case still
fails as it must (the flat timing at 5 ns misses by 2.556 ns). The lowered insertion limit of
the clock table's test case was 3.0 ns, only 11 ps under this build's 3.011 ns, so it is now
2.5 ns.

Function at 8.00 ns
-------------------

Release 1.3's RTL is release 1.2's, and the runs outside the bench now take the core
clock at 8.00 ns. The long clean run and the spoofer runs at 8.00 ns gave r22's figures
exactly: 1,200 clean epochs with no spoof flag and no ``irq_spoof``, 4 locked
secondary-epochs, largest secondary prompt 653 (slot 85, +0.5 chip, epoch 21), largest
locked rate difference 14,048, largest offset error 0.0244 chip, longest epoch 106,442
cycles (5,018 s, niced, on the busy machine), and spoofers at +0.5, +1.0, −0.5 and −1.0
chip flagged in 5, 15, 11 and 9 epochs. ``make test-long-clean`` still ends with
``FIGURE clean_spoof_flags 1`` and ``BENCH FAIL``. The model's clean runs use the locked
model alone, unchanged since r22, and were not repeated. Every run of the locked bench
passed on the RTL and on both netlists at 8.00 ns in sign-off's bench and gatesim checks;
its twelve runs took 39.8 s of the 40 s that sign-off allows.

The deck's extra rules
----------------------

After the partition's sign-off had passed, ``make drc-extra`` ran the top's DRC with all 862
rules of the deck on the same GDS in 2,360 s: PASS, 0 markers. The deck took ``vpt_part``
(passed in its own run) and the kit's top SRAMs as black boxes, as r26 explains, and density
was not checked::

    PASS  drc          3 of 3 items passed, 2360 s
            note: black boxes, not checked inside: vpt_part (passed in build/signoff/vpt_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Hand-off and CI
---------------

``make handoff`` on the same build took 5 minutes and wrote the views at 8.00 ns; its
check of the standalone constraints passed for all eight files (integration notes, section
Hand-off views). CI (``.ci/run``, an empty home folder, no lock beside the clone) passed on a
fresh clone of e4ba1a6, the head with r29's proofs merged, in 786 s, while this run's own
checks and the top's extra DRC rules shared the machine.
