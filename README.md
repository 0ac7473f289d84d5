# Thaw-LIN

Thaw-LIN is the calibration back end of a 16 GS/s split-ADC converter, in ASAP7 at 1.0 GHz. Two
16-way time-interleaved half-converters deliver 32 codes of 12 bits per cycle. Each code is
corrected through a per-level inverse table, the two halves of a channel are averaged into a
14-bit output sample, and their difference drives a blind LMS loop that adapts both halves'
tables. The block is one hardened slice, `lin_slice`, placed eight times under the top
`thaw_lin`, which holds capture, output alignment, the adaptation sequencer, 16 convergence
monitors and an asynchronous register port.

![lin_slice after routing (run-25): eight SRAMs in four columns, table below accumulator](runs/images/lin_slice_run25.png)

## Status

Sign-off is the machine's `signoff` command (`signoff run signoff/NAME.toml`); only its
`SIGNOFF PASS` counts as signed off.

- **Both levels are signed off at this RTL** (run-25's slice, run-27's top). This RTL widens
  the slope accumulator and table to Q7 and couples the slope step to the offset step, so that
  no accumulator wraps (design review C6), and leaves a third of the slice's M6 tracks to the
  top. `lin_slice`: run-25 (`make signoff` from an empty build folder at 926cc8c) built the
  slice; `signoff run signoff/lin_slice.toml --record` on that build ended in `SIGNOFF PASS`
  (27 checks: setup +18.9 ps, hold +7.9 ps, 53.6 mW, IR drop 0.64%, die 8,671.0 um2, M6 600
  of 1,772 tracks free), and run-27's make signed it off again (`SIGNOFF PASS`, 28 checks,
  `record` 16 of 16). `thaw_lin`: run-27 (`make signoff` at 51cd2f2 in run-25's build folder,
  from the top's floorplan, in two calls) routed the top with 0 markers; its sign-off in the
  make failed `record` alone (2,562 excepted endpoints against run-22's recorded 2,578, a
  count that the record must match), every own check passed, and `signoff run
  signoff/thaw_lin.toml --record` on the same build ended in `SIGNOFF PASS` (28 checks; setup
  +16.8 ps at SS, hold +9.6 ps at FF).
- **Release 1.2** (doc/release.rst) is run-27's layout, with the `--release` runs of both
  levels. Release 1.1 was run-22's layout, at the RTL before this change, whose slope
  accumulator wraps in design review C6's case and whose slice left 31.5% of its M6 tracks to
  the top.
- Run-27's layout is not one `make signoff` from an empty build folder: run-25 built both
  levels from an empty folder and failed the top's detailed placement; run-26 and run-27 took
  the same folder up from the top's floorplan after the channel and west block fixes, reusing
  the slice's stages, whose inputs did not change.
- `signoff/pending` is empty at both levels.

The top's sign-off figures rest on the slice's Liberty view, and every figure that involves the
SRAMs rests on their typical-only view, so both are estimates; the flat run times both levels
from their own parasitics. The RTL is frozen at commit e983dac (doc/plan.rst, RTL freeze); an
RTL change since then has a reason from a report, a review finding or a failing test
(doc/design_review.rst, items C2 to C6). runs/closure.rst tells each run's figures, causes and
fixes, and runs/README.rst holds one row a run.

## Targets and results

The slice's figures are run-25's sign-off, the same routed slice that run-27's make signed off
again; the top's and the flat run's are run-27's (commit 51cd2f2's stage inputs). Earlier
runs' figures are in runs/README.rst. A figure in bold misses its target. Figures from the
top's sign-off rest on the slice's Liberty view, and figures that involve the SRAMs on their
typical-only view: both are estimates, marked so; the flat run times both levels from their
own parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16.0 | run-27, sign-off (bench `workload`) |
| Latency, pins to pins | at most 13 cycles | 11 | run-27, sign-off (bench `workload`) |
| Setup at SS, 1.0 GHz, slice | met after routing | +18.9 ps | run-25, sign-off |
| Hold at FF, slice | met | +7.9 ps | run-25, sign-off |
| Slice clock skew and insertion | 50 ps, 300 ps | port skew 17.3 ps, mean arrival 215.0 ps at the slice's port registers (run-25, sign-off); 31.8 ps and 226.9 ps inside one slice at SS in run-27's flat run | run-25, sign-off; run-27, `flat-timing` |
| Slice outline | at most 8,800 um2 | 8,671.0 um2 (76.464 x 113.4 um) | run-25, sign-off |
| Slice starting utilisation | 52% | 51.8% (synthesised cells and SRAMs over the core; 57.4% routed, for information) | `check-floorplan` in CI; run-25, `check-layout-slice` |
| Slice static IR drop | 1% | 0.64% (53.6 mW, 44.2 mW of it in the SRAMs at their Liberty figure) | run-25, sign-off |
| Slice DRC, LVS | clean | clean (0 router markers, 0 judged deck markers) | run-25, sign-off |
| Slice SLVT share, hold buffer area | at most 25%, under 10% | 16.5%, 7.54% | run-25, `check-layout-slice` |
| M6 tracks free over the slice | one third | 33.9% (600 of 1,772) | run-25, `check-layout-slice` |
| Top setup at SS after routing | met | +16.8 ps (into column 6's CONVERGED flag; estimate: slice Liberty view); +628.4 ps in `shift` | run-27, sign-off |
| Top hold at FF and SS, both modes | met | +9.6 ps at FF, +29.5 ps at SS | run-27, sign-off |
| Flat setup at SS, flat hold at FF and SS | met | setup +16.8 ps (`func`), +628.4 ps (`shift`); hold +1.2 ps at FF, +17.4 ps at SS in both modes (estimate: SRAMs at their typical view) | run-27, `flat-timing` |
| Flat clock insertion and skew | 600 ps, 100 ps | 533.7 ps, 83.7 ps at SS; 349.5 ps, 75.6 ps at FF (runs/flat_clock_run27_SS.txt) | run-27, `flat-timing` |
| Top port skew, clock slew | 50 ps, 60 ps | 40.5 ps at SS; 38.3 ps at TT | run-27, sign-off |
| Top slew and capacitance | Liberty limits | met in every mode and corner (worst slew 319 ps against 320 ps at `place7845/A` at SS; 93.5 ps against 100 ps at `u_slice_3/coef_level[0]` at TT) | run-27, sign-off |
| Top outline | at most 100,000 um2 | 93,720.8 um2 (680.616 x 137.7 um) | run-27, sign-off |
| Top static IR drop | 2% | 1.27% (VSS), 1.23% (VDD) (estimate: SRAMs at their Liberty view's figure) | run-27, sign-off |
| Top power | | 443 mW at TT on the workload (estimate: each slice at the 53.61 mW of its own sign-off) | run-27, sign-off |
| Top DRC, LVS | clean | 0 router markers, 0 judged deck markers (194 of 966 windows); LVS clean | run-27, sign-off |
| Top SLVT share, hold buffer area | at most 25%, under 10% | 17.4%, 4.18% | run-27, `check-layout-top` |
| Scan shift, slice and top | every chain | PASS (4 x 579; 5,390 x 3, 5,389 and 87) | run-27, `scan-shift-*` |
| Bench coverage and mutants | 90% lines and branches, mutants | slice 100%, 100%, 93.3%; top 99.5%, 98.7%, 90.0% | run-27, sign-off |

![thaw_lin after routing (run-27): eight slices in a row, the monitors in the north strip, the west block, and capture and output in the south strip](runs/images/thaw_lin_run27.png)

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

`signoff/pending` is empty: no check of either level is known to fail. What is open or
weak beside it, each with its run (runs/closure.rst tells the causes):

- The margins are thin (run-27): the top's setup is +16.8 ps at SS, into column 6's CONVERGED
  flag (design review C5), met by the ECO's clock padding and repair; flat hold at FF is
  +1.2 ps, from slice 0's `out_sample[11]` into `g_column[0].u_align`, 8.4 ps under the top's
  sign-off on the slice's view (+9.6 ps, on another path); the worst slew at
  SS is 319 ps against the 320 ps limit at `place7845/A`. An RTL fix, which takes the flags
  through the monitor read stage, was made (5e8b1e7), placed at +134.4 ps (run-21), and
  reverted, so that the RTL is that of the signed-off layout; it has not been routed.
- Run-27's layout is not one `make signoff` from an empty build folder. Run-25 built both
  levels from an empty folder and failed the top's detailed placement; run-26 and run-27 took
  the same folder up from the top's floorplan after the channel and west block fixes, reusing
  the slice's stages, whose inputs did not change. Run-27 itself was two calls of the same
  command in one checkout and build folder: the first was ended by the session's stop in the
  ECO's first round, and the second took it up from that stage.
- The Slope range bound (doc/plan.rst) is derived with both halves at the same residual, for
  starts with the halves' offsets within 2,048 output LSBs and their slopes within 16 of each
  other; it is not derived for other starts. The bench checks it on the one case of design
  review C6 and the model at two widths.
- The SRAM grid's 0.27 um halo keeps the core's M5 pair beside every pin edge in this slice's
  geometry; a core of another width can still put a pair within 0.27 um of a pin edge, where
  it would be cut, as the 0.54 um halo cut one in run-24.
- The ECO's result depends on leaves near its 40 ps threshold: run-27's first round padded 47
  early leaves and added 383 cells (708 nets routed again), and its second round found 4 more
  leaves 41 to 44 ps early and padded them (runs/closure.rst, run-27). In run-22 a leaf at
  40.2 to 40.5 ps decided whether a second route was run.
- The plan's split of the clock limits (the specification's Clocking section) is exceeded in
  three shares while both limits hold (run-27's flat clock report): the skew between the
  slices' means is 23.4 ps at SS against 20 ps planned, the top groups lie 48.5 ps (SS) and
  42.0 ps (FF) from the slices' mean against 30 ps planned, and the insertion to the slice
  clock pins is 289.3 ps against 250 ps planned at SS.
- Two of the slice's output budget groups (`aligned` by 91.7 ps, `returned` by 107.2 ps), the
  sequencer's input group (by 29.3 ps) and the scan enable (by 157.1 ps) take more than their
  budgets on run-27's routed top, inside paths that meet setup (doc/plan.rst, Slice budgets;
  runs/slice_budgets_run27.txt). On run-22's top the same groups were over by 28.5, 96.8, 0.3
  and 132.6 ps.
- The flow repairs with one set of constraints that holds the hold checks of both modes
  (`constraints/thaw_lin.flow.sdc`), not with each mode's own constraints in turn: the
  installed OpenROAD stopped in its parasitics estimate with two modes defined. The ECO stage
  checks each mode's own constraints after its repair.
- An ECO round that changes cells routes over the whole top: run-27's first round took 82 min
  on 14 threads (10:17 to 11:39, extraction included); its second round's first route stopped
  with DRT-1231 after 40 min and its retry with padding ended with no marker (11:40 to 13:14).
  New nets are timed without parasitics until the next extraction: in run-27 the estimate
  after round 2 (+17.6 ps) and sign-off (+16.8 ps) differ by 0.8 ps.
- The ECO's design rule repair times with wire load models (EST-0027), so the buffers that it
  adds stand at the driver; since commit 81ea94d the ECO sizes drivers and buffers slice pins
  first; in run-27's second round one driver stayed short of its slew target and the design
  rule repair took the pins that were left.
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
- The deck runs on 194 of the die's 966 windows a draw. On run-27's GDS only sign-off's own
  draw has run (0 judged markers); three draws on run-22's GDS covered 325 of the 966 grid
  cells (runs/closure.rst, The deck on three draws). The other windows were not run.
- Capture skew takes clock leaves that also carry a dummy load of the tree builder since commit
  5f45e7b. A diagnostic session on run-15's routed database left the window's
  `clkbuf_1_0__f_u_window/hi_clk` unreported, although run-15's own first round padded it;
  why the two differ is not explained.
- The slice's Liberty view gives clock tree paths of 171.3 and 212.6 ps at SS, under the routed
  slice's own latencies (188 to 252 ps), and an `out_valid` arc of about 340 ps against the
  slice's own 395 ps (run-6's views), so the top's sign-off on the view and the flat run can
  differ on paths at the slice pins; in run-27 both gave +16.8 ps of setup, and hold at FF
  +9.6 ps on the view against +1.2 ps flat.
- With the west block's region, the register tree's west tap comes out of the clock tree step
  before the top registers' mean (run-22: 24 leaves 45 to 54 ps early at SS, and one more
  at 40.5 ps after the first round), and only the ECO's clock trim brings it in; the tree's
  own balance does not count the region's registers.
