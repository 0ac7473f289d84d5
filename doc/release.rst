Thaw-LIN release 1.2
====================

Release 1.2 is run-27's layout of both levels: ``thaw_lin`` with eight copies of
``lin_slice``, at the RTL with the Q7 slope accumulator and table (design review C6) and with
a third of the slice's M6 tracks left to the top. This note says which commit it is, what is
signed off, what stays open, and how to build it again. Every figure below names the run that
made it; runs/closure.rst (run-25 to run-27) and runs/README.rst hold the details. Releases
1.1 and 1.0 are summarised at the end.

Commit
------

* The slice was built at commit 926cc8c: ``make signoff`` from an empty build folder on 8
  threads for the slice (run-25, 2026-12-28, 05:20 to 06:01). Its top failed detailed
  placement.
* The top was built over the same build folder by ``make signoff`` at commit 51cd2f2 on 14
  threads (run-27), from the top's floorplan, since the slice's stage inputs had not changed.
  It was two calls of the same command: the first (from 07:15) was ended by the session's
  stop in the ECO's first round; the second, at 10:17 in the same checkout and build folder
  moved on to 7e011db (records and documents only), took it up from the ECO stage and ended
  at 14:50 with status 2, the top's sign-off failing ``record`` alone.
* Commit 0d4063f records the top's figures (``runs/signoff.csv``) of run-27's build, written
  by ``signoff run signoff/thaw_lin.toml --record`` there.
* Released at the commit that first carries this note. Its RTL, constraints,
  design configuration and sign-off configuration are 51cd2f2's, and so are the flow's stage
  inputs; the commits between change records, documents, the Makefile's picture crops
  (``make images-reports``, no stage input) and ``runs/signoff.csv``.

What is signed off
------------------

``signoff`` is the project's sign-off; only ``SIGNOFF PASS`` counts.

==========================================================  ================  ==============
Run                                                         ``lin_slice``     ``thaw_lin``
==========================================================  ================  ==============
Run-25's ``signoff run ... --record`` (926cc8c)             PASS, 27 checks   -
Run-27's ``make signoff`` (51cd2f2's stage inputs)          PASS, 28 checks   FAIL on record
``signoff run signoff/thaw_lin.toml --record`` (7e011db)    -                 PASS, 28 checks
``signoff run signoff/NAME.toml --release`` (7e011db)       PASS, 29 checks   -
``signoff run signoff/NAME.toml --release`` (0d4063f)       PASS, 29 checks   PASS, 30 checks
==========================================================  ================  ==============

The top's sign-off in the make failed ``record`` alone: 2,562 excepted endpoints against the
2,578 recorded from run-22, a count that the record must match; the other 28 checks passed.
``--record`` on the same build wrote run-27's figures into ``runs/signoff.csv`` (commit
0d4063f). The ``--release`` runs at 0d4063f (15:25 to 16:05 on 2026-12-28, ``-j 4`` for the
slice and ``-j 8`` for the top, each with its own ``--out``) were made in a clean checkout
of that commit over run-27's build folder, and include ``lock`` (the locked limits compared)
and ``record`` (slice 16 of 16, top 18 of 18). The release commit differs from 0d4063f only
in this note and in the integration notes' Hand-off views section. Both pending lists are empty. The top's deck ran on 194 of the die's 966
windows (0 judged markers).

Every own check passes in run-27's make (``make own-checks``): layout figures of both levels,
the four-state reset simulation, the window proof, scan shift through every chain of both
levels, and the flat timing of both levels from sign-off's netlists and parasitics, which
meets every target of the specification at SS and FF in both modes.

