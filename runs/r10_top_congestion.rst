r10: routing congestion of the top over the SRAM rows
=====================================================

The top's global route overflowed 908 edges in r07, 396 of them on TopMetal1, and
1,332 (727 on TopMetal1) on a rebuild of the same flow before this run, all over the
SRAM rows. In the placed picture of r07 the east end of the spine was nearly empty
while the centre channel and the corridors beside the rows were packed. The loop
engine's registers had settled in the north corridor, the control registers and the
pass sequencer in the south one, and the rest of their logic on both sides. So the
context and correlation links, the loop SRAMs' data and the slot enables all crossed a
row, which the plan keeps to the replay stream, clocks, ``rst_n`` and scan.

Each change was judged at global route of the routing stage (``build/vpt_top/7_grt``,
after the clock tree and the repairs), with the partition views of the current build.
``make congestion-vpt_top`` now uses the routing stage's layer settings (it took the
platform's flat ones before) and lists the nets whose global routes cross each row.
On four threads the top took 1 to 1.5 minutes from floorplan to global route, about
25 s more where a shared script rebuilt the partition, and 10 s of detailed routing.

Cause and fix
-------------

Synthesis keeps module names on registers only, so the east end's fence takes the
registers of the loop engine, the control registers, the host interface and the pass
sequencer, and every gate on the paths into and out of their data pins (9,879 cells).
The corridors outside the interface bands take cells at 25% density only. A fence in
this flow takes no cells but its own, so two more things were needed: buffers that a
repair or the tree builder puts down inside a fence now join it, and the east end's
flops get clock taps of their own. Before that, 89 clock nets and about 100 reset and
repair nets ran out of the east end through the channel's mouth and back. The channel
is now 110 um wide, and the east end's fence keeps 20 um from the rows' east end,
where the last overflowing edges stood.

Over each row the TopMetal1 straps took 168 of the 936 tracks, and the SRAMs' Metal5
straps two fifths of Metal5 over the SRAMs. Both pitches were doubled (151.2 um and
40 um), which leaves the straps 90 tracks over a row and a fifth of Metal5. The global router's 10% reserve on TopMetal1 rounded a gcell's two tracks down
to one, so the layer had 76,948 tracks where it has 135,345; TopMetal1 has no cell pins
and now keeps no reserve. The TopMetal2 straps and the keep-out are unchanged, and the
floorplan check passes, TopMetal2 spacing included.

============================== ========= ====== ====== ====== ====== ========= ========= =========
Step (commit)                  overflow  Metal2 Metal3 Metal4 Metal5 TopMetal1 setup     hold fast
============================== ========= ====== ====== ====== ====== ========= ========= =========
r07 release                    908       231    84     148    49     396       +0.857    +0.147
rebuild (862c84d)              1,332     238    125    141    101    727       +0.407    +0.149
east end fence (46b37a8)       627       17     208    30     82     290       +0.117    +0.109
channel 110 um, east taps      430       8      247    18     104    53        +0.543    +0.001
repair buffers join (1825ed3)  170       7      74     10     33     46        +0.983    +0.145
clock cells join (6894416)     46        5      15     5      7      14        +1.114    +0.150
straps doubled (2731ac1)       6         0      0      1      0      5         +0.711    +0.150
no TopMetal1 reserve (44863ec) 5         4      0      1      0      0         +0.752    +0.150
east end 20 um off (40535ec)   0         0      0      0      0      0         +0.999    +0.150
============================== ========= ====== ====== ====== ====== ========= ========= =========

Overflow is in tracks from the routing stage's final congestion report; setup is the
worst slack at slow and hold the worst at fast, both on global routes after the
stage's repairs, in ns. The channel and taps step (876baf7) went in as one commit;
the channel alone gave 521. The last three steps were measured in a second work tree
with the same scripts, and the last one again in the clone.

Nets across the rows
--------------------

Counted on a fresh global route of each routing-stage database. A net crosses a row
where its routes span the row's whole height within its length, through the gaps or
over the SRAMs.

=========================================== ============= ============= ==============
                                            r07           rebuild       r10
=========================================== ============= ============= ==============
upper row: nets / on TopMetal1              381 / 205     367 / 202     150 / 128
lower row: nets / on TopMetal1              446 / 273     448 / 266     193 / 161
=========================================== ============= ============= ==============

Before, the largest groups over the upper row were the engine's and registers' writes
into the context links (65 nets), the traffic between the engine and the loop SRAMs'
wrappers (64) and the engine's own nets (19). Over the lower row they were the same
writes (69), the host side's own nets with its window reads (61) and the correlation
results to the loop SRAMs (32). In r10 the groups over each row
are these:

