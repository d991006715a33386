r09: top timing against sign-off, routed repair and port buffers
================================================================

Both levels were built from commit fb73c25 with the changes of this run, and the top's
sign-off ran as ``signoff run signoff/vpt_top.toml --only slack,electrical`` between
layouts, the partition's likewise. A baseline top of fb73c25 itself, built on the same
partition views, came first.

Failing paths
-------------

On the baseline layout the flow's final report read setup +0.615 ns at the slow corner,
and sign-off read +0.168 ns on the same path::

    setup/func/slow_1p08V_125C pass 0.16823 ns (at least 0),
      u_host_bridge.addr[14]$_DFFE_PP_/Q to g_partition[1].u_ctx_link.ctx_wdata[0]$_DFFE_PP_/D
    electrical: port_buffers fail 55 ports meet logic with no buffer or pad between:
      haddr[0], haddr[10], haddr[11], haddr[12], haddr[13] and 50 more

Over all endpoints, 3,391 of 7,227 setup endpoints differed by more than 20 ps and 3,195
read better in the flow than in sign-off. An earlier top build had failed sign-off at
-0.161 ns on the replay path from ``g_ring[5]`` to ``g_partition[3].u_launch.smp_i[3]``,
where the flow's extraction read +0.25 ns. That path does not bind in these builds, but
its endpoint showed the same error: +1.629 ns in the flow, +1.361 ns in sign-off.

Cause
-----

Four differences added up, each found by timing the baseline layout one change at a time
against the sign-off report of the same path.

- Cut layers. The platform's ``setRC.tcl``, which every stage sources for its estimates,
  sets the via resistances of the database in kilohms, so the flow extracted every via
  at a thousandth of an ohm. Sign-off extracts them at the technology LEF's 20 ohms
  (22 for contacts, 4 and 2.2 for the top vias).
- Corners. The flow read one nominal SPEF into both scenes. Sign-off scales the wire
  capacitance to 1.12 at the slow corner and 0.88 at the fast one.
- Extraction and Liberty. Even with both of these set, the router's own extraction gave
  2.5% more capacitance than sign-off's OpenROAD extraction, and the flow timed the cells
  with the kit's newer Liberty release, which reads about 1% slower on long paths than
  the platform's release that sign-off reads.
- Port budgets. The budgets count from the register nearest the mean clock arrival, and
  the flow picked that register when the constraints were read, before any parasitics.
  Its register sat 0.12 ns from the mean once the layout was extracted.

Corners in one session, the 5% derates, CRPR and the partition's views were checked and
did not differ: with sign-off's own SPEF, the platform Liberty and the budgets taken
again, the two-corner flow session read the worst path within 1 ps of sign-off.

==================================================== =========== ===============
worst setup path of the baseline, slow corner        flow (ns)   sign-off (ns)
==================================================== =========== ===============
flow as it was                                       +0.615      +0.168
cut resistance and corner scaling, own extraction    -0.046      +0.168
sign-off's extraction, kit Liberty                   +0.055      +0.168
sign-off's extraction, platform Liberty              +0.1675     +0.1682
==================================================== =========== ===============

The budgets moved the scan input path ``scan_in[7]`` to ``u_part1/scan_in[3]`` from
+0.394 to +0.520 ns (sign-off +0.514) and the fast-corner hold of
``u_core_reset.u_release.meta`` from +0.194 to +0.120 ns (sign-off +0.1215).

Fix
---

Routed stages now save their layout, extract its DEF in OpenROAD with the LEF's cut
resistance and the kit's rules, write a file for each corner, read them per scene, and
read the constraints again on the extracted arrivals. The layout stages time the cells
with the platform's Liberty. The routed layout is kept as ``8_route``. Stage ``9_repair``
mends slew and load limits, then setup and hold, on those parasitics without moving cells,
and routes only the touched nets again. The final stage is an ECO on that database that
sizes cells on setup misses and puts a delay cell ahead of each hold miss that has setup
slack to spare. Port buffers go in at the start of the placement stage of both levels.

Results
-------

==================================== ============== ==============
top, same layout, slow / fast        flow (ns)      sign-off (ns)
==================================== ============== ==============
worst setup, baseline                +0.615         +0.168
worst hold, baseline                 +0.099         +0.1215
worst setup, r09                     +0.390         +0.391
worst hold, r09                      +0.114         +0.1137
``smp_i[3]`` setup, r09              +1.063         +1.064
==================================== ============== ==============

On the r09 layout the flow reads all 7,227 setup endpoints within 34 ps of sign-off and
better than sign-off by at most 8.5 ps; three differ by more than 20 ps, all read worse in
the flow, which also times the test pins free. All 7,216 hold endpoints lie within 21 ps,
none better than sign-off by over 2.2 ps.

================================= ========================= =========================
figure                            baseline (fb73c25)        r09
================================= ========================= =========================
top sign-off slack, both modes    pass, +0.168 / +0.1215    pass, +0.391 / +0.1137
top sign-off electrical           fail, 55 ports            pass
partition sign-off, both checks   not run                   pass, +1.261 / +0.090
port buffers, top / partition     0 / 0                     117 (61 in, 56 out) / 146
routed repair, top                none                      2 buffers, 3 resized,
                                                            29 hold cells, 65 nets rerouted
ECO delay cells, top / partition  n/a                       0 / 0
================================= ========================= =========================

Stage times of the top, on four threads: placement with port buffers 0.8 s, clock tree
40 s, global route 14 s, detailed route with extraction 27 s, repair 25 s, ECO 21 s. The
partition's last three took 19, 16 and 13 s. A build of both levels from the floorplan to GDS
took 5 min 18 s, about 2 min of it in the GDS merges. The top's sign-off run of slack and
electrical took 1.6 min, the partition's 1.0 min. Hold cells take 1.74% of the top's cell
area and 0.93% of the partition's.

The ECO had nothing to mend in either level, so it was tried on a copy of the top's
repaired layout with the constraints tightened. With the hold uncertainty at 0.22 ns it
put in 142 delay cells in one round and routed them without violations; endpoints without
the setup slack for a cell stayed at -0.011 ns. With the setup uncertainty at 0.55 ns it
resized one cell and closed the miss.

Other checks, and what was not run
----------------------------------

The project's flat checks passed on the r09 layouts, on sign-off's extraction of both
levels: setup +0.389 ns and hold +0.097 ns in func, +1.784 and +0.097 ns in shift, core
skew 0.402 ns at slow over 13,265 registers (0.294 ns in r07) and largest insertion
3.222 ns. The skew grew because the partition's own tree, timed on sign-off's extraction,
now reads a spread of 0.260 ns at slow (0.178 ns before), and the top balances its flops
to the longest clock path of the partition's view, 0.2 ns after the mean of the partition's
flops. The placed-partition check, its equivalence check, the early constraint check of
the placed partition, the floorplan checks and the hold-area check passed too.

The whole sign-off of either level, and with it DRC, LVS, the netlist simulations and the
record, was not run, nor were the scan shift and four-state simulations. The router's
check still lists 13 TopMetal1 spacing faults among cells at the top, as in r07. The top's floorplan and its congestion
(1,189 global-route edges over capacity) were left as they stand.
