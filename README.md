# Thaw-LIN

Thaw-LIN is the calibration back end of a 16 GS/s split-ADC converter, in ASAP7 at 1.0 GHz. Two
16-way time-interleaved half-converters deliver 32 codes of 12 bits per cycle. Each code is
corrected through a per-level inverse table, the two halves of a channel are averaged into a
14-bit output sample, and their difference drives a blind LMS loop that adapts both halves'
tables. The block is one hardened slice, `lin_slice`, placed eight times under the top
`thaw_lin`, which holds capture, output alignment, the adaptation sequencer, 16 convergence
monitors and an asynchronous register port.

![lin_slice after routing (run-2): eight SRAMs in four columns, table below accumulator](runs/images/lin_slice_run2.png)

## Status

Sign-off is the machine's `signoff` command (`signoff run signoff/NAME.toml`); only its
`SIGNOFF PASS` counts as signed off.

- **`lin_slice` is signed off.** `signoff run signoff/lin_slice.toml` ends in `SIGNOFF PASS`
  (28 checks) on run-2's layout, again at the limits fixed at RTL freeze (commit 5526055), and
  in every build from an empty build folder since: run-11, run-13, run-14, run-17, run-19,
  run-20 and run-22 (setup +23.1 ps, hold +7.9 ps, 54.0 mW since run-14).
- **`thaw_lin` is signed off on run-20's layout.** Run-20 is `make signoff` from an empty build
  folder at commit d008bab, whose RTL, constraints and flow are release 1.0's. Its own
  sign-off ended in `SIGNOFF FAIL` on two items that are not figures of the design: run-17's
  pending row for setup, which nothing failed under any more, and `record` against the
  recorded run-15. With the row removed (commit b1d084e), `signoff run
  signoff/thaw_lin.toml --record -j 8` on the same build wrote run-20's figures to
  runs/signoff.csv and ended in `SIGNOFF PASS` (28 checks; `record` not applicable while it
  writes). Setup +7.7 ps at SS, hold +8.7 ps at FF, no pin over a slew or capacitance limit,
  IR drop 1.26%, 446.0 mW. Every own check passes on run-20, and its flat timing of both
  levels meets every target of the specification at SS and FF in both modes. No single
  `make signoff` from an empty build folder has yet ended in `SIGNOFF PASS` at both levels
  (see Open items).
- **Release 1.0** (doc/release.rst) is run-20's layout at commit 1e7a890:
  `signoff run signoff/NAME.toml --release` from a checkout of 1e7a890 over run-20's build
  folder ends in `SIGNOFF PASS` at both levels (`lin_slice` 28 checks, `thaw_lin` 29 with
  `record`). One hand-off view fails its read-back: the top's GDS has no VDD or VSS label.
- Since release 1.0 the top's floorplan makes the M9 mesh straps the block's VDD and VSS pins,
  for the GDS's supply labels; a scratch floorplan from run-20's synthesis gave 135 VDD and
  136 VSS pin shapes on M9 (run-20's floorplan: none). No layout with it has been routed.

Closed in run-20: setup, hold, slew and capacitance at the top in every mode and corner
(design review C4's squarer and C5's read-back met), the flat timing against every target,
clocks, IR drop, DRC, LVS, power, scan shift and every own check. Open: the items under Open
items below, first among them the thin setup margin, the top GDS's supply labels (fixed in the
flow, not yet built) and a single clean `make signoff` that passes at both levels.

The top's sign-off figures rest on the slice's Liberty view, and every figure that involves the
SRAMs rests on their typical-only view, so both are estimates; the flat run times both levels
from their own parasitics. The RTL is frozen at commit e983dac (doc/plan.rst, RTL freeze); an
RTL change since then has a reason from a report, a review finding or a failing test
(doc/design_review.rst, items C2 to C5). runs/closure.rst tells each run's figures, causes and
fixes, and runs/README.rst holds one row a run.

## Targets and results

