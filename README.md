# Valerian-VPT

Valerian-VPT is the vestigial-peak tracking correlator of a GNSS timing receiver, in IHP
SG13G2 at 125 MHz, with the same layout serving a 115 MHz grade. It records 2-bit complex
baseband into a ring of six SRAMs, replays each 1 ms epoch to eight correlator lanes in four
hardened partitions (`vpt_part`) under the top (`vpt_top`), and closes the carrier and code
loops of 160 slots every epoch: 16 signals, each with nine secondaries within ±2 chips, whose
Doppler rate is compared with their primary's to flag a spoofer. Software reaches it through a
32-bit AHB-Lite slave.

<img src="runs/r32_vpt_top_routed.png" width="480" alt="vpt_top of release 1.3 routed: four partitions around the spine, ring SRAMs to the west, the engine block in the middle, loop SRAMs to the east">

The head of main builds **release 1.3**: `make signoff` builds it from RTL to GDS and signs
both levels off. Releases 1.0 to 1.2 are rebuilt from their own commits (below).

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
| 1.3 | the head of main; its layout is that of 35bd4f6, since later commits change only the project's proofs, a test case, documents and records | `make signoff`, then `make handoff` | r32 | 124 minutes (r32, beside CI and other runs), then 5 |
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

- Surviving mutants of sign-off's draw. The bench misses four survivors, and each now has a
  project check (r29), which `make proofs test-proofs` runs with controls that must fail. In
  the partition, survivor 8 (the clock of a lane's primary-carrier rate gate inverted) changes
  no output that the partition lets out: proved at any length by induction over the lane with
  the partition's result gating (`formal/rate_gate_clock.sby`, tasks `rules_1` to `rules_7`),
  from the all-zero start with resets of 4 cycles rather than the specified 46; the step from
  the lane to the partition's ports is argued, not proved. At the top, survivor 3 is caught by
  `formal/spoof_flags.sby`, and survivor 0 (bit 0 of the integral exponent stuck at 1) by the
  integral bound of `formal/loop_integral.sby`. Survivor 105 (the integral step loaded outside
  AID) is proved equal only while KC does not change at the edge that ends AID
  (`formal/integral_step.sby`). Sign-off's check runs the bench alone and still lists all four.
- A write of `LOOP_GAINS` during an epoch's work gives that epoch's updates a mix of old and
  new gains, because one update takes KC from three different cycles (r29). The interface
  specification now tells software to change the gains only while `STATUS.BUSY` is 0; the
  engine does not sample KC once a slot.
- Clean operation relies on the specified lock settings as well as release 1.1's fix: at one
  epoch over 400 both releases flag a clean slot within a few hundred epochs (r16). Locks
  still gather half a chip after the primary.
- The detector has no frequency discriminator: a spoofer more than about 500 Hz from its
  host is not seen by a secondary that follows its primary (r16, r22). No run starts from a
  stale code loop integral.
- The register groups at the partition boundary stay ungated, because they must stay on
  their partition's branch of the H (design review row G8): the context links and launch
  registers draw 2.67 mW at the top and the partition's port registers 0.71 mW in each
  copy (r23). The correlator sums keep the lane's gate only.
- The layout's estimates before routing give the spine's long nets a third to a half less
  capacitance than extraction (r31), so the repairs before routing see up to 0.7 ns more slack
  than the routed top has; the routed stage keeps 0.2 ns of setup in hand to make up for it.
  The estimates themselves were not corrected.
- The `hclk` port skew rose from 0.043 ns (r24) to 0.190 ns (limit 0.5 ns), since the AHB
  slave moved with the engine block to the middle of the spine, 800 um from its pins.
- The reset trees are kept out of every later repair, so a removal shortfall would have to
  be mended in their own stage; their buffers are sized by a simple load rule.
- The partition's tightest global-route area is now its port area, at 87% to 96% of what
  detailed routing can fill (r28). The project's congestion pictures come out empty, since
  OpenROAD draws no heat map without its GUI (r28 gives the commands that drew its pictures).
- The bench's twelve runs take 39.8 s at 8.00 ns of the 40 s that sign-off allows them; the
  bench is locked.
- The kit's context SRAM layout holds Metal1 pin vertices 1 nm off the 5 nm grid (1,024 a
  copy, 8,192 in the top). `make drc-extra` now waits for the partition's passing sign-off
  run, so that the deck takes the partitions, and with them the kit's SRAM layouts, as
  checked blocks, as release 1.1's run did (r26). A deck run that opens the partitions
  flags them, with the main rules too.
- Density rules were not run. Static IR drop is read with every top strap as an ideal feed
  (edge-fed estimate in the integration notes).
- `make -n signoff` runs sign-off for real, since its recipe calls make for the own checks.
- The duplicate-code scan lists the formal harnesses' port and declaration lists, which mirror
  the RTL's ports (43 pairs, r29); the changes since release 1.2 add no other repeat.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through the sign-off command, synthesis, the
partition's layout with its placed-layout checks, equivalence of the placed partition with its
RTL (`make equivalence test-equivalence`), the early constraint checks of both levels, and the
floorplan and scan check on the placed and routed layouts of both levels with the bad inputs
it must fail on. CI runs four steps at a time (`make -k -j 4 ci`), which took 786 s on a
clean checkout of e4ba1a6 beside the release run (r32); run one after another, the steps take about
27 minutes (r30).

| Target | What it does | Time on a 15-core machine |
|---|---|---|
| `make signoff` | builds release 1.3 from a clean checkout to GDS, signs off both levels at 8.00 ns and runs the project's own checks (flat timing in both modes and at 8.70 ns, clock table, hold area, floorplan and scan, scan shift, four-state reset, bench from random starts, the proofs for surviving mutants) | 124 minutes (r32, beside CI, the long clean run and the top's extra DRC rules) |
| `make handoff` | writes the hand-off views into `build/handoff` | a few minutes after the layout |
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
