r11: whole sign-off run of commit e4955cc
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit e4955cc, which holds
the netlist-simulation fix (r08), the routed repair, ECO stage and port buffers (r09) and
the top's east-end fence and strap pitches (r10). It rebuilt both levels from the RTL to
GDS, ran the sign-off command on each level, and then the project's own checks. The whole
run took 71 minutes on four threads a job, most of it in sign-off; the layout of both
levels took about 6 minutes.

Results
-------

vpt_part: SIGNOFF PASS, 29 checks passed.

vpt_top: SIGNOFF FAIL, 28 checks passed. The three failures were pending rows that the run
itself closed::

    FAIL  drc    3 of 4 items passed
            fail pending/*: nothing fails under the pending row vpt_top:drc: remove the row
    FAIL  lvs    12 of 13 items passed
            fail pending/*: nothing fails under the pending row vpt_top:lvs: remove the row
    FAIL  record
            fail pending/*: nothing fails under the pending row vpt_top:record: remove the row

The top's DRC ran the kit's 590 main rules over the merged GDS with no marker, in about 8
minutes after its GDS comparison; the extra rules are left out of the whole run (the configuration says why), and
they passed on an earlier top build in 2.6 hours. LVS passed every item, the corrected
GDS merge among them. The netlist simulations passed 24 of 24 at the top.

Own checks: all passed but flat shift timing::

    Slack at slow: setup worst -0.947 total -6.900, hold worst 0.294 total 0.000 ns
    FAIL shift: setup slack -0.947 ns at slow

    Startpoint: core_rst_n (input port)
    Endpoint: u_part2/g_lane[0].u_sram.write_enable_q$_DFF_PN0_
              (recovery check against rising-edge clock core_clk)
       ...
       0.184    3.465 ^ _11292_/X (sg13g2_mux2_2)
       ...
       1.049    5.947 ^ load_slew9289/X (sg13g2_buf_1)
       ...
               -9.419   data arrival time
               -0.947   slack (VIOLATED)

Cause and fix
-------------

In shift mode ``test_mode`` bypasses the reset synchronizers, so ``core_rst_n`` reaches
every register of both levels through the whole reset tree, 9.4 ns at the slow corner to
the farthest partition. The shift constraints bounded it at 8.70 ns, the functional core
period, which has no meaning in a mode clocked at 20 MHz. The sign-off command passed the
same path, since it times each partition by its Liberty view. The tester changes the
resets only between shift bursts, so the shift constraints now bound both reset ports by
the scan port budget of 24.8 ns, the budget that the sign-off configuration gives those
ports in shift mode. On the same layout flat shift timing then passes with +15.153 ns on
that path. The reset tree itself is weak: the repair on the placed layout strung single
buffers along it (``rebuffer*`` and ``load_slew*`` cells of drive 1), which a reset tree
built ahead of repair would avoid; it is listed as a weakness rather than fixed here.

=============================================== ==================== ====================
figure                                          r07                  r11
=============================================== ==================== ====================
vpt_part sign-off                               PASS                 PASS
vpt_top sign-off                                FAIL, 6 checks       FAIL, 3 obsolete rows
top setup, func / shift, slow (sign-off)        +0.100 (global       +0.249 / +0.312 ns
                                                routes) / -23.378 ns
top hold, fast (sign-off)                       +0.098 ns            +0.131 ns
partition setup slow / hold fast (sign-off)     +1.381 / +0.136 ns   +1.261 / +0.090 ns
flat func setup / hold                          +0.267 / +0.037 ns   +0.246 / +0.092 ns
flat shift setup / hold                         +1.214 / +0.037 ns   -0.947 / +0.092 ns
flat core skew, slow / fast                     0.294 / 0.147 ns     0.402 / 0.165 ns
largest insertion, slow                         3.121 ns             3.141 ns
hold cells, partition / top                     1.14% / 2.23%        0.93% / 1.90%
top static IR drop                              0.059%               0.135%
block power on the workload                     74.4 mW              75.1 mW
top DRC, LVS                                    not finished, fail   pass, pass
netlist simulations, top                        7 of 22              24 of 24
=============================================== ==================== ====================

The partition's hold slack fell from +0.136 to +0.090 ns because the flow now times on
sign-off's extraction (r09); the partition's repair works to the same figure sign-off
reads. The top's IR drop rose with the logic packed into the east end (r10).

Not checked here: the DRC deck's extra rules and density rules, chip-level IR drop with
real feed points (every top strap is a feed point in the command's IR check).
