r28: route margin at the partition's SRAM channel, 8.00 ns
==========================================================

The partition's two context SRAMs stand face to face at the north centre, and every wire
between the wrappers' flops in the channel and the rest of the partition leaves by one of
the channel's two ends. In release 1.2 the global route ended without overflow at the
committed place seed only (r23). With the 8.00 ns constraints of commit ac3aadf, the
committed seed overflowed too. Every build below was made at ``PNR_THREADS=4``, at which a
layout repeats exactly, from the netlist synthesized at 8.00 ns. Overflow is the total of
the routing stage's final congestion report, in tracks, here at seed 3 before the change::

    Metal3          149652         51413           34.36%             1 /  0 /  3
    Metal5          276433         64882           23.47%             1 /  0 /  2
    Total           699202        195160           27.91%             2 /  0 /  5

======================================= ==== ==== ==== ==== ==== ==== ==== ====
global route overflow, place seed       1    2    3    4    5    6    7    8
======================================= ==== ==== ==== ==== ==== ==== ==== ====
before (ac3aadf)                        1    2    5    1    2    10   1    0
after                                   0    0    0    0    0    0    0    0
======================================= ==== ==== ==== ==== ==== ==== ==== ====

Seed 1 is the committed setting.

Cause
-----

The congestion report put nearly every overflowing tile in one column at each end of the
pair, x = 360.0 to 367.2 um at the west end and 1,152.0 to 1,159.2 um at the east end,
between the channel's floor and about 50 um above it, with a few more below the lower
SRAM's corners. Nearly all are horizontal, on Metal3 and Metal5, one or two tracks over::

    violation type: Horizontal congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (360.0000, 554.4000) - (367.2000, 561.6000) on Layer -

A tile there holds 22 horizontal tracks after the route adjustments, and 19 or 20 where a
TopMetal1 supply strap's via stack stands in it. The strap at x = 364.44 to 368.44 um
crosses the west end of the pair (367.20 um), one runs at 1,158.24 to 1,162.24 um just
beyond the east end (1,151.68 um), and the next ones are centred 37 and 29 um inside the
channel. The rows in the channel ran on through both ends into the lanes, so each strap took
a via stack down to every rail of its net there, one each 7.56 um. At seeds 1 and 3, 407 and
450 nets left the channel, 230 and 237 of them by the west end, against about 11 tiles of 19
to 22 tracks. Release 1.2 at 8.70 ns had 414, so the margin was always thin. The nets at
seed 3's crowded tiles were mostly wrapper read and write data, but also lane 1's read data
flops in the channel's west half, whose loads lie below the lower SRAM and at the context
unit, lane 1's write data flops that the timing-driven placement had moved below the lower
SRAM, with slew buffers at the west corner driving the SRAM's data pins, and lane 0
registers placed in the channel's west end.

.. image:: r28_congestion_before.png

