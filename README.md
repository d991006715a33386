# Valerian-VPT

Valerian-VPT is the vestigial-peak tracking correlator of a GNSS timing receiver, in IHP
SG13G2 at 115 MHz. It records 2-bit complex baseband into a ring of six SRAMs, replays each
1 ms epoch to eight correlator lanes in four hardened partitions (`vpt_part`) under the top
(`vpt_top`), and closes the carrier and code loops of 160 slots every epoch: 16 signals, each
with nine secondaries within ±2 chips, whose Doppler rate is compared with their primary's to
flag a spoofer. Software reaches it through a 32-bit AHB-Lite slave.

<img src="runs/r24_vpt_top_routed.png" width="480" alt="vpt_top of release 1.2 routed: four partitions around the spine of SRAM rows, the east end on the right">

The head of main builds **release 1.2**: `make signoff` builds it from RTL to GDS and signs
both levels off. Releases 1.0 and 1.1 are rebuilt from their own commits (below).

## Release 1.2

Release 1.2 draws 51.60 mW on the workload, 30.6% below release 1.1's 74.31 mW, with
release 1.1's function unchanged. The power breakdown of 1.1 (run r21) showed that flops
and the clock tree drew 84% of a partition and 96% of the top's own cells, and that most
flops outside the lanes held their value for thousands of cycles while clocked in every one.
Release 1.2 gates those register groups through the clock-gate wrapper (26 gates in each
partition, 39 at the top), each on the condition under which its RTL loads, and open in scan
shift. A review of the gating plan before the RTL changed found twelve cases that shaped it
(design review rows G1 to G12). The clock trees take the gates in: the partition moves each
late gate up its tree and pads each early one, and the top hangs its gates on taps of their
own.

The rebuild also gives the synchronized resets a designed buffer tree from a stage of its own
(`flow/reset_tree.tcl`), timed for removal and recovery in both modes. A full build of release
1.1's function (run r20) had missed the top's reset recovery by 1.41 ns on the chains of
repair buffers that the earlier releases used. The partition's global route now ends with no
overflow: its rows stop short of the SRAM pair's ends, the corners take cells thinly, and the
lanes and the wrappers' flops are fenced for the first placement. The partition keeps the
outline frozen with the RTL.

Release 1.2 is **signed off** (run r24, a clean checkout of commit fca52ef): SIGNOFF PASS for `vpt_part` and
`vpt_top` under the locked limits with the lock check, and every project check passing. Its
function is release 1.1's: every run of the locked bench passes on the RTL and on both
netlists, and the long clean, model and spoofer runs give r16's figures exactly (run r22).

| Power on the workload, sign-off (mW) | Release 1.1 (r17) | Release 1.2 (r24) |
|---|---|---|
| block, top with its four partitions | 74.31 | 51.60 |
| one partition | 14.07 | 10.82 |
| partition: clock network / flops / logic / SRAMs | 3.26 / 8.56 / 2.25 / 0.01 | 2.42 / 6.14 / 2.25 / 0.00 |
| top's own cells and SRAMs: clock network / flops / logic / SRAMs | 6.08 / 11.16 / 0.47 / 0.31 | 3.65 / 3.89 / 0.44 / 0.32 |

## Targets of release 1.2