- replay stream: 35 (upper) and 38 (lower), pass control and samples to the launch
  registers;
- scan: 27 and 24 chain hops between the interface bands, and 6 each from the
  ``scan_in`` ports;
- samples from the front end to the FIFO: 24 over the lower row, at its west end;
- links from the context links to the host interface and the loop SRAMs: 26 and 41,
  which the router still leads over the row where that way is no longer than the
  corridor's;
- broadcasts of the engine and host side to all four links: 10 and 15, whose north
  and south loads are joined by one tree;
- clocks, ``rst_n``, ``test_mode`` and ``scan_en``: the rest.

Timing and power
----------------

With global routes after repair: setup +0.999 ns at slow, hold +0.290 ns at slow and
+0.150 ns at fast, 14 hold cells (0.03% of cell area), and the flops' clock spread over
both levels 0.145 ns at slow and 0.067 ns at fast (0.246 and 0.140 before). Detailed
routing ended with no router violation; on the flow's own extraction setup reads
+0.286 ns (a ``scan_in`` port path into ``u_part3``) and hold +0.123 ns at fast. The
replay paths into the launch registers read +2.27 ns at worst and
``g_ring[5]`` to ``g_partition[3].u_launch.smp_i`` +4.00 ns on the flow's extraction
(+1.40 and +1.91 ns on the rebuild before this run), the path that missed by 0.161 ns
in an earlier sign-off.

Sign-off's timing check (``signoff run signoff/vpt_top.toml --only slack``, 83 s) passes
on this layout in both modes at every corner, so its pending row is removed:

=================== ================= ================= ===============================================
mode / corner       setup WNS (ns)    hold WNS (ns)     worst setup path
=================== ================= ================= ===============================================
func / slow         +0.130            +0.322            ``scan_in[15]`` to ``u_part3/scan_in[3]``
func / typ          +1.784            +0.214            the same
func / fast         +2.705            +0.116            the same
shift / slow        +0.863            +0.322            ``core_rst_n`` to ``u_part0/rst_n``
=================== ================= ================= ===============================================

The worst setup path is a port path that the port buffering will change; no register
path is below +0.130 ns.

Sign-off's IR check (``signoff run signoff/vpt_top.toml --only ir``) on the routed top:

========================================= ====================== ======================
layout                                    VDD worst static drop  VSS worst static drop
========================================= ====================== ======================
r07                                       0.059% (worst of both)
fences, straps at 75.6 and 20 um          0.228% (2.74 mV)       0.11% (1.36 mV)
fences, straps at 151.2 and 40 um         0.16% (1.89 mV)        0.22% (2.61 mV)
r10 (40535ec)                             0.20% (2.35 mV)        0.14% (1.67 mV)
========================================= ====================== ======================

The top's power on the workload was 18.9 mW. The drop rose with the fences, because
the east end now holds most of the top's logic in 0.4 mm\ :sup:`2`, and the worst
point sat at the east end's west edge beside the loop SRAMs; in r10 it is at the east
edge of the north-west interface band. Doubling the strap pitches moved the drop by
hundredths of a percent, and it stays far under the top's 1.5% share.

Pictures
--------

The placement of r10 is runs/r10_top_placed.png. The congestion maps are
runs/r10_top_congestion_before.png, of the rebuild before this run, and
runs/vpt_top_congestion.png, of r10, both drawn as ``make runs/vpt_top_congestion.png``
draws them, from the routing stage's DEF with that build's layer settings. They come from
OpenROAD's own global route, which differs from the flow's router (it leaves
TopMetal1 nearly empty), so they show where the demand lies, and the figures above
are the flow's. Macros and partitions show as full.

.. image:: r10_top_placed.png
   :width: 600

.. image:: vpt_top_congestion.png
   :width: 600

Margin
------

The channel's mouth stays the tightest place. One check with the placement seed at 2
instead of 1 left 6 tracks over there and at a band's corner (Metal2 1, Metal4 2,
Metal5 3, none on TopMetal1), with setup +0.688 ns and hold +0.150 ns. A channel of
130 um left the interface bands too few rows for detailed placement.

Not run
-------

The whole sign-off of the top was not run on this layout; of its checks only the IR
and timing checks were, and not DRC, LVS, gatesim or the project's flat checks. The post-route repair and port buffering that are under
way elsewhere were not combined with these changes. About 40 link nets a row still
cross on routes as short as the corridor's; a region reserve over the rows would move
them but was not tried. The router's rule check still lists the TopMetal1 supply
straps against the keep-out's obstruction (39 lines of final_drc.rpt), as in the
rebuild before this run.
