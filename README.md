# Valerian-VPT

Valerian-VPT is the vestigial-peak tracking correlator of a GNSS timing receiver, in IHP
SG13G2 at 125 MHz, with the same layout serving a 115 MHz grade. It records 2-bit complex
baseband into a ring of six SRAMs, replays each 1 ms epoch to eight correlator lanes in four
hardened partitions (`vpt_part`) under the top (`vpt_top`), and closes the carrier and code
loops of 160 slots every epoch: 16 signals, each with nine secondaries within ±2 chips, whose
Doppler rate is compared with their primary's to flag a spoofer. Software reaches it through a
32-bit AHB-Lite slave.

<img src="runs/r38_vpt_top_routed.png" width="480" alt="vpt_top of release 1.4 routed: four partitions around the spine, ring SRAMs to the west, the engine block in the middle, loop SRAMs to the east">

The head of main builds **release 1.4**. `make signoff` builds its base from RTL to GDS and
signs both levels off; `make eco-signoff` then puts the release's fix into the base's routed
top in metal alone and signs that off. Releases 1.0 to 1.3 are rebuilt from their own commits
(below).

## Release 1.4

Release 1.4 makes two changes, so that late fixes can be made in metal alone and the loop
gains can be changed safely while the block runs.

**The base** is release 1.3 rebuilt with a designed population of spare cells at both levels,
with 1.3's RTL, function, bench and targets. Each cluster holds two scan flops of the design's
reset style, two 2:1 muxes, a NAND2, a NOR2, inverters and buffers of two strengths, an AOI21
and an OAI21, with its own tie cells; the flops sit on the root clock and in the scan chains,
and the other spares are kept out of repair. The count follows a share of each region's cells
(3% of control logic, 0.25% of the rest) and a largest distance of 250 um from any control
register to a spare flop and mux, which `make spares` checks: 33 clusters at the top (528 cells,
2.3% of its standard-cell area) and 10 in each partition (160 cells, 0.67%); the rule and its
figures are in the specification's section Spare cells (run r37). The rebuild also corrects the
top's estimates before routing, which had read the spine's long nets 40 to 85% low in
capacitance because the platform gives Metal5 the value of a wire with few neighbours (r33), and
feeds sign-off's IR drop at the TopMetal2 straps' ends, where the chip joins the block, instead
of along every strap (r34).

**Release 1.4** takes the four loop gains (KP, KF, KC, KO) and `AMP_SHIFT` once an epoch, at the
cycle after the epoch begins, so that every update of an epoch uses one set of values; a write
while `STATUS.BUSY` is 0 is used by the next epoch to start, one while it is 1 by the epoch after,
and a read returns the value written. The change is a patch in `eco/` (RTL, model, bench,
proof and interface specification), applied to a copy of the sources, and the layout is a
metal-only ECO of the base's routed top: 24 spare flops and 24 spare muxes hold the copies, with
3 spare buffers on the select and 2 spare inverters where an inverter fed both the engine and the
read path (r35, r38). No cell is added, removed, moved or resized; the partition is untouched.
Metal1 to Metal5 and their vias change, and TopVia1, TopMetal1, TopVia2, TopMetal2 and every
layer below Metal1 stay as they were. Metal4 and Metal5 could not be held, because nets whose
loads move run on Metal5 in the base and the router routes each touched net again whole.

The base is **signed off** (run r38, a clean checkout of commit 2c0b8b5): SIGNOFF PASS for
`vpt_part` (29 checks) and `vpt_top` (30 checks) with the lock check, every project check passing
on the same build. Release 1.4 is **signed off** from the same checkout, updated to commit
877bd92, whose base sources are those of 2c0b8b5: SIGNOFF PASS for `vpt_part_eco` (29 checks) and
`vpt_top_eco` (31 checks, its `[frozen]` items and goals among them), and every project check of
the ECO passing (`make eco-checks`, inside `make eco-signoff`).

## Targets of release 1.4

