Runs
====

One row a run that decided something; the record of each is beside this file. Setup and
hold are the worst slack at the slow and fast corner, in ns, from the stage named.
Overflow is global-route overflow in edges of the top or tracks of the partition.

====== ========= ========== ================ ================ ========= ========== ============ ==============================
Run    Level     Stage      WNS / TNS setup  hold WNS         Overflow  DRC        Area         Outcome
                 reached    (ns)             (ns)                       markers
====== ========= ========== ================ ================ ========= ========== ============ ==============================
r01    both      synthesis  +0.17 / +0.13    n/a              n/a       n/a        536,329 um2  S set to 2 (26,012 cells)
                            (estimate)                                             partition
r02    vpt_part  placement  +1.239 / 0       n/a              0         n/a        52.8%        outline of 53%
r02    vpt_top   placement  +0.210 / 0       n/a              588       n/a        3,521 x      TopMetal1 crowding over
                                                                                   2,347 um     the SRAM rows
r03    vpt_part  GDS,       +0.911 / 0       +0.120           6         0          55.07%       core resized for layout
                 sign-off                                                                       growth
r05    RTL       bench      n/a              n/a              n/a       n/a        n/a          limits run added; mutants
                                                                                                28 of 30
r06    both      flat       +0.107 / 0       +0.007 func,     n/a       n/a        n/a          crossings bounded in shift
                 timing                      -2.154 shift
r07    vpt_part  GDS,       +1.381 / 0       +0.136           294       0          53.08%       SIGNOFF PASS
                 sign-off
r07    vpt_top   GDS,       +0.100 / 0       +0.098           908       0 (deck    3,589 x      FAIL: gatesim, shift slack,
                 sign-off   (global routes)                                not run)   2,393 um     port buffers, LVS macro GDS
====== ========= ========== ================ ================ ========= ========== ============ ==============================
