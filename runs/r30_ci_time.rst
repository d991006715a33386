r30: CI time
============

CI (``.ci/run``) ran ``make -k ci`` one step after another. A fresh clone of ac3aadf, run
exactly as CI runs it with make's trace added, took 1,632 s on the 15-core machine, against
an aim of 20 minutes. Nearly all of it was the sign-off command's bench, coverage and
mutants. The top's session ran all three groups under one pool of four jobs, so its mutants
waited for the bench and coverage builds, and the partition's bench ran before it, alone::

    PASS  bench        15 of 15 items passed, 252 s          (vpt_part)
    PASS  coverage     3 of 3 items passed, 596 s            (vpt_top)
    PASS  bench        17 of 17 items passed, 603 s          (vpt_top)
    PASS  mutants      2 of 2 items passed, 1159 s           (vpt_top)

Synthesis, both layouts to the routed stage, the partition's views and every check on the
layouts took 215 s together.

=================================================== ============ ============
Step                                                Before (s)   After (s)
=================================================== ============ ============
package install and constraint validation           4            4
partition bench                                     253          212
top bench, coverage and mutants                     1,159        213, 226, 813
synthesis of both levels                            7            7
partition placement and its placed checks           5            in parallel
equivalence and its refused case                    23           in parallel
early constraint checks of both levels              28           in parallel
routing of both levels, views, floorplan checks     152          in parallel
whole CI from a fresh clone                         1,632        817
=================================================== ============ ============

The new column is a fresh clone of 18008e4, run exactly as CI runs it. Its steps overlap,
so they do not add up. The top's run is split into
three sign-off sessions (``bench-vpt_top``, ``coverage``, ``mutants``), each with its own
folder and pool of four jobs, and ``.ci/run`` calls ``make -k -j 4 --output-sync=target
ci``. Four steps at a time, each pinned to four threads or jobs, keep the machine at about
16 threads. Every check and item of the earlier run is still run, and each sign-off report
gives the same items, texts and survivors as the single session did. The mutants session
is now the whole critical path (813 s). Everything else had finished 447 s after the start.

One step depended on the order. Sign-off reads the partition's Liberty for the top wherever
it exists, so the top's early check, which ran before the partition was routed, judged
nothing inside the partitions. Under ``make -j`` it could start once the slow view existed
and the typical one did not, and it then stops with an error (``there is no file
build/vpt_part/vpt_part_typ.lib``). It now waits for all of the partition's views, and also
judges the paths into and out of the partitions (19 constrained items instead of 12). It
passed at 8.00 ns.

The equivalence targets are now ``equivalence`` and ``test-equivalence``, and the tool's
commands, job file and messages stand in ``tools/tools.mk``. Their result is unchanged. The
job reads the same Liberty files, proves the placed partition equal to its RTL, and refuses
the netlist with the swapped gate with exit code 1.

Two fresh clones with faults planted on branches that were not kept both ended with
make's error and exit 2, and every other step still ran. In the first, the broken-chain
case expected a line that the check never prints::

    missing in build/vpt_part/chain_broken_check.log: FAIL scan_chains: this line is never printed
    make: *** [flow/layout.mk:182: test-check-floorplan] Error 1

In the second, the equivalence job named a netlist that does not exist, and one bit of the
AHB slave's read data was inverted in the RTL. The checker could not run, and all four
sign-off sessions failed after about 200 s::

    make: *** [Makefile:91: equivalence] Error 1
    ERROR mutants      0 of 1 items passed, 203 s
    make: *** [Makefile:84: mutants] Error 1

The first clone's job also named a folder of synthesis stages that does not exist. The
checker ran without it and still proved the netlist equal, so that input is not checked,
although the proof does not rest on it.

Only one run each was measured, before and after, on a machine that other jobs loaded to
7 to 21, so the times may move by a minute or two either way. Peak memory was not recorded. The
partition's bench and the top's bench run the same testbench on the same RTL and build it
twice. Both stay, because each level's sign-off judges its own.
