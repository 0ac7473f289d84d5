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
  in every build from an empty build folder since: run-11, run-13, run-14, run-17, run-19 and
  run-20 (setup +23.1 ps, hold +7.9 ps, 54.0 mW since run-14).
- **`thaw_lin` is not signed off.** Its latest sign-off, run-17's, ends in `SIGNOFF FAIL`: 26
  checks pass, among them hold in every mode and corner, clocks, routing, LVS, IR drop and the
  deck; setup misses by 112.1 ps at SS on one monitor's squarer (design review C4), and the
  record check fails against the recorded run-15. The flat timing of both levels misses setup
  on the same paths. Since commit f622f14 the flow holds the edge columns' monitors over their
  slices, which met setup at global route (run-18, run-19); run-20, `make signoff` from an empty
  build folder with it, is the run that decides.

The top's sign-off figures rest on the slice's Liberty view, and every figure that involves the
SRAMs rests on their typical-only view, so both are estimates; the flat run times both levels
from their own parasitics. The RTL is frozen at commit e983dac (doc/plan.rst, RTL freeze); an
RTL change since then has a reason from a report, a review finding or a failing test
(doc/design_review.rst, items C2 to C5). runs/closure.rst tells each run's figures, causes and
fixes, and runs/README.rst holds one row a run.

## Targets and results

