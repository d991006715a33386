r02: first placement of both levels
===================================

Both levels went through floorplan, power grid, scan insertion, global and detailed
placement (``make layout-vpt_part layout-vpt_top``) on the r01 netlists at S = 2, with
the slow corner, 0.26 ns setup uncertainty and 5% derates, ideal clocks.

=========== ======================== ============= ============ ==================== =========
Level       die (um)                 utilization   WNS / TNS    global-route         runtime
                                                                overflow (edges)
=========== ======================== ============= ============ ==================== =========
vpt_part    1,489.32 x 744.66 (2:1)  52.8% sized,  +1.239 / 0   0                    4 s
                                     53.9% placed
vpt_top     3,521.07 x 2,347.38      n/a           +0.210 / 0   588 (382 TopMetal1)  5 s
            (3:2)
=========== ======================== ============= ============ ==================== =========

The partition's core comes from 53% utilization of its synthesized cells, counted at
their scan-flop area, and its two context SRAMs. The top's outline follows from the
partition: keep-out 469.5 um, spine 818 um, column channel 29.88 um. Scan stitched four
partition chains of 648 to 649 flops and the top's chains of 1,442 and 1,443 core
flops, 179 sample flops and 106 host flops.

The top overflows on TopMetal1 above the SRAM rows, where the replay stream, clock
branches, reset and scan cross. On an earlier netlist three placement seeds gave 386 to
744 overflow edges and WNS between -0.72 and +0.05 ns, so single figures carry that
spread. Fences in the interface bands, which hold the per-partition launch and capture
registers opposite each pin group, took WNS from -0.78 to -0.18 ns on that netlist and
were kept. Fences for the loop engine, the centre channel and the FIFO, and blocking the
gaps between SRAMs, made congestion worse (up to 27,726 edges once) and were removed.

Still open after this run: top routing over the SRAM rows (r07), and the final
utilization, since the tree, repair and hold cells add area after placement (r03).

.. image:: vpt_top_placed.png
   :width: 600
