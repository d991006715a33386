# Valerian-VPT

Valerian-VPT is the vestigial-peak tracking correlator of a GNSS timing receiver, in IHP
SG13G2 at 115 MHz. It records 2-bit complex baseband into a ring of six SRAMs, replays each
1 ms epoch to eight correlator lanes in four hardened partitions (`vpt_part`) under the top
(`vpt_top`), and closes the carrier and code loops of 160 slots every epoch: 16 signals, each
with nine secondaries within ±2 chips, whose Doppler rate is compared with their primary's to
flag a spoofer. Software reaches it through a 32-bit AHB-Lite slave.

<img src="runs/r17_vpt_top_routed.png" width="480" alt="vpt_top of release 1.1 routed: four partitions around the spine of SRAM rows, the east end on the right">

## Release 1.1

Release 1.1 mends a false spoof flag in clean operation, found by the hour-long clean run
of release 1.0 (run r12). Its cause (run r15) was in the loop engine: the code loop acted
on the code rate alone, so each primary's replica settled 0.09 to 0.19 chip behind its
signal, and the replica's amplitude stood at 0.80 of the signal's because of that lag and of
rounding down. The subtraction then left a residual half a chip to one chip after the
primary, where secondaries locked and drifted. Release 1.1 gives the code loop an integral
term, kept per slot in the loop bank, and rounds the amplitude estimate and its smoothing;
the specification now also gives the lock settings that software should use (400, three
epochs, 40,000), derived from the clean level and the spoofer's level. The change was
reviewed against the requirements before it was written (design review rows E1 to E7).

The change is a functional ECO of the top on release 1.0's routed layout. Release 1.0's
RTL and scripts stand unchanged, so `make signoff` still rebuilds 1.0; the RTL and test
changes of 1.1 are the patch `eco/1.1.patch`, which `make eco` applies to a copy of the
sources, synthesizes, turns into a cell-level patch of the released top
(`flow/eco_patch.py`) and puts into the routed top (`flow/eco_functional.tcl`, then the
released ECO rounds). The partition, its abstract and the top's outline and pins do not
change. `make eco-signoff` signs 1.1 off at both levels under its own configurations
(`signoff/vpt_part_eco.toml`, `signoff/vpt_top_eco.toml`, with a `[frozen]` table for the
top) and runs the project's own checks on the ECO build.

Release 1.1 is **signed off** (run r17, built at commit db4b55b): SIGNOFF PASS for
`vpt_part` and for `vpt_top` under the 1.1 configurations, the top's frozen items
unchanged (ports, pins, their order, outline), its netlist proved equal to the changed RTL,
and every project check passing on the same build. A clean checkout of commit b9c51a3
rebuilt release 1.0 and then 1.1 through the ECO with the same figures and layouts, and
signed both off again (run r19). On the RTL the workload's clean run
passes 1,200 epochs with no flag, the model passes 10,000 epochs on three signal sets, and
spoofers half a chip and a chip on either side of their host are flagged in 5 to 15 epochs
(run r16).

## Targets of release 1.1

Measured on release 1.1's build (run r17) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at slow (1.08 V, 125 C), sign-off | WNS ≥ 0 at 8.70 ns | +1.261 ns partition, +0.123 ns top (func); +0.806 ns top (shift) | r17 |
| Hold at the fast corner, sign-off | ≥ 0 | +0.090 ns partition, +0.116 ns top | r17 |
| Setup and hold, flat over both levels | ≥ 0 in both modes, slow and fast | func setup +0.122 ns, hold +0.097 ns; shift setup +0.806 ns, hold +0.097 ns | r17 |
| Core skew over all flops of both levels, flat | ≤ 0.6 ns | 0.495 ns slow, 0.191 ns fast (13,310 registers) | r17 |
| Insertion delay to any flop or SRAM clock pin | ≤ 5.1 ns | 3.261 ns slow, 1.403 ns fast | r17 |
| Hold buffers | < 10% of standard-cell area | 0.93% partition, 1.91% top | r17 |
| Partition utilization | 53% | 53.05% (sign-off), die 1,519.56 x 759.78 um | r17 |
| Plain channels between partitions | ≤ 30 um | 29.88 um | r17 |
| Keep-out, a fifth of the height at the south-west corner | no cells, macros or signal routes | 478.55 um square, empty, blocked on every signal layer | r17 |
| Static IR drop per rail (1.5% top + 1.5% partition) | ≤ 3% | 0.129% top + 0.032% partition, each fed over all its top straps | r17 |
| TopMetal2 spacing (TM2.bR) | 5 um | no pair closer over 48 lines | r17 |
| Epoch work | ≤ 115,000 core cycles | 106,406 | r17, bench workload |
| DRC and LVS | clean | 0 markers (main rules), LVS pass, both levels | r17 |
| Sign-off command | SIGNOFF PASS at both levels | PASS, PASS | r17 |
| Clean operation at the specified lock settings | no spoof flag | 0 flags in 1,200 RTL epochs and 3 x 10,000 model epochs | r16 |
| Spoofer 3 dB below its host at ±0.5 and ±1 chip, 150 Hz | flagged | in 5 to 15 epochs | r16 |

