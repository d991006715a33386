# Valerian-VPT

Valerian-VPT is the vestigial-peak tracking correlator of a GNSS timing receiver, in IHP
SG13G2 at 115 MHz. It records 2-bit complex baseband into a ring of six SRAMs, replays each
1 ms epoch to eight correlator lanes in four hardened partitions (`vpt_part`) under the top
(`vpt_top`), and closes the carrier and code loops of 160 slots every epoch: 16 signals, each
with nine secondaries within ±2 chips, whose Doppler rate is compared with their primary's to
flag a spoofer. Software reaches it through a 32-bit AHB-Lite slave.

<img src="runs/vpt_top_routed.png" width="480" alt="vpt_top routed, four partitions around the SRAM spine">

The design is **not signed off**. The partition passes the sign-off command; the top
does not. Its open items stand in `signoff/pending` with their figures:

- shift-mode timing of the resets failed in the release run; the SDC is corrected, but the
  top's sign-off has not been repeated, and flat shift timing of layout e4955cc fails again
  at slow by 0.947 ns, where `core_rst_n` runs through the `test_mode` bypass into the
  partitions' reset trees (`runs/flat_timing_e4955cc.rst`);
- 55 AHB input ports have no buffer before their logic;
- LVS finds the merged GDS's copies of the 512x64 SRAM and of the partition differing from
  their own GDS; the fault lies in how the GDS merge rejoins inner cells that the partition
  brings a second time;
- the top's DRC deck run had not finished;
- the long clean run of the workload on the RTL fails at the workload's own lock threshold
  of 400 with a false spoof flag after 385 epochs (`runs/r12_long_clean_run.rst`), an open
  design weakness: the primary's residual after subtraction locks secondaries half a chip to
  one chip after it.

Weaknesses found along the way are listed in the run records: three surviving mutants with
their reasons (r05), the ten-second clean run of the review that ran on the model only
(the RTL's hour run, r12, failed as above), and IR drop read with every top strap as a feed
point.

## Targets

Each figure names the run record in `runs/` that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, partition sign-off | 8.70 ns, WNS ≥ 0 | +1.381 ns | r07 |
| Hold at the fast corner, partition sign-off | ≥ 0 | +0.136 ns | r07 |
| Setup and hold, flat over both levels, func and shift | ≥ 0 | setup +0.267 ns, hold +0.037 ns (func); +1.214 / +0.037 ns (shift) | r07 |
| Core skew over all flops of both levels, flat | ≤ 0.6 ns | 0.294 ns slow, 0.147 ns fast | r07 |
| Insertion delay to any flop or SRAM clock pin | ≤ 5.1 ns | 3.121 ns slow | r07 |
| Hold buffers | < 10% of cell area | 1.14% partition, 2.23% top | r07 |
| Partition utilization | 53% | 53.08% | r07 |
| Channel between partitions | ≤ 30 um | 29.88 um | r07 |
| Static IR drop per rail (1.5% + 1.5%) | ≤ 3% | 0.037% partition, 0.059% top, each fed over all its top straps | r07 |
| Epoch work | ≤ 115,000 core cycles | 106,406 | r07, bench workload |
| Sign-off command | SIGNOFF PASS at both levels | vpt_part PASS; vpt_top FAIL (gatesim, shift slack before the SDC fix, port buffers, LVS macro GDS, DRC not finished) | r07 |

## Status

RTL is frozen (`doc/specification.rst`, section RTL freeze). At 53% partition utilization
the partition's die is 1,519.56 x 759.78 um (1,154,531 um2) and the top's 3,589.11 x
2,392.74 um (8,587,807 um2).
Trial synthesis set the sizing parameter `SAMPLES_PER_CYCLE` to 2, the value nearest the
planned 17,000 cells per partition (26,012 cells; 43,263 at the planned 4), so the block serves
160 slots rather than the plan's 320 (`runs/r01_first_synthesis.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through the sign-off command, synthesis, the partition's
layout through detailed placement with its placed-layout and floorplan checks, equivalence of
the placed partition with its RTL, and the early constraint checks of both levels, in about
15 minutes. `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off
command on each and then the project's own checks of what it does not measure (flat timing,
the clock table, hold-cell area, scan shift, the four-state reset run, the floorplan targets).
`make handoff` writes the hand-off views of both routed levels into `build/handoff` (GDS, LEF,
Liberty, netlists, SPEF and standalone SDC, listed in the integration notes, section Hand-off
views). `make long-clean` runs the bench's clean workload on the RTL for about an hour at the
workload's lock settings, and fails on its false spoof flag (run r12); `LOCK_THRESHOLD=600`
repeats the exploratory run of that record, a value chosen after the failure and no fix.

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform files in
`$FLOW_HOME`, the synthesis, place-and-route, simulation and equivalence tools listed with
their versions and steps in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench (twelve runs, and the long clean run) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, settings by level, floorplan and placed-layout checks |
| `checks/`, `sim/` | flat timing, clock table, hold area; scan shift and four-state runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs the project writes, including the bad inputs its checks must fail on |
| `tools/` | tool command lines, the synthesis script and equivalence job |
