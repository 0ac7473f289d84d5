# Thaw-LIN

Thaw-LIN is the calibration back end of a 16 GS/s split-ADC converter, in ASAP7 at 1.0 GHz. Two
16-way time-interleaved half-converters deliver 32 codes of 12 bits per cycle. Each code is
corrected through a per-level inverse table, the two halves of a channel are averaged into a
14-bit output sample, and their difference drives a blind LMS loop that adapts both halves'
tables. The block is one hardened slice, `lin_slice`, placed eight times under the top
`thaw_lin`, which holds capture, output alignment, the adaptation sequencer, 16 convergence
monitors and an asynchronous register port.

![lin_slice after detailed placement: eight SRAMs in four columns, table below accumulator](runs/images/lin_slice_placed.png)

The design is **not signed off**. Both levels have been taken through placement only. The clock
trees, routing, GDS and the full `signoff run` come next.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16.0 | bench `workload`, `signoff run --only bench` |
| Latency, pins to pins | at most 13 cycles | 11 | bench `workload` |
| Setup at SS, 1.0 GHz, slice | WNS >= 0 after routing | +229 ps at placement (ideal clocks) | trial-1 |
| Setup at SS, 1.0 GHz, top | WNS >= 0 after routing | +6.5 ps at placement (ideal clocks) | trial-1 |
| Hold at FF | met | not repaired yet | - |
| Slice cells | about 22,000 | 16,327 at synthesis, 18,263 placed with taps | trial-1 |
| Top cells | about 12,000 | 22,954 at synthesis (see below) | trial-1 |
| Slice shape and utilisation | 1.5:1 tall, 52% | 76.9 x 113.9 um, 54.4% after placement | trial-1 |
| Bench coverage and mutants | 90% lines and branches, 26/30 and 14/20 | pass | `signoff run --only bench,coverage,mutants` |
| Clock skew, insertion, IR drop, SLVT share, hold buffers, DRC, LVS | see the specification | not measured yet | - |

`ACC_WIDTH` is 32, the largest accepted value, because the slice is below its 22,000-cell
estimate at every accepted width (see doc/plan.rst, Sizes). Nothing was padded or cut.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the SRAM's simulation model in `rtl/macro/` |
| `tests/` | the top-level testbench, and in `tests/cases/` the vectors that the model writes |
| `model/` | the bit-exact model, its self-test, the vector generator and the studies |
| `constraints/` | SDC per level and mode (`func`, `shift`), and the flow's own SDC |
| `flow/` | ORFS configuration, synthesis, scan, floorplan, pin, macro and power-grid scripts |
| `scripts/` | own checks: floorplan and scan targets, CI placement checks, the CI runner |
| `signoff/` | the sign-off configuration of each level, with the specification's locked limits |
| `doc/` | the specification (`plan.rst`), the interface and the design review |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Python 3 with numpy, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Test command

```
make check
```

It runs the model's self-test, regenerates the vectors and compares them with the committed
ones, runs `signoff run signoff/thaw_lin.toml --only lock,design,bench,mutants`, takes
`lin_slice` through global placement with the CI placement checks and the floorplan check,
and runs `signoff run --early` on the placed slice and on the top's synthesised netlist. It
ends with a line `N passed, N failed`.

Other targets: `make lin_slice-place`, `make thaw_lin-place` (which builds the slice's abstract
first) and `make images`.

## Open items

- Clock trees, routing, antenna repair, fill, GDS and `signoff run` at both levels.
- Hold repair, including the SRAM input delay cells.
- Own scripts for flat timing, the clock report, the SLVT share, hold buffer area and the M6
  reservation in the slice abstract, the scan shift simulation and the four-state reset
  simulation.
- The top's own cell count is about twice its estimate, mainly the 16 monitors' squarers and
  accumulators (see doc/plan.rst, Sizes).
- Three mutant survivors that no port can observe are listed in runs/trial_netlist.rst.