=========================================  ================  ===============================
Figure                                     Specification     Measured
=========================================  ================  ===============================
Top setup at SS, ``func`` (sign-off)       met               +16.8 ps (run-27)
Top hold at FF, both modes (sign-off)      met               +9.6 ps (run-27)
Flat setup at SS / hold at FF and SS       met               +16.8 ps / +1.2 ps, +17.4 ps
Flat clock insertion, skew at SS           600 ps, 100 ps    533.7 ps, 83.7 ps (run-27)
Flat clock insertion, skew at FF           600 ps, 100 ps    349.5 ps, 75.6 ps (run-27)
Top port skew of ``clk`` at SS             50 ps             40.5 ps (run-27)
Top static IR drop, worse rail             2%                1.27% (VSS, run-27)
Slice static IR drop                       1%                0.64% (run-25)
Slice setup at SS / hold at FF             met               +18.9 ps / +7.9 ps (run-25)
Top power at TT on the workload                              443 mW (run-27)
Outline, top and slice                     100,000, 8,800    93,720.8, 8,671.0 um2
M6 tracks free over the slice              one third         600 of 1,772, 33.9% (run-25)
Throughput, latency                        16, at most 13    16 samples a cycle, 11 cycles
DRC, LVS                                   clean             clean at both levels
=========================================  ================  ===============================

The top's sign-off figures rest on the slice's Liberty view, and every figure that involves
the SRAMs on their typical-only view: both are estimates.

Hand-off views
--------------

``make views`` in run-27's checkout and build folder, at commit 7e011db, wrote the GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC per mode of both levels (20 files, listed with
their sizes in the integration notes, section Hand-off views), and its ``make views-check``
passed: the pin check (27 items) and the read-back (10 items) on every file. ``make
views-negative`` on the same views came out as expected in every case (11 of the pin check
and 5 of the read-back). The views are not committed; they are rebuilt as below.

Open items
----------

* The margins are thin: top setup +16.8 ps at SS into column 6's CONVERGED flag (design review
  C5), met by the ECO; flat hold at FF +1.2 ps; the worst slew at SS 319 ps against 320 ps.
* Run-27's layout is not one ``make signoff`` from an empty build folder: the top was taken up
  over run-25's build folder from its floorplan, and run-27 itself was two calls.
* Three shares of the plan's clock split are exceeded while both limits hold: the skew between
  the slices' means (23.4 ps at SS against 20 ps), the top groups against the slices' mean
  (48.5 ps at SS, 42.0 ps at FF, against 30 ps) and the insertion to the slice clock pins
  (289.3 ps against 250 ps, at SS).
* Two of the slice's output budget groups (``aligned`` -91.7 ps, ``returned`` -107.2 ps), its
  ``sequencer`` input group (-29.3 ps) and its scan enable (-157.1 ps) take more than their
  budgets on run-27's routed top, inside paths that meet setup.
* The feed points come from an assumed bump array of 40 um per rail; each SRAM is judged at its
  Liberty figure of 5.52 mW, above the specification's 3 mW.
* The deck runs on 194 of the top's 966 windows a draw; on run-27's GDS only sign-off's own
  draw has run.
* Two slice mutants and three top mutants survive (runs/trial_netlist.rst).
* The Slope range bound is derived for the starts that the specification's Slope range section
  names, not for others.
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
run-25's slice and run-27's top. No single call from an empty folder has built this layout:
run-25's slice took 41 minutes from the empty folder to its sign-off; run-27's first call
ran from 07:15 (the top's floorplan) to the session's stop in the ECO's first round, and its
second from 10:17 to 14:50 (ECO, final report, sign-off of both levels and the own checks).

Release 1.1
-----------

Release 1.1 was run-22's layout (built at 4d1d4db, released at d8d6e3c), at the RTL before
the Q7 slope formats, whose slope accumulator wraps in design review C6's case and whose slice
left 31.5% of its M6 tracks to the top: ``SIGNOFF PASS`` at both levels in its own ``make
signoff`` and with ``--release``; top setup +13.1 ps, flat hold at FF +2.9 ps.

Release 1.0
-----------

Release 1.0 was run-20's layout (built at d008bab, released at 1e7a890): ``--release`` PASS at
both levels, after run-20's own make had ended in ``SIGNOFF FAIL`` on a stale pending row and
on ``record``. Its top GDS had no VDD or VSS label, which release 1.1 adds; its top setup was
+7.7 ps and flat hold at FF +3.2 ps. runs/closure.rst (run-20) holds its figures.
