r20: release 1.1's function built in full from its RTL
=======================================================

Release 1.1 was signed off as an ECO on release 1.0's routed top (r17). Commit 09389b4
folds 1.1 into the sources: the loop engine's RTL and the test changes of its patch, with
``tb/`` equal to the locked bench. A clean clone of that commit then ran ``make
signoff`` once, at four threads a tool, with the lock in place for the top's run. This
is the baseline against which every gain of release 1.2 is measured.

The partition came out exactly as in release 1.0: its RTL is unchanged and its figures
equal r14's and r17's. The top was placed and routed afresh around the changed loop
engine, and it failed sign-off on timing.

============================= ============================= =============================
Figure                        r17 (1.1, ECO on 1.0's top)   r20 (1.1, full build)
============================= ============================= =============================
``vpt_part`` verdict          SIGNOFF PASS                  SIGNOFF PASS (29 passed)
``vpt_top`` verdict           SIGNOFF PASS                  SIGNOFF FAIL: slack, record
top setup, slow (func)        +0.123 ns                     -1.413 ns (reset paths)
top hold, fast                +0.116 ns                     +0.126 ns
partition setup / hold        +1.261 / +0.090 ns            +1.261 / +0.090 ns
flat skew, slow / fast        0.495 / 0.191 ns              0.436 / 0.157 ns
largest insertion, slow       3.261 ns                      3.211 ns
hold cells, part / top        0.93% / 1.91%                 0.93% / 1.86%
power, partition              14.07 mW                      14.07 mW
power, block                  74.31 mW                      73.99 mW
  top's cells and SRAMs       18.02 mW                      17.71 mW
  of it clock network         6.08 mW                       5.77 mW
  of it flops                 11.16 mW                      11.15 mW
static drop, top / part       0.13% / 0.03%                 0.10% / 0.03%
============================= ============================= =============================

The top's failures are all on the synchronized core reset, which reaches its 1,099
reset pins and the four partitions' ``rst_n`` pins through chains of repair buffers::

    fail recovery/func/slow_1p08V_125C: -1.4055 ns (at least 0),
      u_core_reset.u_release.q$_DFF_PN0_/Q to u_ring_writer.remaining[6]$_DFFE_PP1P_/RESET_B;
      29 of 1099 endpoints miss, by 36.7 ns in all
    fail setup/func/slow_1p08V_125C: -1.4115 ns (at least 0),
      u_core_reset.u_release.q$_DFF_PN0_/Q to u_part3/rst_n; 25 of 7320 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.7394 ns (at least 0),
      u_part1/scan_out[2] to scan_out[6]; 8 of 56 endpoints miss

Electrical repair grew the core reset net into a tree of 331 buffers in up to 40 levels
after placement and 360 buffers in 47 levels by the final stage, and the partitions'
``rst_n`` pins came at the end of the longest chains. Release 1.0's top of r14 passed
with the same kind of chains, so the margin was a matter of where the placer put the
engine's changed logic, not of the function. The project's flat timing shows the same
misses (func and shift setup -1.414 and -1.413 ns at slow), and its other checks
passed: skew 0.436 ns, insertion 3.211 ns, hold cells 0.93% and 1.86%, every floorplan
and scan item on the placed and routed levels of both levels, and the proofs. The
record check failed too, since the top's figures moved from those of r14 in
runs/signoff.csv.

Release 1.2 builds the resets' distribution as a designed tree from a stage of its own
(``flow/reset_tree.tcl``), which the change record r23 measures. The power figures of
this run are the baseline of the target: the block draws 73.99 mW here and 74.31 mW in
release 1.1's ECO build, and the target of 59.4 mW is 20% below the latter.

Not run here: the long clean, model and spoofer runs (the RTL is release 1.1's, whose
runs are r16's), and the top's DRC with the deck's extra rules.
