Thaw-LIN release 1.1
====================

Release 1.1 is run-22's layout of both levels: ``thaw_lin`` with eight copies of
``lin_slice``, built by ``make signoff`` from an empty build folder, with the top's VDD and VSS
pins on its M9 straps. This note says which commit it is, what is signed off, what stays
open, and how to build it again. Every figure below names the run that made it;
runs/closure.rst (run-22) and runs/README.rst hold the details. Release 1.0 is summarised at
the end.

Commit
------

* Built at commit 4d1d4db: ``make signoff`` on 14 threads for the top and 8 for the slice
  (run-22, 2026-12-27), started at 15:31 with the build folder empty. The session's stop
  ended that call in the top's detailed route; at 16:51 the same command in the same
  checkout and build folder took the build up again from that stage (every stage reruns only
  when its inputs' content changes), and it ended at 20:22 with status 0.
* Released at commit d8d6e3c, the first that carries this note. Its RTL, constraints, design configuration
  and sign-off configuration are 4d1d4db's, and so are the flow's stage inputs; the commits
  between change records, documents, and ``flow/top_views.tcl``, which writes the top's
  hand-off Liberty views and is no stage input (``make views`` only).

What is signed off
------------------

``signoff`` is the project's sign-off; only ``SIGNOFF PASS`` counts.

==========================================================  ================  ==============
Run                                                         ``lin_slice``     ``thaw_lin``
==========================================================  ================  ==============
Run-22's ``make signoff`` (4d1d4db)                         PASS, 28 checks   PASS, 29 checks
``signoff run signoff/NAME.toml --release`` (8d5917e)       PASS, 28 checks   PASS, 29 checks
``signoff run signoff/NAME.toml --release`` (d8d6e3c)       PASS, 28 checks   PASS, 29 checks
==========================================================  ================  ==============

The top's sign-off in the make includes ``record``: 18 of 18 figures within 2% of run-20's,
which ``runs/signoff.csv`` holds. The ``--release`` runs (20:23 to 20:46, ``-j 4`` for the
slice and ``-j 6`` for the top, each with its own ``--out``) were made in run-22's checkout,
moved on to commit 8d5917e, whose stage inputs and sign-off configuration are 4d1d4db's, over
run-22's build folder: the slice's with 28 checks (``record`` 16 of 16), the top's with 29
(``record`` 18 of 18). The same two runs from the release commit d8d6e3c over the same build
folder (20:49 to 21:13, ``--out build/signoff/NAME_release2``) ended the same. Both pending
lists are empty. The top's deck ran on 194 of
the die's 966 windows (0 judged markers).

Every own check passes in run-22's make (``make own-checks``): layout figures of both levels,
the four-state reset simulation, the window proof, scan shift through every chain of both
levels, and the flat timing of both levels from sign-off's netlists and parasitics, which
meets every target of the specification at SS and FF in both modes.

=========================================  ================  ===============================
Figure (run-22)                            Specification     Measured
=========================================  ================  ===============================
Top setup at SS, ``func`` (sign-off)       met               +13.1 ps
Top hold at FF, both modes (sign-off)      met               +8.7 ps
Flat setup at SS / hold at FF and SS       met               +13.1 ps / +2.9 ps, +10.7 ps
Flat clock insertion, skew at SS           600 ps, 100 ps    485.8 ps, 63.3 ps
Flat clock insertion, skew at FF           600 ps, 100 ps    314.6 ps, 53.3 ps
Top port skew of ``clk`` at SS             50 ps             30.2 ps
Top static IR drop, worse rail             2%                1.31% (VSS)
Slice static IR drop                       1%                0.63%
Top power at TT on the workload                              446 mW
Outline, top and slice                     100,000, 8,800    94,148 um2, 8,761.5 um2
Throughput, latency                        16, at most 13    16 samples a cycle, 11 cycles
DRC, LVS                                   clean             clean at both levels
=========================================  ================  ===============================

The top's sign-off figures rest on the slice's Liberty view, and every figure that involves
the SRAMs on their typical-only view: both are estimates.

Hand-off views
--------------

``make views`` in run-22's build folder, at commit be4be91, wrote the GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and SDC per mode of both levels (20 files, listed with their sizes in
the integration notes, section Hand-off views). The pin check and the read-back
(``scripts/readback_views.py``) pass on every file, and the top's GDS now carries VDD and VSS
labels on its M9 supply pins. The first ``make views`` on run-22's layout failed the read-back
on the top's three Liberty views, which declared VDD and VSS as signal pins; be4be91 writes
them as supply pins, as the slice's views are written, and the second run passed. The views
are not committed; they are rebuilt as below.

Open items
----------

* The margins are thin: top setup +13.1 ps at SS on the register port's read-back of the
  CONVERGED flags (design review C5), met by the ECO; flat hold at FF +2.9 ps. An RTL fix was
  placed at +134.4 ps (run-21) and reverted, so that the released RTL is that of the layout.
* Run-22's make was two calls of the same command, the second taking the first's build up
  after the session's stop; no call has run from an empty folder to the end without a stop.
* Two shares of the plan's clock split are exceeded while both limits hold: the skew between
  the slices' means (25.4 ps at SS, 20.8 ps at FF, against 20 ps) and the insertion to the
  slice clock pins (267.5 ps against 250 ps, at SS).
* Two of the slice's output budget groups (``aligned`` -28.5 ps, ``returned`` -96.8 ps), its
  ``sequencer`` input group (-0.3 ps) and its scan enable (-132.6 ps inside its ten cycles)
  take more than their budgets on run-22's routed top, inside paths that meet setup.
* The feed points come from an assumed bump array of 40 um per rail; each SRAM is judged at its
  Liberty figure of 5.52 mW, above the specification's 3 mW.
* The deck runs on 194 of the top's 966 windows a draw; three draws on run-22's GDS (sign-off's
  own, ``--seed 2`` and ``--seed 3``) covered 325 of the 966 grid cells with no judged marker;
  the rest were not run.
* Two slice mutants and three top mutants survive (runs/trial_netlist.rst).
* The README's Open items list the flow's own limits (one set of constraints for the repairs,
  the ECO's route over the whole top, the skipped repair at global route).

How to rebuild
--------------

From a clean checkout of the release commit, with ``build`` empty or a link to an empty
folder, on a machine with the tools that the README names::

    make signoff        # both levels to GDS, sign-off of each, then the own checks
    make views          # the hand-off views in build/views, then make views-check
    signoff run signoff/lin_slice.toml --release --out build/signoff/lin_slice_release
    signoff run signoff/thaw_lin.toml --release --out build/signoff/thaw_lin_release

Run ``make signoff`` without ``-j``. Its thread counts are fixed in the Makefile, since the
router repeats a result only at the same count. If it stops, the same command in the same
build folder takes it up at the first stage whose outputs are missing or whose inputs
changed. The top's sign-off compares its figures with ``runs/signoff.csv``, which holds
run-20's. Run-22's stages took 4 h 45 min on 15 cores over its two calls.

Release 1.0
-----------

Release 1.0 was run-20's layout (built at d008bab, released at 1e7a890): ``--release`` PASS at
both levels, after run-20's own make had ended in ``SIGNOFF FAIL`` on a stale pending row and
on ``record``. Its top GDS had no VDD or VSS label, which release 1.1 adds; its top setup was
+7.7 ps and flat hold at FF +3.2 ps. runs/closure.rst (run-20) holds its figures.
