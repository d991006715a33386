r33: estimates of the spine's long nets before routing
=====================================================

Run r31 found that the estimates before routing read the top's long nets 40% to 85% low in
capacitance, so that the routed stage has to keep 0.2 ns of setup in hand. This run finds the
cause on release 1.3's top (the build of r32) and corrects the estimates. Each estimate was
written as SPEF by the stage's own commands (``estimate_parasitics -placement`` on ``6_cts``,
``estimate_parasitics -global_routing`` after a fresh global route of ``6_cts`` and ``7_grt``)
and compared net by net with the extraction of ``8_route``, the same netlist detailed-routed, at
the slow corner (nominal times 1.12, as sign-off scales it). Clock nets are left out. The main set
is the 200 signal nets with the largest extracted capacitance, 0.15 to 0.52 pF and 949 um long on
average: the partitions' links and launch registers, the loop engine and its banks, the ring
SRAMs and reader, the host ports and the buffers between them. Because picking nets by their
extracted value favours nets that extract high, the 200 longest nets and all 2,277 signal nets of
300 um or more are given beside it.

Cause
-----

The estimates take their wire values from the platform's ``setRC.tcl``, which were fitted on small
blocks. Those give Metal5 0.086 fF/um. The spine's long nets run 53% of their length on Metal5
(Metal3 26%, Metal4 15%, Metal2 3%, TopMetal1 2%), and four fifths of it through the 110 um
centre channel between the SRAM rows, where the wires lie on neighbouring tracks. Extraction gives
these nets 0.20 fF/um over all layers at nominal, and a fit over the long nets gives Metal5 about
0.15. The kit's extraction rules give a Metal5 wire 0.27 fF/um with neighbours at the least spacing
on both sides and 0.07 with none within 2.5 um, so the platform's value is nearly that of a lone
wire. The estimates also carry no corner scale, while sign-off times slow with 12% more
capacitance. Metal2 to Metal4 happen to hold that much already: short nets (20 to 100 um) read
0.97 of slow extraction at the median. Metal5 and TopMetal1 do not.

Three effects remain that no value of a layer can follow. Crowding varies: long nets that run
mostly in the channel extract at 0.192 fF/um, those that stay out of it at 0.128. The detailed
router changes layers: 98 of the 200 nets moved more than a fifth of their length onto or off
Metal5 against their global route. Detours are small (routed length 1.02 times the global route
at the median, 1.05 at the 90th percentile). Resistance was not the problem: the global-route
estimate's total resistance matches extraction at the median (1.00), its higher layer values
making up for vias of 2 ohm where extraction has 20. The placement estimate's 2.07 ohm/um reads
the long nets' resistance twice too high, and about 10% low in capacitance.

On r32's worst path, the ring reader's bank select into ``u_part1``'s launch register, the
platform's values foretold +1.346 ns where extraction gives +0.471 ns. An ``a22oi_1`` on it drives
0.105 pF extracted against 0.050 estimated, and a ``buf_1`` 0.212 pF against 0.164. With the
corrected values below the same path reads +0.467 ns, and the two loads 0.089 and 0.196 pF.

Correction
----------

The top sets Metal5 to 0.165 and TopMetal1 to 0.120 fF/um, fitted to the extracted long nets at
the slow corner, from the clock tree's repair on (``estimate_layer_capacitance`` in the top's
settings, applied by ``read_constraints``). Metal2 to Metal4 keep the platform's values. Three
other forms were tried and dropped:

- Values for each corner (slow 1.12, fast 0.88 times nominal) through ``set_layer_rc -corner``:
  the global-route estimates of nets under 20 um then came out 1.9 times each corner's
  extraction, against 1.04 with the values chosen here. The same values given to both corners
  through ``-corner`` behaved normally. Both corners therefore take the slow corner's values.
- The same values during the tree's balance: the top's flops came out with 0.302 ns of spread at
  slow instead of 0.193, because the clock's own Metal5 wires have fewer neighbours and extract at
  about 0.11 fF/um. The tree is balanced on the platform's values, as before.
- Placement estimates at the long nets' 1.0 ohm/um and 0.188 fF/um: the rebuilt top had 4.3%
  more cell area, 0.238 ns of spread and +0.800 ns routed, so placement keeps the platform's values.

Capacitance, estimate over slow extraction, median with the 10th and 90th percentiles and the share
of nets within 10%. The first three columns are on r32's databases, the last on the top rebuilt
with the correction (its own ``7_grt`` against its own ``8_route``).

======================== ===================== ===================== ===================== =====================
Nets                     Placement             Global route,         Global route,         Rebuilt top,
                         (``6_cts``)           platform (``7_grt``)  corrected (``7_grt``) corrected
