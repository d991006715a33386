Runs
====

One row a run that decided something; the record of each is beside this file. Setup and
hold are the worst slack at the slow and fast corner, from the stage named. Overflow is
global-route overflow in edges of the top or tracks of the partition.

=== ======== ============= ========================== ========================= ======== ================ ===================== =======================================================
Run Level    Stage reached Setup WNS / TNS (ns)       Hold WNS (ns)             Overflow DRC markers      Area                  Outcome
=== ======== ============= ========================== ========================= ======== ================ ===================== =======================================================
r01 both     synthesis     +0.17 / +0.13 (estimate)   n/a                       n/a      n/a              536,329 um2 partition S set to 2 (26,012 cells)
r02 vpt_part placement     +1.239 / 0                 n/a                       0        n/a              52.8%                 outline of 53%
r02 vpt_top  placement     +0.210 / 0                 n/a                       588      n/a              3,521 x 2,347 um      TopMetal1 crowding over the SRAM rows
r03 vpt_part GDS, sign-off +0.911 / 0                 +0.120                    6        0                55.07%                core resized for layout growth
r05 RTL      bench         n/a                        n/a                       n/a      n/a              n/a                   limits run added; mutants 28 of 30
r06 both     flat timing   +0.107 / 0                 +0.007 func, -2.154 shift n/a      n/a              n/a                   crossings bounded in shift
r07 vpt_part GDS, sign-off +1.381 / 0                 +0.136                    6        0                53.08%                SIGNOFF PASS
r07 vpt_top  GDS, sign-off +0.100 / 0 (global routes) +0.098                    908      0 (deck not run) 3,589 x 2,393 um      FAIL: gatesim, shift slack, port buffers, LVS macro GDS
r08 both     netlist sim   n/a                        n/a                       n/a      n/a              n/a                   gatesim 24 of 24 (top), 24 of 24 (partition)
r09 vpt_part GDS, slack     +1.261 / 0                 +0.090                    3        0                53%                   slack and electrical pass, 146 port buffers
r09 vpt_top  GDS, slack     +0.391 / 0                 +0.114                    1189     13 among cells   3,589 x 2,393 um      flow within 34 ps of sign-off; slack and electrical pass
r10 vpt_top  routed        +0.999 / 0 (global routes) +0.150                    0        0 (router)       3,589 x 2,393 um      no overflow; 150 and 193 nets cross the rows
r11 vpt_part GDS, sign-off +1.261 / 0                 +0.090                    3        0                53.05%                SIGNOFF PASS
r11 vpt_top  GDS, sign-off +0.249 / 0                 +0.131                    2        0                3,589 x 2,393 um      FAIL: obsolete pending rows (drc, lvs, record); flat shift -0.947
r12 RTL      bench         n/a                        n/a                       n/a      n/a              n/a                   FAIL: false spoof flag at lock 400 after epoch 385
r13 vpt_top  routed        +0.102 / 0                 +0.110                    0        0 (router)       3,589 x 2,393 um      no overflow at seeds 1 to 4; clock buffers to their loads, mouth at 45%
r14 vpt_part GDS, sign-off +1.261 / 0                 +0.090                    3        0                53.05%                SIGNOFF PASS, release bars pass
r14 vpt_top  GDS, sign-off +0.243 / 0                 +0.116                    0        0                3,589 x 2,393 um      SIGNOFF PASS; every project check passes
r15 model    clean run     n/a                        n/a                       n/a      n/a              n/a                   cause: primaries 0.124 chip late, replica amplitude 0.80
r16 RTL      bench         n/a                        n/a                       n/a      n/a              n/a                   1.1: 1,200 clean epochs, 0 flags; spoofers flagged in 5-15
r17 vpt_part GDS, sign-off +1.261 / 0                 +0.090                    3        0                53.05%                SIGNOFF PASS under 1.1's configuration (1.0 layout)
r17 vpt_top  GDS, sign-off +0.123 / 0                 +0.116                    n/a      0                3,589 x 2,393 um      SIGNOFF PASS; 1,296-cell ECO patch; every project check passes
r18 RTL      bench         n/a                        n/a                       n/a      n/a              n/a                   partition mutants 29 of 30; two survivors proved equal
r19 both     GDS, sign-off +0.123 / 0                 +0.116                    0        0                3,589 x 2,393 um      clean rebuild of 1.0 and 1.1: SIGNOFF PASS at all four, figures as r14/r17
r20 vpt_part GDS, sign-off +1.261 / 0                 +0.090                    3        0                53.05%                1.1 from RTL: SIGNOFF PASS, figures as r14
r20 vpt_top  GDS, sign-off -1.413 / -10.97            +0.126                    0        0                3,589 x 2,393 um      1.1 from RTL: FAIL on reset recovery (repair chains); 73.99 mW
r21 both     power         n/a                        n/a                       n/a      n/a              n/a                   breakdown of 74.31 mW: flops 61% of a partition, 2,254 top flops idle
r22 RTL      bench         n/a                        n/a                       n/a      n/a              n/a                   1.2's RTL: 1,200 clean epochs, 0 flags; spoofers in 5-15; as r16
r23 vpt_part GDS, sign-off +1.348 / 0                 +0.089                    0        0                52.59%                1.2 candidate: SIGNOFF PASS; 10.82 mW (14.07)
r23 vpt_top  GDS, sign-off +0.214 / 0                 +0.108                    0        0                3,589 x 2,393 um      1.2 candidate: SIGNOFF PASS; block 51.60 mW (74.31); proofs stale
r24 vpt_part GDS, sign-off +1.348 / 0                 +0.089                    0        0                52.59%                release 1.2: SIGNOFF PASS, as r23; 10.82 mW
r24 vpt_top  GDS, sign-off +0.113 / 0                 +0.112                    0        0                3,589 x 2,393 um      release 1.2: SIGNOFF PASS; 51.60 mW; hclk port skew 0.043 ns
r25 vpt_top  GDS, slack    -0.587 / -7.383 (8.00 ns)  +0.112                    0        n/a              3,589 x 2,393 um      1.2's layout at 8.00 ns: 40 top end points fail
r26 vpt_top  GDS, DRC cut  n/a                        n/a                       n/a      8,192 (kit SRAM) 3,589 x 2,393 um      same SRAM in 1.1; r24's extra run opened partitions
r27 vpt_part routed, slack +0.968 / 0                 +0.082                    1        0                52.4%                 no tie buffers (513); 1,254 um2 back on tie nets
r27 vpt_top  routed, slack +0.035 / 0                 +0.116                    0        7 (router)       3,589 x 2,393 um      no tie buffers (539); flat skew 0.635 ns at seed 3
r28 vpt_part GDS, timing   +0.995 / 0                 +0.093                    0        0                52.69%                8.00 ns: mouth rows cut; seeds 1 to 8 at 0 overflow
r29 RTL      proofs        n/a                        n/a                       n/a      n/a              n/a                   top 0 caught; 105 equal while KC holds; 8 proved
r30 both     CI            n/a                        n/a                       n/a      n/a              n/a                   CI from a fresh clone 1,632 s to 817 s, same items
r31 vpt_top  GDS, slack    +0.239 / 0 (8.00 ns)       +0.118                    0        n/a              3,589 x 2,393 um      engine block mid-spine; skew 0.329 ns
r32 vpt_part GDS, sign-off +1.098 / 0 (8.00 ns)       +0.083                    0        0                52.44%                release 1.3: SIGNOFF PASS; 11.28 mW
r32 vpt_top  GDS, sign-off +0.471 / 0 (8.00 ns)       +0.114                    0        0                3,589 x 2,393 um      release 1.3: SIGNOFF PASS; 54.09 mW; 8.70 ns +0.990
r33 vpt_top  parasitics    +1.009 / 0 (8.00 ns)       +0.097                    0        7 (router)       3,589 x 2,393 um      estimates on Metal5 fitted: 0.71 to 0.88 of extraction
r34 vpt_top  sign-off, ir  n/a                        n/a                       n/a      n/a              3,589 x 2,393 um      fed at the TopMetal2 straps' ends: 0.132% and 0.126%
r35 vpt_top  ECO, sign-off +0.327 / 0 (8.00 ns)       +0.119                    0        0 (router)       3,589 x 2,393 um      metal-only ECO: 53 spares, 146 nets, Metal1 to Metal5
r36 RTL      proofs        n/a                        n/a                       n/a      n/a              n/a                   survivor 8: 46-cycle resets, any start, partition ports
r37 both     GDS, checks   +0.815 / 0 flat (8.00 ns)  +0.094 flat               0        0 (router)       52.74%                spare cells: 528 top, 160 partition; flat skew 0.271 ns
r38 vpt_part GDS, sign-off +0.815 / 0 (8.00 ns)       +0.090                    0        0                52.74%                release 1.4 base: SIGNOFF PASS; 11.81 mW; spares
r38 vpt_top  GDS, sign-off +1.068 / 0 (8.00 ns)       +0.098                    0        0                3,589 x 2,393 um      release 1.4 base: SIGNOFF PASS; 56.95 mW; skew 0.271 ns
r38 vpt_top  ECO, sign-off +1.058 / 0 (8.00 ns)       +0.098                    0        0                3,589 x 2,393 um      release 1.4: SIGNOFF PASS, frozen held; 153 nets rewired
r39 both     CI            n/a                        n/a                       n/a      n/a              n/a                   3d47dd3 failed in CI, passed again; bench 35 to 47 s idle
=== ======== ============= ========================== ========================= ======== ================ ===================== =======================================================
