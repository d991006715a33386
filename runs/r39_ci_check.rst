r39: a failed CI run of 3d47dd3 repeated, and bench time on the idle machine
============================================================================

CI on a clean checkout of 3d47dd3, the head that records release 1.4, exited 2 after 811 s.
The copy of its output that was kept shows the partition's routed repair step
(``build/vpt_part/9_repair``) failing after its extraction had begun: the step's log tail
ends in the extractor's first lines, and the copy leaves out the lines in between, so the
error message itself was not seen. Every step that needs the routed partition then failed
in turn; the bench, coverage, mutant and early constraint steps passed.

Repeat
------

The same commit was cloned afresh on the build machine and CI's target was run as CI runs
it, from an empty home folder (``make -k -j 4 --output-sync=target ci``): it passed in 771 s.
The repair step ended as in r38, with setup +0.815 ns at the slow corner and hold +0.090 ns at
the fast corner on the extracted partition, and 53% utilization.

The cause was not established. When the failure was read, the build machine's disk had 1.2 GB
free; CI's build folder takes 2.4 GB, and the failing step writes a 74 MB database, a 37 MB
DEF and four SPEF files of 31 MB each at that point. A full disk during CI's run fits what
was seen but was not observed. Old build folders were removed, leaving 97 GB free.

Change
------

``.ci/run`` now prints the free space for the build before it starts and, when the CI target
fails, repeats at the end of its output make's error lines, the lines of the steps' output
that report an error or a failure, and the free space again, so that a shortened copy of the
output still shows why a run failed. The failure branch was run once on a bad input (a copy
of the script asking for a target that does not exist): it printed make's "No rule to make
target" line under the failure heading, the free space, and exited 2.

CI at f1cf9eb, the commit with that change, passed from a fresh clone in 856 s, with the
package installation (``bash .ci/run``, empty environment but for ``PATH``).

Bench time
----------

Sign-off notes when a bench's twelve runs take more than 40 s together ("over 40 s makes
gatesim and mutants slow"); it is a note, not a check. The partition's sign-off runs the same
bench on the same RTL as the top's. Measured on the build machine (UTC):

=========================================  ============  ============  ===============
Where                                      Partition     Top, locked   Top, release 1.4
=========================================  ============  ============  ===============
sign-off in CI at f1cf9eb, 00:10 to 00:24  62 s          52 s          41 s
sign-off, idle, 23:59 to 00:07             not run       48.4 s        44.1 s
runs one after another, 00:08              not run       38.0 s        35.5 s
runs one after another, 00:26              43.7 s        41.0 s        38.5 s
runs one after another, 00:28              39.4 s        47.4 s        39.6 s
=========================================  ============  ============  ===============

The sign-off rows are sign-off's own figure (``rtl_simulation_s``) for ``make bench-vpt_top``
and ``make eco-bench`` run back to back, and its notes in CI, where four steps run side by side.
The other rows run the twelve commands that sign-off wrote beside its logs, one after another,
on the benches it had built; in the 00:28 reading every run printed BENCH PASS and no BENCH
FAIL. The same runs of the same build moved by up to 16% between readings two minutes apart, so
the machine's speed, not the bench, sets the spread. On the idle machine the twelve runs take 35
to 47 s, and sign-off's figure reads more; release 1.4's bench was the fastest or level in every
reading, and no bench is held under 40 s in every reading.

What was not run: no flow stage, sign-off check or proof was run again apart from CI's own
steps; the bench was not changed.
