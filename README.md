# Valerian-VPT

Valerian-VPT is the vestigial-peak tracking correlator of a GNSS timing receiver, in IHP
SG13G2 at 115 MHz. It records 2-bit complex baseband into a ring of six SRAMs, replays each
1 ms epoch to eight correlator lanes in four hardened partitions (`vpt_part`) under the top
(`vpt_top`), and closes the carrier and code loops of 160 slots every epoch: 16 signals, each
with nine secondaries within ±2 chips, whose Doppler rate is compared with their primary's to
flag a spoofer. Software reaches it through a 32-bit AHB-Lite slave.

<img src="runs/r14_vpt_top_routed.png" width="480" alt="vpt_top routed: four partitions around the spine of SRAM rows, the east end on the right">

## Release 1.0

The design is **signed off**. One clean `make signoff` of commit 831b39e (run r14) gave
SIGNOFF PASS for `vpt_part` and for `vpt_top`, and every project check passed: flat
timing of both levels in both modes at both corners, the clock table, hold-cell area,
the floorplan and scan targets, scan shift through all 20 chains, and the four-state
reset run. Both levels also passed the sign-off command's release bars (`signoff run --release`) on
the same build. Release 1.0 is that build: the RTL of both levels, the testbench and
reference model, the constraints by mode, the layout flow from synthesis to GDS with its
routed repair and ECO stages, the hand-off views that `make handoff` writes from the
routed layouts (integration notes, section Hand-off views), and the run records in
`runs/`.

One project check outside `make signoff` fails and stays listed in `signoff/pending`:
the hour-long clean run of the workload on the RTL raises a false spoof flag (below).

## Targets

Measured in the release run r14, a clean `make signoff` of commit 831b39e, whose record
stands with the others in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at slow (1.08 V, 125 C), sign-off | WNS ≥ 0 at 8.70 ns | +1.261 ns partition, +0.258 ns top (func); +0.243 ns top (shift) | r14 |
| Hold at the fast corner, sign-off | ≥ 0 | +0.090 ns partition, +0.116 ns top | r14 |
| Setup and hold, flat over both levels | ≥ 0 in both modes, slow and fast | func setup +0.258 ns, hold +0.097 ns; shift setup +0.243 ns, hold +0.097 ns | r14 |
| Core skew over all flops of both levels, flat | ≤ 0.6 ns | 0.391 ns slow, 0.152 ns fast (13,265 registers) | r14 |
| Insertion delay to any flop or SRAM clock pin | ≤ 5.1 ns | 3.158 ns slow, 1.364 ns fast | r14 |
| Hold buffers | < 10% of standard-cell area | 0.93% partition, 2.03% top | r14 |
| Partition utilization | 53% | 53.05% (sign-off), die 1,519.56 x 759.78 um | r14 |
| Plain channels between partitions | ≤ 30 um | 29.88 um | r14 |
| Keep-out, a fifth of the height at the south-west corner | no cells, macros or signal routes | 478.55 um square, empty, blocked on every signal layer | r14 |
| Static IR drop per rail (1.5% top + 1.5% partition) | ≤ 3% | 0.129% top + 0.032% partition, each fed over all its top straps | r14 |
| TopMetal2 spacing (TM2.bR) | 5 um | no pair closer over 48 lines | r14 |
| Epoch work | ≤ 115,000 core cycles | 106,406 | r14, bench workload |
| DRC and LVS | clean | 0 markers (main rules), LVS pass, both levels | r14 |
| Sign-off command | SIGNOFF PASS at both levels | PASS, PASS | r14 |

## Open items and weaknesses

- The hour-long clean run of the workload on the RTL (`make long-clean`, run r12) raises a
  false spoof flag on slot 15 after 385 epochs at the workload's lock threshold of 400. The
  residual of a primary after subtraction reaches a prompt magnitude of about 920 on
  secondaries half a chip to a chip after it, against about 150 elsewhere, so such a
  secondary can lock on it and drift from its primary's rate. RTL and model agree, so this
  is the specified algorithm; the specification gives no lock threshold for software yet.
  An exploratory run at 600, a value chosen after the failure, raised no flag in 1,200
  epochs, but the residual still crossed 600 436 times, so it is no fix.
- The top's DRC in the whole run leaves out the deck's extra rules, as a release does at
  this size; they passed on an earlier build of the top, not on this one. Density rules
  were not run.
- Static IR drop is read with every top strap as an ideal feed point. Fed only at the
  block's east and west edges, the top would read about 0.27% (an estimate in the
  integration notes, not measured).
- The partition's global route ends with 3 tracks over capacity on 2 edges; its detailed
  route is clean.
- The reset nets were buffered by repair, not built as trees, and carry chains of small
  buffers; the worst reset path in scan shift has +1.07 ns against its 8.70 ns bound.
- Top setup margin is +0.24 ns at slow; flat core skew is 0.39 ns against a limit of 0.6.
- Each level's sign-off draw leaves mutants alive. The top's three are explained in run r05.
  Of the partition's three, the limits run now catches one, and the other two are proved
  to change no output of the partition (run r18, `make proofs`); one of those proofs is
  bounded at 20 core cycles.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through the sign-off command, synthesis, the partition's
layout through detailed placement with its placed-layout and floorplan checks, equivalence of
the placed partition with its RTL, and the early constraint checks of both levels, in about
18 minutes. `make signoff` rebuilds both levels from a clean checkout to GDS (about 6
minutes of layout), runs the sign-off command on each and then the project's own checks of
what it does not measure (flat timing in both modes, the clock table, hold-cell area, scan
shift through every chain, the four-state reset run, the floorplan targets, the proofs for
surviving mutants), about 85 minutes in all. `make handoff` writes the hand-off views of
both routed levels into `build/handoff` (GDS, LEF, Liberty, netlists, SPEF and standalone
SDC, listed in the integration notes, section Hand-off views). `make long-clean` runs the
bench's clean workload on the RTL for about an hour at the workload's lock settings, and
fails on its false spoof flag (run r12); `LOCK_THRESHOLD=600` repeats the exploratory run of
that record, a value chosen after the failure and no fix.

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform files in
`$FLOW_HOME`, OpenROAD, KLayout, Yosys with SBY, the synthesis, place-and-route, simulation
and equivalence tools listed with their versions and steps in `tools/README.rst`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench (twelve runs, and the long clean run) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, settings by level, floorplan and placed-layout checks, hand-off views |
| `checks/`, `sim/` | flat timing, clock table, hold area, hand-off SDC; scan shift and four-state runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `formal/` | proofs that surviving mutants change no output, with their harnesses |
| `tests/cases/` | inputs the project writes, including the bad inputs its checks must fail on |
| `tools/` | tool command lines, the synthesis script and equivalence job |