The slice's figures are from run-14 (`make signoff` from an empty build folder at commit
26c4dc8; run-17 gave the same), the top's from run-17 (an empty build folder; the top's stages
to its route at commit 939f2f3 and from its ECO at 81ea94d, with round 1's database taken as
the ECO's output by hand after round 2 stopped; runs/closure.rst). Earlier runs' figures are
in runs/README.rst. A figure in bold misses its target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16.0 | bench `workload` (sign-off, run-14 and run-17) |
| Latency, pins to pins | at most 13 cycles | 11 | bench `workload` (sign-off, run-14 and run-17) |
| Setup at SS, 1.0 GHz, slice | met after routing | +23.1 ps | run-14, sign-off |
| Hold at FF, slice | met | +7.9 ps | run-14, sign-off |
| Slice clock skew and insertion | 50 ps, 300 ps | 30.5 ps, 216.5 ps (mean at SS) | run-14, sign-off |
| Slice outline | at most 8,800 um2 | 8,761.5 um2 | run-14, sign-off |
| Slice static IR drop | 1% | 0.63% (54.0 mW, 44.2 mW of it in the SRAMs at their Liberty figure) | run-14, sign-off |
| Slice DRC, LVS | clean | clean (0 router markers, 0 judged deck markers) | run-14, sign-off |
| Slice SLVT share, hold buffer area | at most 25%, under 10% | 15.7%, 7.21% | run-14, `check-layout-slice` (run in run-15) |
| Slice utilisation | 52% | 57.4% (cells and SRAMs over the core) | run-14, `check-layout-slice` |
| M6 tracks free over the slice | one third | 31.5% (560 of 1,780) | run-14, `check-layout-slice` |
| Top setup at SS after routing | met | **-112.1 ps** on 22 endpoints (column 0's squarer, from `u_slice_0/out_error`; estimate: slice Liberty view). Run-15: -118.5 ps on 3 | run-17, sign-off |
| Top hold at FF (func), and in shift | met | +9.3 ps in both | run-17, sign-off |
| Flat clock insertion and skew at SS | 600 ps, 100 ps | 523.4 ps, 85.6 ps (339.2 ps, 68.8 ps at FF) | run-17, `flat-timing` |
| Flat setup at SS, flat hold at FF and SS | met | **-115.3 ps** on 22 endpoints, hold +2.9 ps at FF and +24.5 ps at SS (estimate: SRAMs at their typical view) | run-17, `flat-timing` |
| Top port skew, clock slew | 50 ps, 60 ps | 35.5 ps at SS; clock slew met (31.3 ps at TT) | run-17, sign-off |
| Top slew and capacitance | Liberty limits | met in every mode and corner (worst slew 97.7 ps against 100 ps at a slice pin) | run-17, sign-off |
| Top outline | at most 100,000 um2 | 94,148 um2 | run-17, sign-off |
| Top static IR drop | 2% | 1.63% (VSS), 1.06% (VDD) (estimate: SRAMs at their typical view's figure) | run-17, sign-off |
| Top power | | 446.7 mW at TT on the workload (estimate: slice at its own run's 54.01 mW) | run-17, sign-off |
| Top DRC, LVS | clean | 0 router markers, 0 judged deck markers (194 of 966 windows); LVS clean | run-17, sign-off |
| Top SLVT share, hold buffer area | at most 25%, under 10% | 17.6%, 3.91% | run-17, `check-layout-top` |
| Scan shift, slice and top | every chain | PASS (4 x 598; 5,542 x 4 and 87) | run-17, `scan-shift-*` |
| Bench coverage and mutants | 90% lines and branches, mutants | 100%, 100%, 93.3% | run-14, sign-off |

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
| `doc/` | the specification (`plan.rst`), the interface and the design review |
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

The top's checks that fail are listed in `signoff/pending`, each with its figure, and in
runs/closure.rst with their causes. Beside them:

- The flow repairs with one set of constraints that holds the hold checks of both modes
  (`constraints/thaw_lin.flow.sdc`), not with each mode's own constraints in turn: the
  installed OpenROAD stopped in its parasitics estimate with two modes defined. The ECO stage
  checks each mode's own constraints after its repair.
- The ECO stage keeps the wires of the nets that it does not change, but the router still
  passes over the whole top in each iteration: a round takes about as long as a route of every
  net (1 h 18 min on 7 threads in run-7's first round, 1 h 3 min on 14 threads in run-9's).
  Each round's estimate of its new nets read 60 to 80 ps better than the next extraction in
  run-9.
- The ECO's design rule repair times with wire load models (EST-0027), so the buffers that it
  adds stand at the driver, not along the wire, and the wire's far end then sees a slow edge:
  run-7's second round took setup from -35.1 to -103.7 ps that way, run-13's first round the
  window's command from meeting setup to -69.8 ps (four BUFx2), and run-15's first round the
  register port's read data from -60.0 to -144.8 ps (two BUFx4f side by side; commit 198850c
  had barred BUFx2 and BUFx3 from the repair). Since commit 81ea94d the ECO first sizes the
  drivers of the nets over their slew limits (the extracted parasitics stay valid) and gives
  each slice input pin still over its 100 ps limit a buffer beside it, and the design rule
  repair then works to the limits, without margin, on what is left: on run-15's first-round
  data 25 slew pins fell to 4 and the repair added 7 buffers in 4 nets (99 in 52 before), and
  in run-17's first round 19 pins fell to 3 and it added 4 buffers in 3 nets. Nets whose slew
  comes from the wire itself stay over: a wire across the slice row has no row for a
  repeater (run-15's `place7350/A`: 447.9 ps, 361.1 ps behind a BUFx24). The flow's estimate of
  long wires before routing is not changed.
- The ECO's repair times the nets that it adds without parasitics (EST-0027) until the next
  round extracts them. Estimating those nets from placement beside the extracted ones was
  tried and stopped in the installed OpenROAD (EST-0104, then GRT-0703 in its incremental
  global route).
- The flow's own repair at the top's global route is skipped (`flow/thaw_lin/route.mk`);
  `flow/route/thaw_lin_repair.tcl` repairs once there instead.
- The top's global route keeps more of M6 (10% in place of 25%) to end without overflow, and
  its detailed route stops after 34 iterations.
- `make flat-timing` times hold at SS as well as at FF since run-15 (run-15 by hand: +11.1 ps at
  SS). `make flat-selftest` runs its hold verdict on a bad input: run-15's top with every hold
  delay cell swapped for a BUFx2 fails hold at FF (-6.4 ps) but still meets it at SS (+9.2 ps),
  so the SS hold verdict is seen to fail only against a target that it misses. No bad input has
  been run against the setup verdict, which has failed on real data (run-15).
- The slice's utilisation is 57.4%, 5.4 points over the plan's 52%, inside its outline.
- Two slice mutants survive, gates stuck open on registers that are always reloaded before
  use, and three at the top that no port can observe (runs/trial_netlist.rst, and the bench's
  comments).
- The top's feed points come from an assumed bump array of 40 um per rail, not from a chip
  bump map.
- Sign-off takes each SRAM at the 5.52 mW of its Liberty view, above the 3 mW per SRAM at which
  the specification states the drop, so both grids are judged at the higher load.
- A repair session of the ECO that stops is taken once more with a site of padding around the
  round's new cells, and with the wires of the nets on the pins that the stopped route named in
  DRT-1231 removed (run-10's second round stopped so; commit f307639). The retry has not yet
  run in any build; the lookup of the named pins was tried on run-10's log and run-9's
  database only.
- Capture skew takes clock leaves that also carry a dummy load of the tree builder since commit
  5f45e7b; run-17's first round ran with it (3 pads). A diagnostic session on run-15's routed
  database left the window's `clkbuf_1_0__f_u_window/hi_clk` unreported (12 flops, no dummy
  load), although run-15's own first round reported and padded it; why the two differ is not
  explained.
- Column 0's monitors stand east of slice 0 (design review C4). Since the commit after
  8b92b7c an inclusive region holds each edge column's monitors (columns 0 and 7) over their
  slice through global placement; run-18, a scratch placement from run-17's synthesis and
  floorplan on 4 threads, placed the top at -31.8 ps with no monitor path among the misses
  (run-17: -108.0 ps), and met setup after the clock tree (+0.9 ps) and at global route (0 ps,
  estimated, no overflow). No detailed route has been run with it. A register stage at each
  monitor's input (commit f6cbe4f, reverted) left the squarer itself spread along the strip:
  -167.6 ps at placement against -108.0 ps without it, in the same scratch build. A north
  strip of 14 um in place of 12 um placed at -464.2 ps with that stage. An inclusive region for each
  column's monitors made global placement diverge (GPL-0307), and moving the monitor cells
  that lay in the north strip onto their column after global placement made the squarer worse
  (-216.2 ps at placement); both were scratch placements on run-17's floorplan and are not in
  the flow.
- No `make signoff` from an empty build folder has ended yet. One started at commit 1e8c2b3
  rebuilt the slice and signed it off again (`SIGNOFF PASS`, 28 checks, figures within 2% of
  run-2's: setup +22.4 ps, hold +8.1 ps, 54.0 mW), and its top was stopped (run-8). Run-9 ran
  `make signoff` at commit 740284a in a build folder that held that build's slice stages,
  whose inputs are the same by content, so only the top was built; its ECO stage stopped on a
  fault of the stage (fixed in e11a079), and the ECO stage, the top's sign-off and the own
  checks were then run again from the routed database. Run-11 (at ac2ea9e) signed the slice
  off again from an empty build folder (`SIGNOFF PASS`, 28 checks: setup +21.7 ps, hold
  +7.6 ps, 54.01 mW) and was stopped in the top's detailed route when its RTL was replaced;
  run-13 (at 7097879) and run-14 (at 26c4dc8) signed the slice off again and were stopped at
  the top, run-13 in its ECO stage and run-14 in its detailed route, each when the RTL or
  the flow changed. Run-15 then built only the top, in run-14's build folder at 198850c, and
  its make was stopped and taken up again by hand after the top's detailed route
  (runs/closure.rst, run-15): its sign-off is `SIGNOFF OPEN`, and it is not the clean run that
  closure asks for. Run-17 started from an empty build folder, but its make was stopped after
  the top's detailed route and started again at a later commit, whose only changed stage input
  was the ECO script, so it is not one `make signoff` at one commit either. Run `make signoff` without `-j`: a
  `-j` handed down would reach the flow's own make (a first try stopped in the slice's I/O
  placement).
- Two builds of the same slice inputs on the same 8 threads (run-11 and run-13) did not repeat
  exactly (setup +21.7 and +21.0 ps). The clock balance walked its nets in the order of
  `array names` over net handles, whose text holds the objects' addresses; commit 26c4dc8
  sorts them by name, and a second build of the slice at the same inputs (run-16) then
  equalled run-14's byte for byte in every database from placement on (runs/closure.rst,
  run-14). The top has not yet been built twice at one commit.
- With the west block's region, the register tree's west tap came out of the clock tree step
  54 to 70 ps before the top registers' mean (run-9), and only the ECO's clock trim brought it
  in; the tree's own balance does not yet count the region's registers.
- The slice's Liberty view gives clock tree paths of 171.3 and 212.6 ps at SS, under the routed
  slice's own latencies (188 to 252 ps), and an `out_valid` arc of about 340 ps against the
  slice's own 395 ps (read in run-6's views with `make slice-budgets-routed`), so the top's
  sign-off on the view and the flat run can differ on paths at the slice pins.
- The slice's Liberty views of run-9 declared VDD and VSS as signal input pins, as
  `write_timing_model` writes them, and `make views-check` failed on them. The abstract stage
  turns them into supply pins since commit 3b0df9d, and `make views` on run-15's build passes
  at both levels (doc/integration.rst, Hand-off views). The hand-read checks of the views
  (LEF and Liberty in fresh sessions, GDS outline in KLayout) were made on run-9's views only.
- Sign-off's `record` compares a run's figures with runs/signoff.csv, which `signoff run
  --record` writes. Its top rows are run-15's (written by run-15's sign-off, which failed
  `slack` and `electrical`), its slice rows an earlier passing slice's. A top that closes will
  differ from them by more than 2% and must be recorded again.