Every figure is from run-20: `make signoff` from an empty build folder at commit d008bab,
whose stage inputs (RTL, constraints, flow) are the same by content as release 1.0's commit
1e7a890 (runs/closure.rst, run-20). Since then the top's power grid makes its M9 straps the
block's supply pins (commit 4d1d4db), which no built layout has yet. Earlier runs' figures
are in runs/README.rst. A figure in bold misses its target. Figures from the top's sign-off rest on the slice's Liberty view, and
figures that involve the SRAMs on their typical-only view: both are estimates, marked so; the
flat run times both levels from their own parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16.0 | run-20, sign-off (bench `workload`) |
| Latency, pins to pins | at most 13 cycles | 11 | run-20, sign-off (bench `workload`) |
| Setup at SS, 1.0 GHz, slice | met after routing | +23.1 ps | run-20, sign-off |
| Hold at FF, slice | met | +7.9 ps | run-20, sign-off |
| Slice clock skew and insertion | 50 ps, 300 ps | 30.5 ps, 216.5 ps (mean at SS) | run-20, sign-off |
| Slice outline | at most 8,800 um2 | 8,761.5 um2 | run-20, sign-off |
| Slice starting utilisation | 52% | 51.8% (synthesised cells and SRAMs over the core; 57.4% routed, for information) | `check-floorplan` in CI; run-20, `check-layout-slice` |
| Slice static IR drop | 1% | 0.63% (54.0 mW, 44.2 mW of it in the SRAMs at their Liberty figure) | run-20, sign-off |
| Slice DRC, LVS | clean | clean (0 router markers, 0 judged deck markers) | run-20, sign-off |
| Slice SLVT share, hold buffer area | at most 25%, under 10% | 15.7%, 7.21% | run-20, `check-layout-slice` |
| M6 tracks free over the slice | one third | 31.5% (560 of 1,780) | run-20, `check-layout-slice` |
| Top setup at SS after routing | met | +7.7 ps (CONVERGED read-back from column 7; estimate: slice Liberty view); +100.3 ps in `shift` | run-20, sign-off |
| Top hold at FF and SS, both modes | met | +8.7 ps at FF, +14.0 ps at SS | run-20, sign-off |
| Flat setup at SS, flat hold at FF and SS | met | setup +7.7 ps (`func`), +100.3 ps (`shift`); hold +3.2 ps at FF, +10.4 ps at SS in both modes (estimate: SRAMs at their typical view) | run-20, `flat-timing` |
| Flat clock insertion and skew | 600 ps, 100 ps | 485.7 ps, 63.1 ps at SS; 314.8 ps, 53.4 ps at FF (runs/flat_clock_run20_SS.txt) | run-20, `flat-timing` |
| Top port skew, clock slew | 50 ps, 60 ps | 30.4 ps at SS; 30.8 ps at TT | run-20, sign-off |
| Top slew and capacitance | Liberty limits | met in every mode and corner (worst slew 98.9 ps against 100 ps at `u_slice_7/coef_wdata[24]`) | run-20, sign-off |
| Top outline | at most 100,000 um2 | 94,148 um2 | run-20, sign-off |
| Top static IR drop | 2% | 1.26% (VSS), 1.06% (VDD) (estimate: SRAMs at their Liberty view's figure) | run-20, sign-off |
| Top power | | 446.0 mW at TT on the workload (estimate: each slice at the 54.01 mW of its own sign-off) | run-20, sign-off |
| Top DRC, LVS | clean | 0 router markers, 0 judged deck markers (194 of 966 windows); LVS clean | run-20, sign-off |
| Top SLVT share, hold buffer area | at most 25%, under 10% | 16.8%, 3.76% | run-20, `check-layout-top` |
| Scan shift, slice and top | every chain | PASS (4 x 598; 5,542 x 4 and 87) | run-20, `scan-shift-*` |
| Bench coverage and mutants | 90% lines and branches, mutants | slice 100%, 100%, 93.3%; top 99.5%, 98.7%, 90.0% | run-20, sign-off |

![thaw_lin after routing (run-20): eight slices in a row, the monitors in the north strip, the west block, and capture and output in the south strip](runs/images/thaw_lin_run20.png)

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the SRAM's simulation model in `rtl/macro/` |
| `tests/` | the top-level testbench, the four-state reset bench, the scan shift bench, the vectors in `tests/cases/`, the own checks' negative tests in `tests/checks/` and the formal proof of the window's two-cycle paths in `tests/formal/` |
| `model/` | the bit-exact model, its self-test, the vector generator and the studies |
| `constraints/` | SDC per level and mode (`func`, `shift`), and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: synthesis, scan, floorplan, pins, macros, power grid, clock tree balance, abstracts and views |
| `scripts/` | own checks (layout figures, flat timing and clock report, scan shift, reset simulation, floorplan), bump feed points, the CI runner |
| `signoff/` | the sign-off configuration of each level, with the specification's locked limits, the open items and the recorded figures |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the integration notes and the release note |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenSTA (`sta`), Verilator, Icarus Verilog, SymbiYosys (`sby`) with Yices, KLayout,
ImageMagick's `convert`, Python 3 with numpy, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Test command

```
make check
```

It runs the model's self-test, regenerates the vectors and compares them with the committed
ones, runs the four-state reset simulation, proves the coefficient window's two-cycle paths
(and sees the proof fail on four mutants of the RTL), runs
`signoff run signoff/thaw_lin.toml --only lock,design,bench,coverage,mutants`, takes `lin_slice`
through placement with the CI placement checks and the floorplan check, and runs
`signoff run --early` on the placed slice and on the top's synthesised netlist. It ends with a
line `N passed, N failed`.

## Other targets

| Target | What it does |
|---|---|
| `make lin_slice`, `make thaw_lin` | a level to routed database and GDS (the top builds the slice and its abstract first, and runs its ECO stage on the routed database, with reports in `build/flow/reports/asap7/thaw_lin/base/eco_*.rpt`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on `lin_slice` and then `thaw_lin`, then `make own-checks` |
| `make own-checks` | the project's own checks of the routed levels: layout figures, four-state reset simulation, the window proof, scan shift at both levels, flat timing with the clock report |
| `make window-proof`, `make window-proof-negative` | the proof of the coefficient window's two-cycle paths, which the functional SDC relaxes, and the same proof on four mutants, which must fail |
| `make check-selftest`, `make flat-selftest`, `make scan-shift-negative` | each own check on bad inputs, which must fail |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) in `build/views`, then `make views-check` on them |
| `make views-check`, `make views-negative` | each level's pins agree across its LEF, Liberty views and netlist, and every file matches `SHA256SUMS`; each LEF is read in a fresh OpenROAD session, each Liberty view in a fresh OpenSTA session, and each GDS in KLayout against its LEF's outline and pin labels (`scripts/readback_views.py`); both checks on faulty copies, which must fail |
| `make images`, `make images-final`, `make image-west` | pictures of the placed and routed levels, and a close-up of the top's west block with its placed cells |
| `make slice-budgets` | the top's paths at the slice pins, from which the slice's budgets come |
| `make slice-budgets-routed` | the same paths on the routed top, with each group's margin against its budget (`build/flow/reports/asap7/thaw_lin/base/slice_budgets_routed.rpt`) |
| `make bump-sources` | the top's supply feed points under the assumed bumps (`signoff/thaw_lin.power.toml`), written from the routed grid; `make signoff` runs it first. The committed file is from run-4's routed grid |

Stages rerun when the content of their inputs changes, not their dates.

## Open items

`signoff/pending` is empty: run-20 leaves no check of either level open. What is open or
weak beside it, each with its run (runs/closure.rst tells the causes):

- Run-20's top GDS has no VDD or VSS label: its floorplan made no supply pins, and the views'
  read-back (`make views-check`) fails on it. Commit 4d1d4db makes the top's M9 straps its
  supply pins; no routed top has them yet (doc/integration.rst, Hand-off views).
- The top's setup margin is thin: +7.7 ps at SS, on the register port's read-back of the
  CONVERGED flags from column 7, which its ECO's first round met by padding the read data
  register's clock leaves (design review C5). An RTL fix, which takes the flags through the
  monitor read stage, was made (5e8b1e7), placed at +134.4 ps (run-21), and reverted, so that
  the RTL is that of the signed-off layout; it has not been routed. Flat hold at FF is +3.2 ps.
- The plan's split of the clock limits (the specification's Clocking section) is exceeded in
  two shares while both limits hold: the skew between the slices' means is 25.4 ps against
  20 ps planned, and the insertion to the slice clock pins 267.4 ps against 250 ps planned
  (run-20's flat clock report at SS).
- Two of the slice's output budget groups (`aligned`, `returned`) and the scan enable take
  more than their budgets on run-20's routed top, inside paths that meet setup
  (doc/plan.rst, Slice budgets).
- The flow repairs with one set of constraints that holds the hold checks of both modes
  (`constraints/thaw_lin.flow.sdc`), not with each mode's own constraints in turn: the
  installed OpenROAD stopped in its parasitics estimate with two modes defined. The ECO stage
  checks each mode's own constraints after its repair.
- An ECO round that changes cells routes over the whole top: run-20's first round took 1 h 41 min
  on 14 threads, its first try stopping in the router's third iteration with DRT-1231 and its
  retry with padding (commit f307639, the first build in which it ran) ending with no
  marker. Its new nets are timed without parasitics until the next round extracts them; in
  run-20 the estimate (+10.4 ps) and the next extraction (+7.7 ps) were close.
- The ECO's design rule repair times with wire load models (EST-0027), so the buffers that it
  adds stand at the driver; since commit 81ea94d the ECO sizes drivers and buffers slice pins
  first, and in run-20's first round nothing was left for the design rule repair.
- The flow's own repair at the top's global route is skipped (`flow/thaw_lin/route.mk`);
  `flow/route/thaw_lin_repair.tcl` repairs once there instead. The top's global route keeps
  more of M6 (10% in place of 25%) to end without overflow, and its detailed route stops after
  34 iterations.
- Two slice mutants survive, gates stuck open on registers that are always reloaded before
  use, and three at the top that no port can observe (runs/trial_netlist.rst, and the bench's
  comments).
- The top's feed points come from an assumed bump array of 40 um per rail, not from a chip
  bump map. Sign-off takes each SRAM at the 5.52 mW of its Liberty view, above the 3 mW per
  SRAM at which the specification states the drop.
- The deck runs on 194 of the die's 966 windows a draw. Three draws on run-20's GDS covered
  324 of the 966 grid cells, with no judged marker (runs/closure.rst, The deck on three
  draws); the other windows were not run.
- Capture skew takes clock leaves that also carry a dummy load of the tree builder since commit
  5f45e7b. A diagnostic session on run-15's routed database left the window's
  `clkbuf_1_0__f_u_window/hi_clk` unreported, although run-15's own first round padded it;
  why the two differ is not explained.
- The slice's Liberty view gives clock tree paths of 171.3 and 212.6 ps at SS, under the routed
  slice's own latencies (188 to 252 ps), and an `out_valid` arc of about 340 ps against the
  slice's own 395 ps (run-6's views), so the top's sign-off on the view and the flat run can
  differ on paths at the slice pins; in run-20 both gave +7.7 ps of setup.
- With the west block's region, the register tree's west tap comes out of the clock tree step
  before the top registers' mean (run-20: 25 leaves 40 to 54 ps early at SS), and only the
  ECO's clock trim brings it in; the tree's own balance does not count the region's registers.
- Run-20's `make signoff` ended in `SIGNOFF FAIL` at the top on two items that are not figures
  of the design: a pending row for setup from run-17 that nothing failed under any more (it
  had been removed in b1d084e while the sign-off ran on d008bab's list), and `record`
  against run-15's recorded figures. Both are answered in the repository (see Status), but
  no `make signoff` from an empty build folder has yet ended in `SIGNOFF PASS` at both
  levels. The slice's build repeats byte for byte (run-16, and run-21 against run-20); the
  top has been built to global route twice at the same inputs with the same figures (run-19,
  run-20), not compared byte for byte, and routed once.
- Release 1.0 was cut from run-20's build by separate sign-off runs (`--record`, then
  `--release`), not by one clean `make signoff`; its hand-off views were made by `make views`
  in run-20's build folder at d008bab, whose views target did not yet run the read-back.