Measured on release 1.2's build (r24, commit fca52ef) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block power on the workload at 115 MHz, sign-off | at most 59.4 mW, 20% below 1.1's 74.31 mW | 51.60 mW (30.6% below); partition 10.82 mW against 1.1's 14.07 mW | r24 |
| Core clock setup at slow (1.08 V, 125 C), sign-off | WNS ≥ 0 at 8.70 ns | +1.348 ns partition, +0.113 ns top (func); +3.889 ns top (shift) | r24 |
| Hold at the fast corner, sign-off | ≥ 0 | +0.089 ns partition, +0.112 ns top | r24 |
| Recovery and removal of the resets, both modes | ≥ 0 | top recovery +2.371 ns, removal +0.179 ns; partition +2.599 and +0.131 ns | r24 |
| Setup and hold, flat over both levels | ≥ 0 in both modes, slow and fast | func setup +0.111 ns, hold +0.092 ns; shift setup +3.887 ns, hold +0.092 ns | r24 |
| Core skew over all flops of both levels, flat | ≤ 0.6 ns | 0.440 ns slow, 0.170 ns fast (13,324 registers) | r24 |
| Insertion delay to any flop, SRAM clock pin or clock gate | ≤ 5.1 ns | 3.245 ns slow, 1.381 ns fast; gates in the clock table | r24 |
| Clock gates' enables | timed in both modes | every gate's enable is a timing end point of sign-off's setup and hold checks, met in both modes at every corner | r24 |
| Hold buffers | < 10% of standard-cell area | 0.88% partition, 2.40% top | r24 |
| Partition utilization | 53% | 52.59% (sign-off) on the frozen die of 1,519.56 x 759.78 um | r24 |
| Partition global route | no overflow | 0 (top 0) | r24 |
| Plain channels between partitions | ≤ 30 um | 29.88 um | r24 |
| Keep-out, a fifth of the height at the south-west corner | no cells, macros or signal routes | 478.55 um square, empty, blocked on every signal layer | r24 |
| Static IR drop per rail (1.5% top + 1.5% partition) | ≤ 3% | 0.077% top + 0.022% partition, each fed over all its top straps | r24 |
| TopMetal2 spacing (TM2.bR) | 5 um | no pair closer over 48 lines | r24 |
| Epoch work | ≤ 115,000 core cycles | 106,406 | r24, bench workload |
| DRC and LVS | clean | 0 markers (main rules), LVS pass, both levels; the deck's extra rules on the top: see open items | r24 |
| Scan shift through every gated clock | every chain | 20 chains over 4,404 shifts at the top, 4 over 1,952 in the partition | r24 |
| One partition model in all four placements | one model | sign-off's level check and flat timing over the four copies | r24 |
| Sign-off command | SIGNOFF PASS at both levels | PASS, PASS, with the lock check | r24 |
| Clean operation at the specified lock settings | no spoof flag | 0 flags in 1,200 RTL epochs and 3 x 10,000 model epochs | r22 |
| Spoofer 3 dB below its host at ±0.5 and ±1 chip, 150 Hz | flagged | in 5 to 15 epochs | r22 |

## Releases and how to rebuild them

