r07: release build of both levels and their sign-off
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit d164961, which
rebuilt both levels from the RTL to GDS with the partition sized for its cells after
layout. The partition's run recorded runs/signoff.csv. The top's whole run stopped on a
missing typical-corner view of the partition, so the sign-off target now builds every
view first, and the top was run again in two parts, all groups but DRC, and DRC alone. The project's own checks ran with ``make own-checks``.

vpt_part: SIGNOFF PASS (28 checks passed).

=================================== ====================== =====================
figure                              value                  limit
=================================== ====================== =====================
setup slack, slow / typ / fast      +1.381 / +2.503 /      >= 0
                                    +3.083 ns
hold slack, fast / slow             +0.136 / +0.359 ns     >= 0
shift hold, fast                    +0.136 ns              >= 0
clock latency / skew, slow          1.381 / 0.215 ns
utilization                         53.08%                 53%
die                                 1,519.56 x 759.78 um
static IR drop                      0.037% (0.446 mV)      1.5% (partition share)
router violations, DRC, LVS         0, pass, pass
power on the workload               13.98 mW
=================================== ====================== =====================

The partition's global route ends with 6 tracks of overflow on 5 edges, as in r03. An
earlier row of the run table gave 294: that figure is the router's count after the
incremental reroute of the nets that hold repair touched and before its passes round the
congestion (GRT-0752 in 7_grt.log), not the final congestion report, which the table now
quotes. The resize itself moved no congestion, since the core grew by 3.9% for the same
cells.

vpt_top: SIGNOFF FAIL, 23 checks passed (bench, coverage, mutants, equiv, rtl, macros,
grid, routing with no router marker, antenna, power, ir, clocks, constrained, sdc,
exceptions, levels, goals among them). Failed:

- slack, shift mode only: recovery and setup from ``core_rst_n``, -23.378 ns. The shift
  SDC gave the resets a 24.8 ns input delay on ``core_clk`` while the crossing bounds
  limit ``core_clk`` paths into the other domains to 8.70 ns. The resets are now
  bounded as asynchronous inputs in shift mode too; on the same layout, flat shift
  timing then passes (below) and the constrained, sdc and exceptions checks pass. The
  top's sign-off has not been repeated.
- structure (``htrans[0]`` unread) and crossings (the core-ready synchronizer taken
  by the reset entry): both fixed in the configuration and seen to pass in an
  ``--only crossings,structure`` run on the same layout.
- electrical: 55 AHB input ports meet logic with no buffer between.
- lvs: RM_IHPSG13_1P_512x64_c2_bm_bist and vpt_part differ from their own GDS files.
  The merge renames inner cells that the partition's layout brings a second time and
  then rejoins those equal to the kit's; that rejoining is where the copies part from
  their own GDS, and no corrected merge has been through LVS yet.
- gatesim: 15 of 22 netlist runs fail from random start states (synthesized netlist,
  seed 2: a context-window transfer at 0x6800 still waits after 4,001 hclk cycles;
  routed netlist: no epoch-done interrupt in time). The RTL bench passes. The cause is
  not found yet.
- drc: the top's deck run had not finished when this record was written.

Top figures: setup slack in func +0.100 ns at slow on global routes, hold +0.098 ns
(sign-off, func), clock skew 0.211 ns and latency 2.996 ns at the top's own flops,
utilization 72.7% of the top's core, static IR drop 0.059%, power 74.4 mW, 112,493 cells
over both levels.

Flat checks (the project's own, both levels together, each copy with its own
parasitics; shift figures with the corrected shift SDC):

===================== ===================== =====================
mode / corner         setup WNS (ns)        hold WNS (ns)
===================== ===================== =====================
func / slow           +0.267                +0.279
func / fast           +2.843                +0.037
shift / slow          +1.214                +0.279
shift / fast          +5.255                +0.037
===================== ===================== =====================

Clock: flat core_clk skew 0.294 ns at slow and 0.147 ns at fast over 13,265 flops of
both levels (limit 0.6 ns); largest insertion 3.121 ns at slow (limit 5.1 ns); SRAM
clock pins 2.033 to 2.280 ns at slow, 0.6 to 0.9 ns ahead of the flops' mean of
2.907 ns; partition clock pins 1.621 to 1.634 ns, so the H is within 13 ps.
Hold cells: 1.14% of cell area in the partition, 2.23% at the top (limit 10%).
Scan shift passed through all 20 chains of the top and the four of the partition, and
the four-state reset run passed; each of the bad-input tests failed as it should.

Not checked: the top's DRC, chip-level IR drop with real feed points (both levels
are fed over all their top straps, which reads low), density rules.

.. image:: vpt_top_routed.png
   :width: 600
