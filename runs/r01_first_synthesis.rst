r01: first synthesis and the choice of S
========================================

The first full-size synthesis of both levels ran at the plan's four samples per cycle,
with the clock at 8.70 ns from the start (``make synth``; partition alone, top with the
partition as a black box, slow-corner Liberty, registers kept as written).

========================== ============ ============ ====================================
Level                      S = 4 cells  S = 2 cells  note
========================== ============ ============ ====================================
``vpt_part``               43,263       26,012       2,597 registers at S = 2
``vpt_top`` (own logic)    15,836       13,670       3,178 registers at S = 2
planned                    17,000       17,000       13,000 at the top
========================== ============ ============ ====================================

At S = 4 the partition came out at 2.5 times its plan. About half of it is the per-sample
datapath (replica, residual and mixer, six small multipliers a sample, eight copies) and
the sixteen sine tables, which the arithmetic of the interface specification needs. At
S = 2 the partition is 26,012 cells, the value in the allowed range nearest 17,000, so
the sizing parameter was set to 2 and the planned size corrected, with the design
neither padded nor cut. The block then serves 160 slots in 20 passes an epoch.

Slack at S = 2, from the synthesis reports:

=========== ====================== ===================================================
Level       layout estimate        ideal clocks, unbuffered nets (worst path)
=========== ====================== ===================================================
vpt_part    +0.17 ns               -1.016 ns, end-of-pass prompt wipe built as a ripple
vpt_top     +0.13 ns               -1.600 ns, loop engine rate step
=========== ====================== ===================================================

Synthesis maps adders for area against its own layout estimate, so its plain timing
report reads about 1 ns worse; placement with repair (r02) met timing with margin at
both levels, so these paths were left in the RTL.

What was not checked here: the counts at S = 3 and S = 5 were not synthesized.
