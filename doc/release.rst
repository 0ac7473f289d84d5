Thaw-LIN release 1.0
====================

Release 1.0 is run-20's layout of both levels: ``thaw_lin`` with eight copies of
``lin_slice``, built by ``make signoff`` from an empty build folder. This note says which
commit it is, what is signed off, what stays open, and how to build it again. Every figure
below names the run that made it; runs/closure.rst (run-20) and runs/README.rst hold the
details.

Commit
------

* Built at commit d008bab: ``make signoff`` from an empty build folder on 14 threads for the
  top and 8 for the slice (run-20, 09:27 to 14:37 on 2026-12-27).
* Released at commit 1e7a890. Its RTL, constraints, flow scripts and design configuration
  are the same as d008bab's (``git diff d008bab 1e7a890 -- rtl flow constraints designs`` is
  empty), so every stage of the build takes the same inputs by content; the commits between
  change records, documents, the Makefile's views targets and the views' checks,
  ``signoff/pending`` and ``runs/signoff.csv``.
  The release sign-off runs (below) were made from a checkout of 1e7a890 over run-20's build
  folder.

What is signed off
------------------

``signoff`` is the project's sign-off; only ``SIGNOFF PASS`` counts.

==========================================================  ================  ==============
Run                                                         ``lin_slice``     ``thaw_lin``
==========================================================  ================  ==============
Run-20's ``make signoff`` (d008bab)                         PASS, 28 checks   FAIL, 27 pass
``signoff run signoff/thaw_lin.toml --record -j 8``          (not run)         PASS, 28 checks
``signoff run signoff/NAME.toml --release`` (1e7a890)       PASS, 28 checks   PASS, 29 checks
==========================================================  ================  ==============

Both ``--release`` runs end in ``SIGNOFF PASS`` with the release bars: the slice's with 28
checks, the top's with 29, ``record`` among them (18 of 18 figures within 2% of run-20's
recorded ones), and nothing open in either pending list. The top's deck ran on the same 194
windows as in the make (0 judged markers).

The top's sign-off in run-20's make failed on two items that are not figures of the design:
``slack`` met every item but failed on run-17's pending row for setup, which nothing failed
under any more (removed in b1d084e while that sign-off ran), and ``record`` compared the run
with the recorded run-15. The record run on the same build, with the row removed, wrote
run-20's figures to ``runs/signoff.csv`` and passed every check. No single ``make signoff``
from an empty build folder has yet ended in ``SIGNOFF PASS`` at both levels.

Every own check passes on run-20 (``make own-checks`` in its ``make signoff``): layout figures
of both levels, the four-state reset simulation, the window proof, scan shift through every
chain of both levels, and the flat timing of both levels from sign-off's netlists and
parasitics, which meets every target of the specification at SS and FF in both modes.

=========================================  ================  ===============================
Figure (run-20)                            Specification     Measured
=========================================  ================  ===============================
Top setup at SS, ``func`` (sign-off)       met               +7.7 ps
Top hold at FF, both modes (sign-off)      met               +8.7 ps
Flat setup at SS / hold at FF and SS       met               +7.7 ps / +3.2 ps, +10.4 ps
Flat clock insertion, skew at SS           600 ps, 100 ps    485.7 ps, 63.1 ps
Flat clock insertion, skew at FF           600 ps, 100 ps    314.8 ps, 53.4 ps
Top port skew of ``clk`` at SS             50 ps             30.4 ps
Top static IR drop, worse rail             2%                1.26% (VSS)
Slice static IR drop                       1%                0.63%
Top power at TT on the workload                              446.0 mW
Outline, top and slice                     100,000, 8,800    94,148 um2, 8,761.5 um2
Throughput, latency                        16, at most 13    16 samples a cycle, 11 cycles
DRC, LVS                                   clean             clean at both levels
=========================================  ================  ===============================

The top's sign-off figures rest on the slice's Liberty view, and every figure that involves
the SRAMs on their typical-only view: both are estimates.

Hand-off views
--------------

``make views`` in run-20's build folder wrote the GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC per mode of both levels (20 files, listed with their sizes in the
integration notes, section Hand-off views). The pin check of the views passes at both levels.
The read-back (``scripts/readback_views.py``) passes for every file but one: **the top's GDS has
no VDD or VSS label**, since the top's floorplan makes no supply pins. The views are not
committed; they are rebuilt as below.

Open items
----------

* The top's GDS has no supply labels (above). Fix: supply pins on the top's M9 mesh in its
  power grid; it needs the top built again.
* The top's setup margin is +7.7 ps at SS on the register port's read-back of the CONVERGED
  flags from column 7 (design review C5), met by the ECO. An RTL fix was placed at
  +134.4 ps (run-21) and reverted, so that the released RTL is that of the layout. Flat hold
  at FF is +3.2 ps.
* Two shares of the plan's clock split are exceeded while both limits hold: the skew between
  the slices' means (25.4 ps against 20 ps) and the insertion to the slice clock pins
  (267.4 ps against 250 ps), at SS.
* Two of the slice's output budget groups (``aligned`` -28.1 ps, ``returned`` -96.6 ps) and its
  scan enable (-132.7 ps inside its ten cycles) take more than their budgets on the routed top,
  inside paths that meet setup.
* The feed points come from an assumed bump array of 40 um per rail; each SRAM is judged at its
  Liberty figure of 5.52 mW, above the specification's 3 mW.
* The deck runs on 194 of the top's 966 windows a draw; three draws on run-20's GDS covered
  324 of the 966 grid cells, with no judged marker, and the rest were not run.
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
router repeats a result only at the same count. The top's sign-off compares its figures with
``runs/signoff.csv``, which holds run-20's. A full build took 5 h 10 min on 15 cores in run-20.