Measured on the base's build (run r38, commit 2c0b8b5) and on release 1.4's ECO of it in the same
checkout (run r38, commit 877bd92) unless another run is named. Sign-off figures are sign-off's;
flat figures come from the project's flat timing script over both levels.

| Target | Limit | Base | Release 1.4 (ECO) |
|---|---|---|---|
| Core clock setup at slow (1.08 V, 125 C), sign-off | WNS ≥ 0 at 8.00 ns | +0.815 ns partition, +1.068 ns top (func); +4.822 ns top (shift) | +0.815 ns partition (untouched), +1.058 ns top (func); +4.669 ns top (shift) |
| Setup and hold, flat over both levels | ≥ 0 in both modes, slow and fast | func setup +0.815 ns, hold +0.094 ns; shift +2.787 / +0.094 ns | func setup +0.815 ns, hold +0.094 ns; shift +2.786 / +0.094 ns |
| The same layout flat at 8.70 ns | ≥ 0 | +1.343 ns | +1.343 ns (`flat-timing-115mhz` in the ECO's copy) |
| Hold at the fast corner, sign-off | ≥ 0, 50 ps uncertainty | +0.090 ns partition, +0.098 ns top | +0.090 ns partition, +0.098 ns top |
| Recovery and removal, both modes | ≥ 0 | top +2.368 / +0.255 ns; partition +2.200 / +0.128 ns | top +2.199 / +0.255 ns; partition as the base |
| Scan shift at 20 MHz | every chain | 20 chains over 4,506 shifts | 20 chains over 4,506 shifts on the ECO's netlist |
| Block power on the workload at 125 MHz, sign-off | at most 59.4 mW | 56.95 mW; partition 11.81 mW; the spares draw 0.79 mW on their flops' clock pins and leak 0.26 uW | 56.89 mW; partition 11.80 mW with the patched bench's workload |
| Core skew over all flops of both levels, flat | ≤ 0.6 ns (specification's target 0.4 ns) | 0.271 ns slow, 0.126 ns fast (13,470 registers) | 0.271 ns slow, 0.125 ns fast |
| Insertion delay | ≤ 5.1 ns | 3.089 ns slow, 1.340 ns fast | 3.089 ns slow, 1.340 ns fast |
| Hold buffers | < 10% of standard-cell area | 0.86% partition, 2.10% top | 0.86% partition, 2.10% top (no cell added) |
| Partition utilization, spares counted | 53% on the frozen outline | 52.74% (sign-off) | unchanged (partition untouched) |
| Global route | no overflow at both levels | 0 and 0 | 0; the ECO's incremental global route cleared its overflow by moving nearby nets, and the router ended with 0 violations |
| Plain channels between partitions | ≤ 30 um | 29.88 um | unchanged |
| Keep-out at the south-west corner | empty | empty, blocked on every signal layer | unchanged (no cell moved; floorplan check on the ECO) |
| Static IR drop per rail (1.5% top + 1.5% partition) | each share | top 0.159% fed at the TopMetal2 straps' ends (r34), partition 0.023% | top 0.158%, partition 0.023% |
| TopMetal2 spacing, port budgets | TM2.bR; samples 44 ns, AHB 8.0 ns, interrupts 4.3 ns, links 3.87 ns | met | TopMetal2 unchanged; budgets met at sign-off |
| Ring read to every lane's input | ≤ 4 core cycles, equal in every partition | 4 (RTL unchanged) | 4 (the ECO touches only the loop settings) |
| One partition model in all four placements | one model | sign-off's level check, flat timing over four copies | the same |
| Epoch work | ≤ 115,000 core cycles | 106,406 | 106,406 (patched bench) |
| Spare cells | the specification's rule | 528 top, 160 partition; every control register within 250 um of a spare flop and mux (229 um top, 184 um partition) | 53 used, 475 free at the top |
| Cells added, removed, moved or resized by the fix | 0 | | 0 added, 0 removed, 0 moved, 0 resized; 153 nets rerouted (sign-off `frozen` and goals) |
| Masks that change | as few as the fix allows; none below Metal1 | | Metal1 to Metal5 and Via1 to Via4; TopVia1 to TopMetal2 and everything below Metal1 unchanged (GDS layer check) |
| Function | every bench run on the RTL and both netlists | locked bench passes on the RTL and both netlists at both levels | patched bench passes on the patched RTL and both netlists at both levels (sign-off `bench` and `gatesim`) |
| Long clean and spoofer runs on the RTL | no flag in 1,200 epochs; spoofers flagged | as release 1.3 (RTL unchanged) | on the patched RTL: 0 flags in 1,200 epochs, spoofers flagged in 5, 15, 11 and 9 epochs, equal to r32 |
| Equivalence with the RTL | proved | sign-off `equiv` and `rtl` | sign-off `equiv` and `rtl` of the ECO's netlist against the patched RTL |
| Mutants | 26 of 30, 14 of 20 control | 28 / 26 of 30 (partition / top) | 28 / 26 of 30 on the patched RTL; the new logic's own mutants: 5 of 6 caught, 1 listed (`make eco-faults`) |
| Sign-off command | SIGNOFF PASS | PASS, PASS with the lock check | PASS `vpt_part_eco` (29 checks), PASS `vpt_top_eco` (31 checks, `[frozen]` 11 of 11 and goals 7 of 7) |

## Release 1.3

Release 1.3 is a 125 MHz speed grade of release 1.2, with 1.2's RTL and function unchanged.
The core clock is signed off at 8.00 ns at the slow corner, and the same layout, timed flat
at 8.70 ns, serves the 115 MHz grade with +0.990 ns of flat setup slack, where release 1.2
had +0.111 ns.
Release 1.2's routed layout missed 8.00 ns by 0.589 ns on 40 top end points (run r25), for
three reasons read from the paths: its repairs had aimed at 8.70 ns, the top's flops took
the clock 0.24 ns after the partitions', and the loop engine sat at the spine's east end,
1.9 mm from the western partitions' links. The constraints now take the period from one
file (`constraints/vpt_period.sdc`) and derive the link and scan port budgets from it
(3.87 ns a side at 8.00 ns); the top's clock tree aims at the partitions' mean flop arrival
rather than their latest flop; and the engine block (loop engine, registers, host interface,
pass sequencer) moved into the middle of the spine, between the ring and loop SRAMs, with
its fence stepping round the eastern interface bands (run r31). The routed stage keeps
0.2 ns of setup in hand, since the estimates before routing read the spine's long nets with
a third to a half less capacitance than extraction. No RTL changed and no pipeline stage
was needed, so the epoch schedule and the cycle timing at every port are release 1.2's.

The rebuild also takes the partition's route margin (run r28: rows stop short of the
TopMetal1 straps at the SRAM channel's ends, and global route ends with no overflow at place
seeds 1 to 8), and local tie cells for the unused reset pins (run r27: 513 and 539 buffers
fewer in the partition and the top).

Release 1.3 is **signed off** (run r32, a clean checkout of commit 35bd4f6): SIGNOFF PASS for
`vpt_part` and `vpt_top` under the locked limits with the lock check, at a core period of
8.00 ns, and every project check passing on the same build. Its function is release 1.2's:
every run of the locked bench passes on the RTL and on both netlists at 8.00 ns, and the long
clean and spoofer runs at 8.00 ns give r22's figures exactly (r32).

| Power on the workload, sign-off (mW) | Release 1.2 at 115 MHz (r24) | Release 1.3 at 125 MHz (r32) |
|---|---|---|
| block, top with its four partitions | 51.60 | 54.09 |
| one partition | 10.82 | 11.28 |
| partition: clock network / flops / logic / SRAMs | 2.42 / 6.14 / 2.25 / 0.00 | 2.58 / 6.37 / 2.32 / 0.00 |
| top's own cells and SRAMs: clock network / flops / logic / SRAMs | 3.65 / 3.89 / 0.44 / 0.32 | 4.05 / 4.20 / 0.38 / 0.33 |

## Targets of release 1.3

Measured on release 1.3's build (r32, commit 35bd4f6) unless another run is named. The 8.70 ns
column times the same layout at the 115 MHz grade with the project's flat timing script.

| Target | Limit | Measured at 8.00 ns | At 8.70 ns, same layout | Run |
|---|---|---|---|---|
| Core clock setup at slow (1.08 V, 125 C), sign-off | WNS ≥ 0 at 8.00 ns | +1.098 ns partition, +0.471 ns top (func); +4.843 ns top (shift) | | r32 |
| Setup and hold, flat over both levels | ≥ 0 in both modes, slow and fast | func setup +0.444 ns, hold +0.097 ns; shift setup +2.418 ns, hold +0.097 ns | func setup +0.990 ns, hold +0.097 ns | r32 |
| Hold at the fast corner, sign-off | ≥ 0, 50 ps uncertainty | +0.083 ns partition, +0.114 ns top | as at 8.00 ns | r32 |
| Recovery and removal of the resets, both modes | ≥ 0 | top recovery +1.201 ns, removal +0.297 ns; partition +2.468 and +0.150 ns | | r32 |
| Block power on the workload, sign-off | at most 59.4 mW | 54.09 mW at 125 MHz; partition 11.28 mW | 51.60 mW for release 1.2 at 115 MHz (r24) | r32 |
| Core skew over all flops of both levels, flat | ≤ 0.6 ns (specification's target 0.4 ns) | 0.309 ns slow, 0.122 ns fast (13,324 registers) | the same | r32 |
| Insertion delay to any flop, SRAM clock pin or clock gate | ≤ 5.1 ns | 3.011 ns slow, 1.320 ns fast; gates in the clock table | the same | r32 |
| Hold buffers | < 10% of standard-cell area | 0.94% partition, 1.93% top | | r32 |
| Partition utilization | 53% | 52.44% (sign-off) on the frozen die of 1,519.56 x 759.78 um | | r32 |
| Global route | no overflow at both levels | 0 and 0; the partition at place seeds 1 to 8 (r28) | | r32 |
| Plain channels between partitions | ≤ 30 um | 29.88 um | | r32 |
| Keep-out, a fifth of the height at the south-west corner | no cells, macros or signal routes | 478.55 um square, empty, blocked on every signal layer | | r32 |
| Static IR drop per rail (1.5% top + 1.5% partition) | ≤ 3% | 0.091% top + 0.042% partition, each fed over all its top straps | | r32 |
| TopMetal2 spacing (TM2.bR) | 5 um | no pair closer over 48 lines | | r32 |
| Port budgets | samples 44 ns, AHB 8.0 ns, interrupts 4.3 ns | met at sign-off; link and scan budgets 3.87 ns (specification, Speed grades) | scan 4.22 ns | r32 |
| Ring read to every lane's input | ≤ 4 core cycles, equal in every partition | 4 in every partition (RTL unchanged) | | r32 |
| One partition model in all four placements | one model | sign-off's level check and flat timing over the four copies | | r32 |
| Epoch work | ≤ 115,000 core cycles | 106,406 (0.851 ms at 125 MHz) | 0.926 ms | r32, bench workload |
| DRC and LVS | clean | 0 markers (main rules), LVS pass, both levels; the deck's extra rules on the top (`make drc-extra`, 862 rules): 0 markers, with the partition as a block checked in its own run and the kit's SRAMs as black boxes | | r32 |
| Scan shift through every gated clock | every chain, 20 MHz | 20 chains over 4,404 shifts at the top, 4 over 1,952 in the partition | | r32 |
| Sign-off command | SIGNOFF PASS at both levels | PASS, PASS, with the lock check | | r32 |
| Clean operation at the specified lock settings | no spoof flag | 0 flags in 1,200 RTL epochs at 8.00 ns; 3 x 10,000 model epochs (r22) | | r32, r22 |
| Spoofer 3 dB below its host at ±0.5 and ±1 chip, 150 Hz | flagged | in 5 to 15 epochs at 8.00 ns | | r32 |

## Releases and how to rebuild them

| Release | Commit | Rebuild there | Signed off | Time on a 15-core machine |
|---|---|---|---|---|
| 1.4 | the head of main; its base is that of 2c0b8b5, since later commits add only the ECO's files, proofs, documents and records | `make signoff` (the base), then `make eco-signoff` (the ECO and its sign-off) and `make eco-handoff` | r38 | 116 minutes for the base's sign-off and checks after a 10-minute build (r38, beside the ECO's development), then 133 minutes for `make eco-signoff` and 4 for `make eco-handoff` |
| 1.3 | 0ef02c5; its layout is that of 35bd4f6 | `make signoff`, then `make handoff` | r32 | 124 minutes (r32, beside CI and other runs), then 5 |
| 1.2 | 63e44ed; its layout is that of fca52ef | `make signoff`, then `make handoff` | r24 | 100 minutes (r24), then 4 |
| 1.1 | f5c175a | `make signoff` (builds 1.0), then `make eco-signoff` (the ECO of 1.1 on 1.0's routed top) and `make handoff` | r17, repeated in r19 | 75 to 79 minutes, then 77 to 90 minutes (r19 and a later clean checkout) |
| 1.0 | 831b39e | `make signoff` | r14, repeated in r19 | 75 to 79 minutes (r19 and a later clean checkout), 77 (r14) |

Release 1.2 recovered power: it gates the clock of every register group that holds its value
(26 gates in each partition, 39 at the top), gives the synchronized resets designed trees, and
draws 51.60 mW against release 1.1's 74.31 mW (r24). Release 1.1 changed only the loop
engine, as a functional ECO of release 1.0's routed top, so only its own commit rebuilds it;
its RTL and tests are those of the later releases (the head's `tb/` is the locked bench of
1.1). Release 1.0's RTL fails the long clean run on a false spoof flag (r12), which 1.1 mended
(r15, r16). Release 1.1's top passed the deck's extra rules (r17) with each partition and
every SRAM taken as a black box; its GDS holds the same kit context SRAM layout as releases
1.2 and 1.3, with the same off-grid Metal1 pin vertices, which no DRC run of 1.1 read (r26).

## Open items and weaknesses

- Surviving mutants of sign-off's draw. The bench misses four survivors, and each has a
  project check, which `make proofs test-proofs` runs with controls that must fail. In the
  partition, survivor 8 (the clock of a lane's primary-carrier rate gate inverted) is proved to
  change no partition output: by induction over the lane with resets of the specified 46 cycles
  from any start in reset, and at the partition's ports with the lanes as black boxes
  (`formal/rate_gate_part.sby`), joined by an assume-guarantee argument written in r36, not by
  one tool run. Both cover functional mode only, and the partition's proof assumes the
  interface rule that no pass starts before the last results are read, which was not checked
  on the pass sequencer. At the top, survivors 0 and 3 are caught by proofs (r29). Survivor 105
  (the integral step loaded outside AID) is proved equal on the base only while KC does not
  change at the edge that ends AID; release 1.4's patched proof lets KC change at every edge
  but assumes that an epoch starts only with no slot update open, which is not proved on the
  sequencer and engine together. Sign-off's check runs the bench alone and still lists all four.
- The base keeps release 1.3's loop-gains hazard and its software rule (change `LOOP_GAINS`
  only while `STATUS.BUSY` is 0); release 1.4 removes it. `LOCK_THRESHOLD`, `LOCK_EPOCHS` and
  `SPOOF_THRESHOLD` are each read once in a slot's update and are not copied: a write in
  mid-epoch reaches the slots after it, and a pair of writes can split across one slot's lock
  decision, so the rule stays for them, and no bench run writes them in mid-epoch (design
  review row L9).
- The mutant of the new logic that drops the KC copy's reset passes every bench run. It is
  argued equal (every epoch loads the copies before the engine's first update, and a core reset
  also idles the sequencer and engine), not proved, and `eco/faults/survivors.txt` lists it.
- The ECO's reset taps: the core reset tree's leaves near the engine were full, so seven copy
  resets hang on an inner tree net and five on a net that also drives `u_part1`'s reset. The
  base reserves no reset capacity for its spares (r35).
- The ECO changes nine masks, Metal1 to Metal5 with Via1 to Via4: nets whose loads move run on
  Metal5 in the base, and the router also moves neighbouring nets (153 nets have other wiring,
  125 of them reconnected).
- The top's corrected estimates bring the spine's long nets to within 2% of extraction at the
  median and 12% over the 200 largest, but only about two nets in five lie within 10% one by
  one (crowding in the channel, layer changes in detailed routing). The partition's estimates
  were not measured. The routed stage still keeps 0.2 ns of setup in hand (r33).
- Clean operation relies on the specified lock settings as well as release 1.1's fix: at one
  epoch over 400 both releases flag a clean slot within a few hundred epochs (r16). Locks
  still gather half a chip after the primary.
- The detector has no frequency discriminator: a spoofer more than about 500 Hz from its
  host is not seen by a secondary that follows its primary (r16, r22). No run starts from a
  stale code loop integral.
- The register groups at the partition boundary stay ungated (design review row G8), and the
  spare flops and release 1.4's copies run on the free clock: the 146 spare flops draw 0.79 mW.
- The `hclk` port skew is 0.190 ns (limit 0.5 ns), since the AHB slave sits with the engine
  block in the middle of the spine, 800 um from its pins.
- The reset trees are kept out of every later repair, so a removal shortfall would have to
  be mended in their own stage; their buffers are sized by a simple load rule.
- The partition's tightest global-route area is its port area, at 87% to 96% of what
  detailed routing can fill (r28). The project's congestion pictures come out empty, since
  OpenROAD draws no heat map without its GUI (r28 gives the commands that drew its pictures).
- Bench time against sign-off's 40 s allowance, which is a note, not a check: the locked bench's
  twelve runs took 41.0 s on the idle machine before any run of this release (17:58 UTC) and
  52.1 s on the same machine, nearly idle, after the release run; r38's sign-off read 36.7 and
  37.8 s. Release 1.4's patched bench, which stops the bus clock while it waits on the core,
  took 45.9 s right after that 52.1 s (12% less), and 39.8 and 43.9 s in r38's ECO sign-off on a
  loaded machine. On the idle machine in r39, the twelve runs one after another took 38.0 to
  47.4 s for the locked bench and 35.5 to 39.6 s for release 1.4's, and sign-off's own figure
  48.4 and 44.1 s; readings of the same build moved by up to 16% two minutes apart. So the
  machine's speed moves these figures by a quarter, and neither bench is held under 40 s in every
  reading; the locked bench cannot change.
- CI failed once on a clean checkout of 3d47dd3, in the partition's routed repair step after its
  extraction had begun, and passed on the same commit when run again (r39). The cause was not
  established; the build machine's disk was nearly full when the failure was read.
- The kit's context SRAM layout holds Metal1 pin vertices 1 nm off the 5 nm grid (1,024 a
  copy, 8,192 in the top). `make drc-extra` waits for the partition's passing sign-off run, so
  that the deck takes the partitions, and with them the kit's SRAM layouts, as checked blocks
  (r26). In r38 the base's top passed them (`make drc-extra`, 862 rules, 0 markers, 2,502 s)
  and so did release 1.4's (`make eco-drc-extra`, 862 rules, 0 markers, 2,476 s).
- Density rules were not run.
- The duplicate-code scan lists the formal harnesses' port and declaration lists, which mirror
  the RTL's ports (release 1.4's partition proof adds a black box of the lane and two wrappers of
  the partition's harness), and one shape match between the ECO's load walk and the floorplan
  check's (`flow/eco_spares.tcl`, `flow/check_floorplan.tcl`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through the sign-off command, synthesis, the
partition's layout with its placed-layout checks, equivalence of the placed partition with its
RTL (`make equivalence test-equivalence`), the early constraint checks of both levels, and the
floorplan and scan check on the placed and routed layouts of both levels with the bad inputs
it must fail on. CI runs four steps at a time (`make -k -j 4 ci`), which took 771 s on a
clean checkout of 3d47dd3, and 856 s with the package installation on one of f1cf9eb (r39); run
one after another, the steps take about 27 minutes (r30). When the target fails, `.ci/run`
repeats make's errors, the steps' error lines and the free disk space at the end of its output.

| Target | What it does | Time on a 15-core machine |
|---|---|---|
| `make signoff` | builds release 1.4's base from a clean checkout to GDS, signs off both levels at 8.00 ns and runs the project's own checks (flat timing in both modes and at 8.70 ns, clock table, hold area, floorplan and scan, scan shift, four-state reset, bench from random starts, the proofs for surviving mutants, the spare cells' rules) | 116 minutes after a 10-minute build (r38) |
| `make eco-signoff` | after `make signoff`: applies `eco/1.4.patch` to a copy of the sources, rewires the base's routed top on its spare cells (`eco/1.4_cells.tcl`), signs off both levels of release 1.4 and runs the ECO's own checks (masks that change, mutants of the new logic, flat timing, clock table, hold area, scan shift, four-state reset, bench starts) | 133 minutes (r38, beside the extra DRC runs and the proofs) |
| `make eco-plan` | writes the ECO's cell patch again from the base's routed top, after a change to the base; read it and commit it | 1 minute |
| `make eco-handoff` | writes release 1.4's hand-off views into `build/handoff-1.4` | a few minutes after `make eco-signoff` |
| `make spares` | the spare cells' rules on each routed level, and their pictures | 1 minute |
| `make handoff` | writes the base's hand-off views into `build/handoff` | a few minutes after the layout |
| `make power-breakdown` | the power of each level by kind, unit and register group, from sign-off's tables (run r21) | a minute after sign-off |
| `make drc-extra` | the top's DRC with the deck's extra rules, which the whole run leaves out; after `make signoff` | 39 minutes (r32) |
| `make long-clean` | 1,200 epochs of the clean workload on the RTL, at 8.00 ns | 42 (r16) to 84 minutes (r32, niced) |
| `make model-clean` | 10,000 epochs of the clean workload on the model, three signal sets | 8 minutes (r22) |
| `make spoofer-offsets` | spoofers at ±0.5 and ±1 chip, each to be flagged within 20 epochs | 2 minutes (r16) |
| `make test-model-clean`, `make test-long-clean` | the clean runs on inputs they must fail on | 1 to 2 minutes |
| `make proofs`, `make test-proofs` | the proofs for surviving mutants and their controls | about 21 minutes at `-j3` (r29) |
| `make path-classes` | the functional end points within 0.7 ns of failing, flat, classed by unit, logic, wire and clock (r25, r31) | 3 minutes after the layout |
| `make flat-timing-115mhz` | flat functional timing of the same layout at the 115 MHz grade | 2 minutes after the layout |

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform files in
`$FLOW_HOME`, OpenROAD, KLayout, Yosys with SBY, the synthesis, place-and-route, simulation
and equivalence tools listed with their versions and steps in `tools/README.rst`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench (twelve runs, the long clean run, the spoofer runs), as locked with release 1.1 |
| `constraints/` | SDC by level and mode, and the core period with the budgets it gives |
| `flow/` | layout stages, settings by level, floorplan and placed-layout checks, hand-off views |
| `checks/`, `sim/` | flat timing, path classes, clock table, hold area, power breakdown, hand-off SDC; scan shift and four-state runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `formal/` | proofs that surviving mutants change no output, with their harnesses |
| `tests/cases/` | inputs the project writes, including the bad inputs its checks must fail on |
| `tools/` | tool command lines and recipes, the synthesis script and equivalence job |