Routing demand at seed 3 before the change (OpenROAD's global route of the routing stage's
DEF with the flow's layers and adjustments, 60% to 100%). The SRAMs draw as full, and the
channel's ends are the red columns between them.

Fix
---

The floorplan now cuts the rows at each end of the pair, from 20 um beside the pair to 80 um
inside the channel (``channel_row_inset``), and from the channel's top down to the foot of
the mouth, 60 um below the lower SRAM's halo. No rail meets the two straps nearest either
end, so they take no via stacks where the channel's wires run out and turn. The cut had to
pass both straps: at 10 um the overflow moved to the first railed strap inside, and at 40 um
one setting left seed 8 26 tracks over at the second one (1,082.64 to 1,086.64 um), which
then carried all of the east end's wires.

.. image:: r28_west_mouth.png

The west mouth before (left) and after, with the supply wires of the power grid stage: the
rails no longer cross the strap at the pair's end or the one 37 um inside.

.. image:: r28_congestion_after.png

The demand map after the change, at seed 3. OpenROAD's router still runs hot where the rows
begin inside the channel, while the flow's router has no overflow at any seed.

The outline, the core and the cells are unchanged, so utilization stays at 53%. The rows
lose 21,994 um\ :sup:`2` (905,834 to 883,840 um\ :sup:`2`), and the cells then fill 46.4%
of the rows against 45.3%. The wrappers' flops still fit the shorter channel in the first
placement, and the floorplan check and the placed-design check pass.

============================================ ================== ==================
seed 1                                       before (ac3aadf)   after
============================================ ================== ==================
global route overflow (tracks)               1                  0
setup slow / hold fast on global routes      +1.119 / +0.100    +1.039 / +0.100
setup slow / hold fast, routed and repaired  +0.644 / +0.105    +0.995 / +0.093
hold slow, routed and repaired               +0.316             +0.290
design area (um\ :sup:`2`) and utilization   596,366, 53%       597,168, 53%
detailed routing violations                  0                  0
sign-off, timing and layout groups           not run            13 checks pass
============================================ ================== ==================

The routed figures are the flow's, on sign-off's extraction. Sign-off's own run of the
layout after the change (``--only timing,layout``) gives setup +0.995 ns at slow, hold
+0.093 ns at fast, 52.69% utilization and no router violation. Its power check fails on its
own configuration, since the workload bench still runs the clock at 8.70 ns while the
functional mode signs off at 8.00 ns, and the IR drop check, which needs that power, stops
with it. Setup gains 0.35 ns and hold at fast loses 12 ps, which still leaves more than the
0.03 ns that the routed repair keeps in hand.

Over seeds 1 to 8 the global routes' worst setup slack at slow lies between +0.96 and +1.14
ns before and +1.00 and +1.20 ns after, and hold at fast is +0.100 to +0.104 ns before and
+0.100 to +0.102 ns after.

What failed or stays open
-------------------------

The tightest area of the global route is now the port area at the partition's middle, at 87%
to 96% of what detailed routing can fill at seven of the eight seeds (88% to 100% before, at
the ends and in the port area). Two TopMetal1 straps cross it (744.44 and 782.24 um), where
their via stacks leave 5 vertical tracks a tile. At one intermediate setting seed 5 ended a
track over there, and a 50% density cap over the port area between the lane fences made it
worse (6 and 13 tracks at seeds 5 and 1), as it pushed cells against the next strap column.

Other tries that failed: keeping the wrappers' fence through the timing-driven placement
cleared seeds 1 and 2 but left hold at -0.63 ns, since the fence's clock buffers moved to
their loads after the hold repair; a 90 um channel (1 to 13 tracks, at the west end again);
a hard blockage over the channel's last 40 um, which moved the overflow to the first railed
strap inside; and a 40% density cap on the channel, under which the wrappers' flops did not
fit the first placement. Some intermediate settings overflowed by one or two tracks at the
upper SRAM's middle pin cluster (25 pins in 29 um, 13 of them BIST inputs on tie cells),
where the SRAM's edge runs through a routing tile and only Metal2's 5 tracks lead down.
Moving both SRAMs a few microns so that their pin edges lay on tile boundaries cured it, but
took the upper SRAM off the core's north edge, which the floorplan check rejects, and the
final setting does not show it at seeds 1 to 8.

At one intermediate setting (rows cut 40 um into the channel) seed 2 stopped in the clock
tree stage. The gate balancing moved the read gate of lane 0's wrapper two repeaters up its
tree, over a ``sg13g2_buf_16`` and a ``sg13g2_inv_16``, so the wrapper's read data flops
took the inverted clock and had no rising-edge arrival, and the stage stopped with ``can't
use non-numeric string as operand of "+"``. The step does not check the polarity of the
repeaters that it passes. The committed setting did not meet it at seeds 1 to 8.

The demand maps need ``openroad -gui``: in a session without it, as the project's picture
script runs, OpenROAD leaves the routing heat map empty (GUI-0066). They were drawn by this
script, run as ``openroad -gui -exit -threads 1 SCRIPT`` with ``DESIGN_NAME``,
``FLOW_DIR``, ``PICTURE_DEF`` (the routing stage's DEF), ``PICTURE_PNG`` and an empty
``BLOCK_LEFS``, and reduced to 96 colours with ImageMagick::

    source [file join $::env(FLOW_DIR) open_lefs.tcl]
    read_def $::env(PICTURE_DEF)
    source $::env(FLOW_DIR)/vpt_part.cfg.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    dict for {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations 10
    gui::set_display_controls Instances/StdCells/* visible false
    gui::set_heatmap Routing DisplayMin 60
    gui::set_heatmap Routing DisplayMax 100
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area {240 340 1280 700} -width 900 \
      -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Nets/Signal false} \
      -display_option [list {Heat Maps/Routing Congestion} true] $::env(PICTURE_PNG)

The mouth picture is the power grid stage's DEF at seed 1, drawn without ``-gui`` by the
first two lines of the same script and ``save_image -area {320 520 440 650} -width 450``
with signal nets off and supply nets on, the two halves joined with ImageMagick.

Not checked here: the whole sign-off, the top built on this partition, the 8.70 ns grade,
power and IR drop, and seeds beyond 8.
