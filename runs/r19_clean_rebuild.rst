r19: both releases rebuilt from a clean checkout
================================================

In a fresh clone of commit b9c51a3, with an empty build folder, three make calls ran one
after the other, each with ``SIGNOFF_FLAGS=--record`` where it signs off:

============================ ====== ========= ===============================================
Call                         Exit   Time      Outcome
============================ ====== ========= ===============================================
``make signoff``             0      4,501 s   release 1.0 from the RTL to GDS; SIGNOFF PASS
                                              ``vpt_part`` (29 passed) and ``vpt_top`` (30
                                              passed); every project check and the proofs
``make eco-signoff``         2      4,604 s   release 1.1 through the ECO (10 minutes);
                                              SIGNOFF PASS ``vpt_part_eco`` (29 passed) and
                                              ``vpt_top_eco`` (31 passed); the project's own
                                              checks stopped at once (below)
``make handoff``             0      256 s     release 1.1's views, 23 files, 276 MB; each
                                              standalone SDC passed its comparison
============================ ====== ========= ===============================================

The figures that ``--record`` wrote for all four configurations equal those in
runs/signoff.csv line for line: release 1.0's of r14 and release 1.1's of r17. Release
1.0's routed top DEF has the same SHA-256 as r14's (c44e0efd...), and release 1.1's ECO
top DEF and netlist the same as r17's; 1.1's GDS differs from r17's only in its header,
and KLayout's layout comparison finds the two equal. So ``make signoff`` still rebuilds
release 1.0 exactly, and one chain of make targets builds and signs off 1.1 from a clean
checkout, at four threads a tool.

The miss that this run found
----------------------------

The project's own checks of 1.1 failed before they started: make, called in the ECO's
copy of the sources, stopped at ``include formal/formal.mk``, since the folder of the
mutant proofs (r18) came after the list of folders that the copy takes. Sign-off of 1.1
runs from the project's root and was not touched, but ``make eco-checks``,
``eco-long-clean`` and the model runs all failed on it from r18 on; r17's checks ran
before r18. Commit 5bf1864 adds the folder to the copy. In the same clone, pulled to
5bf1864, ``make eco-checks`` then exited 0 in 301 s with r17's figures (flat timing:
func +0.122 / +0.097 ns, shift +0.806 / +0.097 ns at slow setup / fast hold; insertion
3.261 / 1.403 ns; hold cells 0.93% / 1.91%; 20 scan chains over 4,462 shifts; every
self-test failing on its bad input as it must), and ``make eco-test-model-clean`` exited
0 in 43 s.

Not run here
------------

The DRC deck's extra rules (``make eco-drc-extra``, r17), the long clean run and the
spoofer runs (r16) were not repeated; the 1.1 RTL that they ran on is unchanged.
