r06: first flat timing and clock measurements across both levels
================================================================

The project's own checks (``make flat-timing clock-table hold-area``) timed both
levels as one design: the routed top with the partition's routed netlist linked as its
four copies, each copy reading its own extracted parasitics, at the slow corner with
maximum RC and the fast corner with minimum RC. This run used the partition of r03 and
a first routed top, before the partition was resized; r07 repeats it on the release
build.

===================== ======================= ============================
mode / corner         setup WNS / TNS (ns)    hold WNS / TNS (ns)
===================== ======================= ============================
func / slow           +0.107 / 0              +0.167 / 0
func / fast           +2.779 / 0              +0.007 / 0
shift / slow          +4.613 / 0              -2.154 / -145.98
shift / fast          +5.283 / 0              -0.997 / -71.36
===================== ======================= ============================

All 84 shift-mode hold misses were functional D pins on crossings into ``core_clk``
(36 from ``sample_clk``, 48 from ``hclk``). The shift SDC had timed the three tester
clocks together and dropped the crossing bounds. Chains stay inside one clock domain,
so the crossings now keep their synchronizer bound in both modes from one shared
file (constraints/vpt_top_crossings.sdc). The fast-corner functional hold of 7 ps is a
top-level scan path into the sequencer's enable store.

Clock figures (func mode, extracted):

================================================ ========= =========== =======
figure                                           slow (ns) fast (ns)   limit
================================================ ========= =========== =======
partition clock pins u_part0 to u_part3          1.639 to  0.737 to
                                                 1.751     0.809
context SRAM clock pins (8)                      2.081 to  0.956 to
                                                 2.196     1.029
ring SRAM clock pins (12)                        2.251 to  0.978 to
                                                 2.302     1.015
loop SRAM clock pins (2)                         2.248     0.977
mean core_clk latency, top / partition / both    3.039 /   1.323 /
                                                 2.986 /   1.322 /
                                                 2.998     1.322
core_clk skew over 13,265 flops of both levels   0.371     0.177       0.6
largest insertion at a flop or SRAM clock pin    3.231     1.417       5.1
================================================ ========= =========== =======

Hold cells: 447 in the partition (5,088 um2, 1.23% of its cell area) and 774 at the
top (8,872 um2, 2.34%), against the 10% limit.

The east copies take the clock about 0.1 ns later than the west copies at the slow
corner, so the H is not of equal delay; it stays within the skew target. Arrivals are
the midpoint of early and late; the late largest insertion is about 3.39 ns.

Each check was seen to fail on a bad input: the core clock cut to 5 ns (setup -3.593 ns
slow), one copy's wire resistance multiplied by ten (skew 1.381 ns), an insertion limit
of 3.0 ns, and a hold-area limit of 0.5%.