## Release 1.0

One clean `make signoff` of commit 831b39e (run r14) gave SIGNOFF PASS for `vpt_part` and
`vpt_top`, and every project check passed; both levels also passed the sign-off command's
release bars. Its figures stand in `runs/r14_release.rst` and in the run table. Its
`make long-clean` fails on the false spoof flag of r12 and still does, since 1.0's RTL is
kept as released; release 1.1's clean run is `make eco-long-clean`.

## Open items and weaknesses

- Clean operation relies on the specified lock settings as well as the fix: at one epoch
  over 400 (release 1.0's workload setting) both releases flag a clean slot within a few
  hundred epochs, since noise and cross-correlation alone pass 400 in about 0.4% of
  secondary-epochs (r16). Locks still gather half a chip after the primary, a little more
  often than elsewhere.
- The detector has no frequency discriminator: spoofers 300 Hz from their host took 16 to 29
  epochs in exploratory runs, and one more than about 500 Hz away is not seen by a secondary
  that follows its primary. The spoofer runs and model runs stay outside the sign-off
  bench, which holds 12 runs at most.
- No bench run starts from a stale code loop integral; the clamp that bounds one is
  compared with the model in every run, from cleared words only.
- Core skew grew to 0.495 ns (limit 0.6) and top setup margin is +0.12 ns at slow after the
  ECO; the east end's registers moved away from their held clock leaves.
- Run r17 built and signed off the ECO at commit db4b55b; run r19 repeated it from a clean
  checkout of b9c51a3, where `make eco-checks` could not start until the ECO's copy took
  the proofs' folder (commit 5bf1864, after which it passed). The long clean and spoofer
  runs were not repeated there.
- The DRC deck's extra rules are left out of the top's whole sign-off run. Run on their own
  on release 1.1's top (`make eco-drc-extra`, r17), 862 rules gave 0 markers in 36 minutes;
  release 1.0's top passed them too. Density rules were not run.
- Static IR drop is read with every top strap as an ideal feed point (edge-fed estimate
  about 0.27%, integration notes).
- The partition's global route ends with 3 tracks over capacity on 2 edges; its detailed
  route is clean. The reset nets are chains of repair buffers, not trees.
- Each level's sign-off draw leaves mutants alive. The top's are explained in run r05. Of
  the partition's three, the limits run now catches one, and the other two are proved to
  change no output of the partition (run r18, `make proofs`); one proof is bounded at 20
  core cycles.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through the sign-off command, the bench of release
1.1 on its patched sources, synthesis, the partition's layout through detailed placement with
its placed-layout and floorplan checks, equivalence of the placed partition with its RTL, and
the early constraint checks of both levels, in about 20 minutes.

| Target | What it does | Time on a 15-core machine |
|---|---|---|
| `make signoff` | rebuilds release 1.0 from a clean checkout to GDS, signs off both levels and runs the project's own checks, the proofs for surviving mutants (run r18) among them | 75 minutes with the proofs (r19); 77 (r14) to 122 (a repeat on main) before them |
| `make eco` | builds release 1.1 through the ECO, on release 1.0's build (which it builds first if missing) | about 12 minutes after 1.0's layout |
| `make eco-signoff` | signs off 1.1 at both levels, then its own checks (flat timing both modes, clock table, hold area, floorplan, scan shift, four-state reset, netlist runs from random starts) | 77 minutes with the ECO build, then 5 for the checks (r19) |
| `make handoff` | writes release 1.1's hand-off views into `build/handoff` | a few minutes after the ECO |
| `make eco-long-clean` | 1,200 epochs of the clean workload on 1.1's RTL | 42 minutes (r16) |
| `make eco-model-clean` | 10,000 epochs of the clean workload on the model, three signal sets | 7.5 minutes (r16) |
| `make eco-spoofer-offsets` | spoofers at ±0.5 and ±1 chip, each to be flagged within 20 epochs | 2 minutes (r16) |
| `make eco-test-model-clean`, `make eco-test-long-clean` | the clean runs on inputs they must fail on | 1 to 2 minutes |
| `make eco-drc-extra` | the top's DRC with the deck's extra rules on 1.1's build, which the whole run leaves out | 36 minutes (r17) |
| `make long-clean` | release 1.0's clean run, which fails (r12) | about an hour |

The machine needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform files in
`$FLOW_HOME`, OpenROAD, KLayout, Yosys with SBY, the synthesis, place-and-route, simulation
and equivalence tools listed with their versions and steps in `tools/README.rst`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench of release 1.0 (twelve runs, and the long clean run) |
| `eco/` | release 1.1's changes to the RTL, the testbench and the model, as a patch |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, settings by level, floorplan and placed-layout checks, the ECO flow, hand-off views |
| `checks/`, `sim/` | flat timing, clock table, hold area, hand-off SDC; scan shift and four-state runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `formal/` | proofs that surviving mutants change no output, with their harnesses |
| `tests/cases/` | inputs the project writes, including the bad inputs its checks must fail on |
| `tools/` | tool command lines, the synthesis script and equivalence job |
