r23: release 1.2's changes and what each gained
===============================================

Release 1.2 answers the breakdown of r21 with clock gates on the register groups that
hold, a designed reset tree, and a partition floorplan that routes without overflow.
Each change was first judged on the partition's routed layout, which the flow reaches
from synthesis in about 80 seconds. Sign-off's power check needs routed nets: run on the
clock-tree stage with ``--only power`` it stops with "extraction found no routed net",
so the power of a candidate was read on its routed layout, in an output folder of its
own. A clean clone of commit 72a746e then ran ``make signoff SIGNOFF_FLAGS=--record``
(this run), and both levels got SIGNOFF PASS with the lock in place: ``vpt_part`` 29
passed, ``vpt_top`` 30 passed. The project's proofs were then still those of the
ungated lane and failed to elaborate; they are mended in commits c541d46 and 83d2124
and pass in the release run (r24).

Power
-----

======================================= ========== ========== ========== ==========
mW on the workload, sign-off            1.1 (r17)  1.1 (r20)  1.2 (r23)  change
======================================= ========== ========== ========== ==========
block, top with its four partitions     74.31      73.99      51.60      -30.6%
one partition                           14.07      14.07      10.82      -23.1%
  clock network and gates               3.26       3.26       2.42       -0.84
  flops                                 8.56       8.56       6.14       -2.42
  logic                                 2.25       2.25       2.25       0.00
top's own cells and SRAMs               18.02      17.71      8.31       -9.71
  clock network and gates               6.08       5.77       3.66       -2.42
  flops                                 11.16      11.15      3.89       -7.27
  logic                                 0.47       0.48       0.44       -0.03
  SRAMs                                 0.31       0.31       0.32       0.00
======================================= ========== ========== ========== ==========

The gain by breakdown row, as the flops' own power of each group (sign-off's
per-instance table; the clock network's share is in the rows above):

========================================= ===== ========== ========== =======================================
Row of r21                                Flops 1.1 (mW)   1.2 (mW)   Change
========================================= ===== ========== ========== =======================================
partition: SRAM wrapper registers         286   1.239      0.044      gates on a request, the data on a
                                                                      write, the output on ``read_done``
partition: lanes' slot constants          436   1.059      0.171      gates on slot start, word loads, finish
                                                                      and offset wrap, with the lane's clock
partition: context unit                   85    0.363      0.045      gates on an accepted operation and the
                                                                      read-data step
partition: correlator sums                416   1.191      1.178      none: their enable is high in every
                                                                      cycle of a pass (review row G3)
partition: port registers                 152   0.719      0.712      none: boundary registers stay free
                                                                      (G8)
top: software registers                   529   2.520      0.110      gates by register, by 32-flag word,
                                                                      on events for the counters
top: ring SRAM wrappers                   510   2.157      0.206      input gate on a read or write, output
                                                                      gate on ``read_done``
top: loop bank wrappers                   288   1.377      0.038      as the ring's
top: ring reader, ring writer             246   1.149      0.346      on a replay, a window request, a
                                                                      stream word or flush
top: host bridge, AHB slave               190   0.660      0.068      on a request seen, a completion, a
                                                                      data phase (``hclk``)
top: pass sequencer                       216   0.201      0.027      on an epoch begin and a pass step
top: context links and launch             560   2.671      2.669      none: they stay on their partition's
                                                                      branch of the H (G8)
========================================= ===== ========== ========== =======================================

Release 1.1's top figures are those of r17 (its ECO build); the partition's are equal in
r17 and r20. A partition has 26 new gates (1,151 flops behind them, 2,429 of its 2,597
flops behind some gate), and the top 38 on ``core_clk`` and 3 on ``hclk`` (1,724 flops).
A gate draws about 1.9 uW. The clock network fell with the flops, because every buffer
below a closed gate stops too: 0.84 mW in a partition and 2.42 mW at the top.

A primary pass also holds its primary NCOs still, since the replica that they make is
forced to zero. Sign-off shows no gain from it: the partition's logic draws 2.25 mW in
both releases, because primaries take 2 of the 20 passes of an epoch. It stays, as it
costs nothing, and the claim rests on sign-off's figure alone.

Clock tree and timing
---------------------

================================ ================ ================ ================
Figure                           1.1 (r17)        1.1 (r20)        1.2 (r23)
================================ ================ ================ ================
partition setup / hold           +1.261 / +0.090  +1.261 / +0.090  +1.348 / +0.089
top setup / hold                 +0.123 / +0.116  -1.413 / +0.126  +0.214 / +0.108
flat skew, slow / fast           0.495 / 0.191    0.436 / 0.157    0.423 / 0.164
largest insertion, slow          3.261            3.211            3.240
partition flops' spread, slow    0.261            0.261            0.220
hold cells, part / top           0.93% / 1.91%    0.93% / 1.86%    0.88% / 2.44%
partition global route overflow  3 on 2 edges     3 on 2 edges     0
================================ ================ ================ ================

The tree builder hung each new gate on a leaf as if it were a flop, and on global routes
the partition's gated groups came up to 0.3 ns late (spread 0.49 ns against 0.26 ns).
The partition's tree stage now moves each late gate two repeaters up its tree, as far as
the fanout limit allows, and pads each early one; the group means then lie within about
0.1 ns of the aim and the spread is 0.22 ns at sign-off. The top hangs its core-clock
gates on gate taps, at most eight to a tap, and balances each like a tap group.

The reset trees took the top's recovery from -1.41 ns (r20) to a pass, with the core
reset on 178 buffers in 11 levels where repair had strung 360 in 47. The partition's
global route closed once its outline stayed frozen (a die sized from the smaller gated
netlist had moved the top's floorplan and stopped its detailed placement), the rows
stopped 20 um short of the SRAM pair, and the lanes and the wrappers' flops were fenced
for the first placement. Place seeds 2 to 5 at two threads ended 0 to 9 tracks over;
seed 1 at four threads, the committed setting, ends with none.

Mutants
-------

Sign-off's draw of 30 mutants per level left one new survivor in each level's gating:
in the partition, the clock of the gate before a lane's primary-carrier rate register
inverted (mutant 8), and at the top, the write term of the spoof flags' clear stuck at
1 (mutant 3), which the flag words' gates now make redundant. The older survivors are
those of r05 and r18. Their proofs or tests are recorded in the release run (r24).

What this run left open
-----------------------

The hclk port registers' skew was 0.486 ns against sign-off's 0.500, because the tree
builder had put the AHB slave's gates on leaves among its free flops; commit fca52ef
moves them to the clock's port net, which the release run measures. The project's
proofs failed here, as said above.