| Release | Commit | Rebuild there | Signed off | Time on a 15-core machine |
|---|---|---|---|---|
| 1.2 | the head of main; its layout is that of fca52ef, since later commits change only the project's own checks, documents and records | `make signoff`, then `make handoff` | r24 | 100 minutes (r24), then 4 |
| 1.1 | f5c175a | `make signoff` (builds 1.0), then `make eco-signoff` (the ECO of 1.1 on 1.0's routed top) and `make handoff` | r17, repeated in r19 | 75 to 79 minutes, then 77 to 90 minutes (r19 and a later clean checkout) |
| 1.0 | 831b39e | `make signoff` | r14, repeated in r19 | 75 to 79 minutes (r19 and a later clean checkout), 77 (r14) |

Release 1.1 changed only the loop engine, as a functional ECO of release 1.0's routed top.
Its RTL and tests are those of the head (the head's `tb/` is the locked bench of 1.1), but
its layout is release 1.0's partition under the patched top, so only its own commit rebuilds
it. Release 1.0's RTL fails the long clean run on a false spoof flag (r12), which 1.1 mended
(r15, r16).

## Open items and weaknesses

- Surviving mutants of the new gating. In the partition, survivor 8 (the clock of a lane's
  primary-carrier rate gate inverted) is proved to change nothing for 25 core cycles from a
  reset (`formal/rate_gate_clock.sby`, 40 cycles were not reached), and an unbounded search
  finds a difference inside the lane after a reset that lands in the low half of a load
  cycle, but no output differs in its trace; the bench misses it (r23). At the top, survivor
  3 (a clear of the spoof flags on any register write) is caught by the project's property
  check of the spoof flag rules (`formal/spoof_flags.sby`), not by the bench. Survivors 0 and
  105 of the top's draw sit in release 1.1's loop engine change and have no proof or test.
- Clean operation relies on the specified lock settings as well as release 1.1's fix: at one
  epoch over 400 both releases flag a clean slot within a few hundred epochs (r16). Locks
  still gather half a chip after the primary.
- The detector has no frequency discriminator: a spoofer more than about 500 Hz from its
  host is not seen by a secondary that follows its primary (r16, r22). No run starts from a
  stale code loop integral.
- The register groups at the partition boundary stay ungated, because they must stay on
  their partition's branch of the H (design review row G8): the context links and launch
  registers draw 2.67 mW at the top and the partition's port registers 0.71 mW in each
  copy (r23). The correlator sums keep the lane's gate only, since their enable is high in
  every cycle of a pass. Holding the primary NCOs still in a primary pass showed no gain at
  sign-off.
- The worst functional path is still the crossing of the spine from the loop engine at the
  east end to `u_part0`'s context link, +0.111 ns flat at slow (r24; +0.122 ns in 1.1's
  r17). The rebuild did not give it a launch point near its destination: a request stage
  beside the links would cost about 184 core cycles an epoch of the 8,594 in hand, and it
  changes the cycle timing at the partition ports, so it was left for a release of its own.
- Flat core skew is 0.440 ns at slow, within the 0.6 ns limit but over the
  specification's own target of 0.4 ns. Top setup margin is +0.113 ns at slow.
- The partition's global route ends with no overflow at the committed place seed; seeds 2 to
  5 at two threads ended 0 to 9 tracks over (r23). Sign-off's power check needs routed nets,
  so changes were judged on the routed partition, which the flow reaches in about 80 s.
- The reset trees are kept out of every later repair, so a removal shortfall would have to
  be mended in their own stage; their buffers are sized by a simple load rule. Repair still
  strings about 450 buffers in each level on the tie-high nets of unused reset pins (area
  only, they never switch).
- The deck's extra rules on release 1.2's top (`make drc-extra`, which the whole run leaves
  out) fail one rule: `metal1_pin_Offgrid`, 8,192 markers (the report's cap), every one
  inside a context SRAM. The kit's own layout of that SRAM holds 667 Metal1 pin shapes off
  the 5 nm grid. Sign-off treats the top's own SRAMs as the kit's black boxes but checks
  the context SRAMs inside the partition's layout. Every other rule of the deck passed
  (r24, 7,652 s). Release 1.1's top had passed all 862 extra rules (r17), although its
  partition held the same SRAM; why was not found.
- Density rules were not run. Static IR drop is read with every top strap as an ideal feed
  (edge-fed estimate in the integration notes).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through the sign-off command, synthesis, the
partition's layout with its placed-layout checks, equivalence of the placed partition with its
RTL, the early constraint checks of both levels, and the floorplan and scan check on the placed
and routed layouts of both levels with the bad inputs it must fail on, in about 26 minutes on a clean checkout.

| Target | What it does | Time on a 15-core machine |
|---|---|---|
| `make signoff` | builds release 1.2 from a clean checkout to GDS, signs off both levels and runs the project's own checks (flat timing both modes, clock table, hold area, floorplan and scan, scan shift, four-state reset, bench from random starts, the proofs for surviving mutants) | 100 minutes (r24, beside the top's extra DRC rules and other runs); the two proof jobs added after it take about 20 minutes more |
| `make handoff` | writes the hand-off views into `build/handoff` | a few minutes after the layout |
| `make power-breakdown` | the power of each level by kind, unit and register group, from sign-off's tables (run r21) | a minute after sign-off |
| `make drc-extra` | the top's DRC with the deck's extra rules, which the whole run leaves out | 36 minutes (r17) to 128 minutes on a busy machine (r24) |
| `make long-clean` | 1,200 epochs of the clean workload on the RTL | 42 (r16) to 65 minutes (r22) |
| `make model-clean` | 10,000 epochs of the clean workload on the model, three signal sets | 8 minutes (r22) |
| `make spoofer-offsets` | spoofers at ±0.5 and ±1 chip, each to be flagged within 20 epochs | 2 minutes (r16) |
| `make test-model-clean`, `make test-long-clean` | the clean runs on inputs they must fail on | 1 to 2 minutes |
| `make proofs`, `make test-proofs` | the proofs for surviving mutants and their controls | about 16 minutes |

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform files in
`$FLOW_HOME`, OpenROAD, KLayout, Yosys with SBY, the synthesis, place-and-route, simulation
and equivalence tools listed with their versions and steps in `tools/README.rst`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench (twelve runs, the long clean run, the spoofer runs), as locked with release 1.1 |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, settings by level, floorplan and placed-layout checks, hand-off views |
| `checks/`, `sim/` | flat timing, clock table, hold area, power breakdown, hand-off SDC; scan shift and four-state runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `formal/` | proofs that surviving mutants change no output, with their harnesses |
| `tests/cases/` | inputs the project writes, including the bad inputs its checks must fail on |
| `tools/` | tool command lines, the synthesis script and equivalence job |