======================== ===================== ===================== ===================== =====================
200 largest              0.74 [0.66, 1.03] 8%  0.71 [0.47, 0.87] 6%  0.88 [0.76, 1.02] 36% 0.90 [0.78, 1.10] 38%
200 longest              0.95 [0.71, 1.49] 20% 0.73 [0.52, 0.97] 14% 0.96 [0.83, 1.25] 40% 1.02 [0.85, 1.30] 36%
2,277 of 300 um or more  0.92 [0.70, 1.50] 20% 0.78 [0.53, 1.04] 19% 0.98 [0.82, 1.32] 42% 1.01 [0.84, 1.33] 42%
20 to 100 um            0.89 [0.72, 1.19] 31% 0.97 [0.77, 1.22] 44% 0.99 [0.82, 1.23] 47% 1.00 [0.82, 1.23] 47%
======================== ===================== ===================== ===================== =====================

By group, the 200 largest nets, global-route estimate over slow extraction (median):

============================= ===== =========== ======== ============ ========= ==========
Group                         Nets  Length (um) Metal5   Extracted    Platform  Corrected
============================= ===== =========== ======== ============ ========= ==========
partition links and launch    33    1,359       55%      0.196 pF     0.72      0.92
loop engine and banks         20    903         48%      0.191 pF     0.68      0.89
ring SRAMs and reader         52    784         48%      0.183 pF     0.76      0.89
host ports                    8     1,502       76%      0.194 pF     0.76      1.09
other nets of the spine       84    842         53%      0.182 pF     0.62      0.85
reset tree                    3     1,119       55%      0.169 pF     0.83      1.09
============================= ===== =========== ======== ============ ========= ==========

The median of the spine's long nets lands within 2% of extraction, and that of the 200 largest
within 12%, the rest of which is the crowding of the channel. Single nets still range from a
quarter low to a third high, so the estimate is within 10% for only about two nets in five.

Timing before and after routing
-------------------------------

The whole top was rebuilt in a trial from r32's scan stage (``3_scan``) to its final stage, with
and without the correction, at four threads. Without it the rebuild gives r32's figures exactly.
Flat figures come from sign-off's parasitics group on the rebuilt top's DEF, with r32's partition,
through the flat timing and clock table scripts, which give r32's own figures on r32's layout.

============================================== ==================== ====================
Setup at slow, functional mode                 Platform (r32)       Corrected (rebuilt)
============================================== ==================== ====================
clock tree stage, after repair (estimate)      +0.115               +0.521
global route stage (estimate)                  +0.823               +0.910
routed, extracted                              +0.471               +1.009
estimate less extracted                        +0.352               −0.099
200 worst routed ends, estimate less extracted −0.08 to +1.37       −0.16 to +0.14
flat setup (slow) / hold (fast)                +0.444 / +0.097      +1.009 / +0.097
top hold at fast, routed                       +0.114               +0.097
flat core skew, slow / fast                    0.309 / 0.122 ns     0.316 / 0.132 ns
standard cells, routed                         383,421 um2          380,810 um2
hold cells at the clock tree stage             660                  545
nets routed again by the routed repair         8                    0
global route overflow, router DRC markers      0, 7                 0, 7
============================================== ==================== ====================

With the correction the repairs before routing see the long nets' load and size their drivers,
so the routed stage finds nothing to mend, and the top ends 0.54 ns better with slightly less
cell area. The estimate before routing now reads the worst setup 0.10 ns pessimistic instead of
0.35 ns optimistic. On r32's own ``7_grt`` the new values give +0.439 ns against +0.471 ns
extracted. From the rebuilt top's flow log::

    Slack at slow: setup worst 0.910 total 0.000, hold worst 0.314 total 0.000 ns     (7_grt)
    Slack at slow: setup worst 1.009 total 0.000, hold worst 0.253 total 0.000 ns     (8_route)

Not checked
-----------

- The partition was not measured, and its settings are unchanged.
- Sign-off was not run on the rebuilt top, only its parasitics group for the flat scripts. Power
  was not measured (standard-cell area only), nor flat timing in the shift mode or at 8.70 ns.
- The routed margins (0.3 ns at the clock tree stage, 0.2 ns routed) were left as they are. On
  the rebuilt top the routed repair had nothing left to mend at 0.2 ns.
- With the new values the clock's global-route estimates read its arrivals 0.10 to 0.17 ns late
  and 0.26 ns spread, against 0.20 ns extracted, because the clock's Metal5 wires extract lower than
  the channel's signal wires. Repair works on those arrivals, so single ends are judged with
  that error.
- Hold at fast before routing stays 0.04 to 0.05 ns optimistic, as with the platform's values
  (+0.150 at global route in both builds, +0.114 routed in r32 and +0.097 in the rebuild), and fast estimates now carry the slow corner's
  capacitance on Metal5 and TopMetal1.
- One seed and one placement only. The crowding of the channel changes with the floorplan, so
  the values need checking after a floorplan change.
