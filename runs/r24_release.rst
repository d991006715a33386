r24: release 1.2 from a clean checkout
======================================

A fresh clone of commit fca52ef, with an empty build folder and the lock beside it, ran
``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``, at four threads a
tool, on a 15-core machine that was also running the top's DRC with the deck's extra
rules and the project's proofs. Both levels got SIGNOFF PASS under the locked limits,
the lock check included::

    SIGNOFF PASS vpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote the figures of this run into runs/signoff.csv, which the head carries,
so a later run compares against them. The partition is the same as in r23 down to its
DEF; the top differs from r23 only in its clock tree, where the AHB slave's gates moved to
the ``hclk`` port net.

========================================== ================ ================ =================
Figure                                     1.1 (r17)        1.2 (r24)        Limit or target
========================================== ================ ================ =================
block power on the workload                74.31 mW         51.60 mW         at most 59.4 mW
  partition                                14.07 mW         10.82 mW
  top's own cells and SRAMs                18.02 mW         8.31 mW
partition setup (slow) / hold (fast)       +1.261 / +0.090  +1.348 / +0.089  at least 0
top setup func, shift (slow)               +0.123, +0.806   +0.113, +3.889   at least 0
top hold (fast)                            +0.116           +0.112           at least 0
top recovery (slow) / removal (fast)       pass             +2.371 / +0.179  at least 0
flat func setup (slow) / hold (fast)       +0.122 / +0.097  +0.111 / +0.092  at least 0
flat shift setup (slow) / hold (fast)      +0.806 / +0.097  +3.887 / +0.092  at least 0
flat core skew, slow / fast                0.495 / 0.191    0.440 / 0.170    at most 0.6 ns
largest insertion, slow / fast             3.261 / 1.403    3.245 / 1.381    at most 5.1 ns
``hclk`` port skew (slow)                  0.021            0.043            at most 0.5 ns
hold cells, partition / top                0.93% / 1.91%    0.88% / 2.40%    under 10%
partition utilization (sign-off)           53.05%           52.59%           53%
global route overflow, partition / top     3 / 0            0 / 0            none
static drop, top / partition               0.13% / 0.03%    0.077% / 0.022%  1.5% each
epoch work (core cycles)                   106,406          106,406          at most 115,000
mutants caught, partition / top            29 / 27 of 30    28 / 26 of 30    sign-off's bar
========================================== ================ ================ =================

The project's own checks passed on the same build: flat timing in both modes at both
corners, the clock table, the hold area, the floorplan and scan check on the placed and
routed layouts of both levels (every scan item now judged on the routed ones), the scan
shift (20 chains over 4,404 shifts at the top, 4 over 1,952 in the partition, through
every gate), the four-state run (0 unknown control outputs over 113,948 ``hclk`` and
218,334 ``core_clk`` edges), the bench from random starts, and each of them failing on
its bad input. The worst flat path at slow is still the crossing of the spine from the
loop engine to ``u_part0``'s context link::

    Worst setup at slow, 1: slack 0.111 ns, u_loop_engine.pass_primary$_DFFE_PP_/Q to
      g_partition[0].u_ctx_link.ctx_wdata[27]$_DFFE_PP_/D

Candidate r23 had left the ``hclk`` port registers' skew at 0.486 ns against 0.500,
because the tree builder had put the AHB slave's gates on leaves among its free flops;
with the gates on the port net it is 0.043 ns here.

The commits after fca52ef change no RTL, constraint or layout script. They add the
clock gates' rows to the clock table, the proof and property check for the new
survivors (formal/rate_gate_clock.sby, formal/spoof_flags.sby), and documents and
records. ``make proofs test-proofs`` at the head passed, every task and control, in
2,210 s, and the clock table with the gates was written from this run's build at the
head (doc/clock_table.rst).

``make signoff`` exited 0 after 5,976 s and ``make handoff`` after 261 s (23 views and
eight standalone constraint files, each of which agreed with the project's constraints
within 0.000007 ns). The machine was shared throughout, so the time is longer than r19's
75 minutes. Not run here: the density rules.

The top's DRC with the deck's extra rules (``make drc-extra``) ran beside it on the same
GDS and failed one rule in 7,652 s::

    FAIL  drc          3 of 4 items passed, 7652 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is
              Offgrid (All features are on a drawing grid of 5 nm)' at (3192.76, 2283.78) in vpt_top, ...
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
              RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

Every one of the 8,192 markers (the report's cap) lies inside a context SRAM of a
partition. The kit's own layouts of the three SRAMs hold 667, 518 and 795 Metal1 pin
shapes off the 5 nm grid (256x64, 2P 512x32 and 512x64). Sign-off treats the top's own
SRAMs as the kit's black boxes, but it checks the context SRAMs inside the partition's
layout. Every other part of the deck, the extra rules included, reported no marker.
Release 1.1's top had passed all 862 extra rules (r17), although its partition held the
same SRAM with the same cell names; why that run did not flag it was not found.
