Runs
====

One row per run that reached a stage. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps
setup uncertainty, ideal clocks before the clock tree, and with the scan flops and clock gates in.
Hold is at FF. Routed figures are sign-off's where it ran, else the flow's final report. Overflow
is global route's, DRC the router's and sign-off's deck. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-1
     - ``lin_slice``
     - detailed placement
     - +229.0
     - 0
     - -8.8
     - -
     - -
     - 4,547 placed, 8,762 die
     - trial_netlist.rst
   * - trial-1
     - ``thaw_lin``
     - detailed placement
     - +6.5
     - 0
     - -0.2
     - -
     - -
     - 3,336 own cells, 94,148 die
     - trial_netlist.rst
   * - run-1
     - ``lin_slice``
     - GDS, sign-off (FAIL)
     - -147.3
     - -2,770
     - +4.8
     - 0
     - 0
     - 2,596 cells, 8,762 die
     - first_pass.rst
   * - run-1
     - ``thaw_lin``
     - global route (stopped)
     - -285 (repair)
     - -
     - -
     - 0
     - -
     - -
     - first_pass.rst
   * - run-2
     - ``lin_slice``
     - GDS, sign-off (PASS)
     - +22.3
     - 0
     - +8.5
     - 0
     - 0
     - 2,549 cells, 8,762 die
     - first_pass.rst
   * - run-2
     - ``thaw_lin``
     - GDS, sign-off (FAIL)
     - -220.6
     - -12,460
     - -170.2 (shift), -38.4 (func)
     - 0
     - 1 (router), 28,204 V6 in 194 of 966 windows (deck)
     - 3,929 own cells, 94,148 die
     - first_pass.rst
   * - run-3
     - ``thaw_lin``
     - detailed route, stopped at iteration 9
     - -139.6 (global route)
     - -4,543
     - -10.4
     - 0
     - 131 after iteration 8
     - 94,148 die
     - clock_trunk.rst
   * - run-4
     - ``thaw_lin``
     - GDS, sign-off (FAIL), flat timing
     - +2.3 (sign-off), -27.5 (flat)
     - 0 (sign-off), -81.5 (flat)
     - -26.9 (shift), -14.7 (func)
     - 0
     - 0 (router), 0 in three draws of 194 windows (deck)
     - 3,664 own cells, 94,148 die
     - clock_trunk.rst, closure.rst
   * - run-5
     - ``thaw_lin``
     - GDS after the ECO stage, sign-off (FAIL), flat timing
     - -164.8 (sign-off), -172.6 (flat)
     - -819 (sign-off)
     - +6.5 (sign-off, every mode)
     - 0
     - 0 (router), 30,953 routing rule markers and 24,247 in the deck after the ECO's extraction fault
     - 3,899 own cells, 94,148 die
     - closure.rst
   * - run-6
     - ``thaw_lin``
     - run-5's route through the fixed ECO stage (route of every net), sign-off (FAIL), flat timing
     - -25.8 (sign-off), -31.1 (flat)
     - -35.0 (sign-off)
     - +9.2 (sign-off, every mode)
     - 0
     - 0 (router), 0 judged in 194 windows (deck)
     - 94,148 die
     - closure.rst
   * - run-7
     - ``thaw_lin``
     - run-5's route through the ECO stage in two rounds that keep untouched wires, partial sign-off, flat timing
     - -103.7 (sign-off), -107.0 (flat)
     - -748.1 (sign-off)
     - +6.5 (flat, both modes); met in sign-off
     - 0
     - 0 (router); deck not run
     - 94,148 die
     - closure.rst
   * - run-8
     - ``thaw_lin``
     - build from an empty folder (slice signed off); top from global route at cef6703, detailed route, extraction (stopped at the ECO stage)
     - -79.9 (extracted)
     - -
     - -5.3 (extracted)
     - 0
     - 1 (router)
     - 94,148 die
     - closure.rst
   * - run-9
     - ``thaw_lin``
     - top from synthesis at 740284a (west block region, window paths over two cycles), route, ECO in two rounds at e11a079, sign-off (FAIL), own checks
     - -51.6 (sign-off)
     - -159 (sign-off)
     - +10.1 (sign-off, every mode)
     - 0
     - 0 (router), 0 judged in 194 windows (deck)
     - 3,977 own cells, 94,148 die
     - closure.rst
   * - run-10
     - ``thaw_lin``
     - ECO stage again on run-9's routed top at 17e328e (clock trim to the margin, capture skew): round 1, then round 2 stopped in its detailed route (DRT-1231); no sign-off
     - -68.6 (extracted, after round 1)
     - -
     - +7.5 (extracted, after round 1)
     - 0
     - -
     - 94,148 die
     - closure.rst
   * - run-11
     - ``lin_slice``
     - ``make signoff`` from an empty build folder at ac2ea9e: slice built and signed off (PASS)
     - +21.7 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0 (deck)
     - 8,761.5 die
     - closure.rst
   * - run-11
     - ``thaw_lin``
     - the same run: top placement and global route; stopped in detailed route when e19ff06 replaced its RTL
     - -53.8 (placement), -47.6 (global route, estimated)
     - -412.5 (placement)
     - -13.7 (placement, before repair)
     - 0
     - -
     - 94,148 die
     - closure.rst
   * - run-13
     - ``lin_slice``
     - ``make signoff`` from an empty build folder at 7097879: slice built and signed off (PASS)
     - +21.0 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (deck)
     - 8,761.5 die
     - closure.rst
   * - run-13
     - ``thaw_lin``
     - the same run: top to detailed route, extraction and one ECO round; stopped in the second round's detailed route
     - -40.7 (placement), +0.7 (global route, estimated), -80.7 (extracted, before the ECO), -69.8 (extracted, after round 1)
     - -164.9 (placement)
     - -28.8 (extracted, before the ECO), -11.3 (extracted, after round 1)
     - 0
     - 0 (router)
     - 94,148 die
     - closure.rst
   * - run-14
     - ``lin_slice``
     - ``make signoff`` from an empty build folder at 26c4dc8 (clock balance in name order): slice built and signed off (PASS)
     - +23.1 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (deck)
     - 8,761.5 die
     - closure.rst
   * - run-14
     - ``thaw_lin``
     - the same run: top to the clock tree (skew 33.1 ps, insertion 483.1 ps at SS) and global route; stopped in detailed route when 0b0b2ca changed its RTL
     - -7.2 (global route, estimated)
     - -7.2 (global route, estimated)
     - +14.8 (global route, estimated)
     - 0
     - -
     - 94,148 die
     - closure.rst
   * - run-15
     - ``thaw_lin``
     - top built again at 198850c (two-cycle window paths, ECO without weak buffers) on run-14's slice, through two ECO rounds to GDS and sign-off (OPEN: slack and electrical fail, 26 checks pass)
     - +30.5 (placement), 0 (global route, estimated), -60.0 (extracted, before the ECO), -144.8 (extracted, after round 1), -118.5 (sign-off)
     - 0 (placement), -222.9 (sign-off)
     - +15.0 (global route, estimated), -12.8 (extracted, before the ECO), +9.6 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,148 die
     - closure.rst
   * - run-16
     - ``lin_slice``
     - slice to GDS again from an empty build folder (``make lin_slice-final``, same inputs as run-14): every database from placement on, the netlist and the DEF equal run-14's byte for byte
     - as run-14
     - as run-14
     - as run-14
     - 0
     - as run-14
     - 8,761.5 die
     - closure.rst
   * - run-17
     - ``lin_slice``
     - slice built from an empty build folder (``make lin_slice-abstract`` at b9b3f51), signed off in run-17's ``make signoff`` at 81ea94d (PASS, 28 checks)
     - +23.1 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (deck)
     - 8,761.5 die
     - closure.rst
   * - run-17
     - ``thaw_lin``
     - top with the monitor read stage (939f2f3) to the route in the same build folder, then ``make signoff`` again at 81ea94d from the ECO stage (driver sizing); round 2 stopped (RSZ-0074), round 1's database taken as the ECO's output by hand; sign-off FAIL (slack open, electrical's stale pending row, record), 26 checks pass; flat timing -115.3
     - -108.0 (placement), -45.5 (clock tree), -22.5 (global route, estimated), -118.3 (extracted, before the ECO), -112.1 (sign-off)
     - -969.1 (placement), -44.8 (global route, estimated), -1,088 (sign-off)
     - -13.8 (placement, before repair), +12.7 (global route, estimated), -27.2 (extracted, before the ECO), +9.3 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,148 die
     - closure.rst
   * - run-18
     - ``thaw_lin``
     - top to global route in a scratch build on 4 threads from run-17's synthesis and slice: regions for the edge columns' monitors (run-17's RTL placed there at -108.0, as in run-17); clock tree skew 24.1 ps, insertion 451.3 ps at SS
     - -31.8 (placement), +0.9 (clock tree), 0 (global route, estimated)
     - -51.9 (placement), 0 (global route, estimated)
     - -14.4 (placement, before repair), +15.0 (global route, estimated)
     - 0
     - -
     - 94,148 die
     - closure.rst
   * - run-19
     - ``lin_slice``
     - slice built from an empty build folder in ``make signoff`` at c2ca340 and signed off there (PASS, 28 checks), and again when that make was started a second time at d008bab; the build folder was lost with the machine
     - +23.1 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (deck)
     - 8,761.5 die
     - closure.rst
   * - run-19
     - ``thaw_lin``
     - ``make signoff`` from an empty build folder at c2ca340 (run-18's regions): to the detailed route, stopped there by a session stop; started again at d008bab (the same stage inputs), its detailed route ran again from the start and reached its fourth iteration (48 markers) before a second stop; the build folder was lost with the machine
     - -31.8 (placement), 0 (global route, estimated)
     - -51.9 (placement), 0 (global route, estimated)
     - +15.0 (global route, estimated)
     - 0
     - -
     - 94,148 die
     - closure.rst
   * - run-20
     - ``lin_slice``
     - slice built from an empty build folder in ``make signoff`` at d008bab and signed off there (PASS, 28 checks); run-21's build of the same inputs equal byte for byte
     - +23.1 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 8,761.5 die
     - closure.rst
   * - run-20
     - ``thaw_lin``
     - ``make signoff`` from an empty build folder at d008bab; ECO round 1 taken again with padding after DRT-1231, round 2 clean (no route); sign-off FAIL on the stale pending row of setup and on record only, 27 checks pass; own checks all pass (flat timing +7.7 ps setup, +3.2 ps hold at FF); the record run on the same build PASS (28 checks), and ``--release`` at 1e7a890 PASS at both levels (29 checks at the top)
     - -31.8 (placement), +0.9 (clock tree), 0 (global route, estimated), -111.7 (extracted, before the ECO), +7.7 (sign-off)
     - -51.9 (placement), 0 (sign-off)
     - -14.4 (placement, before repair), +15.0 (global route, estimated), -1.5 (extracted, before the ECO), +8.7 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,148 die
     - closure.rst
   * - run-21
     - ``thaw_lin``
     - commit 5e8b1e7 (C5's read stage, since reverted) to global route in an empty build folder beside run-20 (``make lin_slice-abstract``, ``make thaw_lin-grt``); stopped in its detailed route
     - +134.4 (placement), 0 (global route, estimated)
     - 0 (placement)
     - -14.6 (placement, before repair), +14.7 (global route, estimated)
     - 0
     - -
     - 94,148 die
     - closure.rst
   * - run-22
     - ``lin_slice``
     - ``make signoff`` from an empty build folder at 4d1d4db: slice built, equal to run-20's byte for byte, and signed off in the same make (PASS, 28 checks)
     - as run-20
     - as run-20
     - as run-20
     - 0
     - as run-20
     - 8,761.5 die
     - closure.rst
   * - run-22
     - ``thaw_lin``
     - the same make: the top's M9 supply pins; placement, clock tree and global route as run-20's, detailed route equal to run-20's net for net; ECO round 1 taken again with padding after DRT-1231, round 2 one pad and 3 hold buffers (routed, 0 markers); sign-off PASS (29 checks, record 18/18 against run-20); own checks all pass (flat timing +13.1 ps setup, +2.9 ps hold at FF); ``--release`` PASS at both levels
     - -31.8 (placement), 0 (global route, estimated), -111.6 (extracted, before the ECO), +4.7 (extracted, after round 1), +13.1 (sign-off)
     - -51.9 (placement), 0 (sign-off)
     - -14.4 (placement, before repair), +15.0 (global route, estimated), -1.3 (extracted, before the ECO), +8.7 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,148 die
     - closure.rst
   * - run-23
     - ``lin_slice``
     - ``make signoff`` from an empty build folder at 5ab2bc5 (Q7 slope table, coupled slope step, 30-track M6 bundles); sign-off FAIL on goals (die 8,873.4 um2 against 8,800) and record, 26 checks pass
     - +10.4 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (router)
     - 8,873.4 die
     - closure.rst
   * - run-23
     - ``thaw_lin``
     - the same make, its checkout at 55a6736 from the top's synthesis: detailed placement failed (DPL-0036, 14 instances in the strips)
     - -
     - -
     - -
     - -
     - -
     - -
     - closure.rst
   * - run-24
     - ``lin_slice``
     - ``make signoff`` from an empty build folder at 9b7eabb (half A subtracts the one step register, centred M6 bundles); sign-off FAIL on ir (1.10% on VDD beside an SRAM pin edge) and record; stopped in the top's placement
     - +9.2 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (router)
     - 8,671.0 die
     - closure.rst
   * - run-25
     - ``lin_slice``
     - ``make signoff`` from an empty build folder at 926cc8c (the SRAM grid's halo 0.27 um); sign-off FAIL on record only (figures moved by the RTL change), 27 checks pass; ``--record`` on the same build PASS (27 checks)
     - +18.9 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 8,671.0 die
     - closure.rst
   * - run-25
     - ``thaw_lin``
     - the same make: detailed placement failed (DPL-0036, 101 instances) in the sliver of rows that the 6.480 um channels kept between the slices
     - -
     - -
     - -
     - -
     - -
     - -
     - closure.rst
   * - run-26
     - ``thaw_lin``
     - ``make signoff`` in run-25's checkout and build folder: at f4b0a54 global placement diverged (GPL-0305, a blockage over each channel); at ce2add1 (no rows in the channels) placed and stopped after the clock tree, the CTRL write into the pending configuration drawn across the north strip
     - -203.1 (placement), -294.8 (clock tree)
     - -1,064.3 (placement)
     - -
     - -
     - -
     - 93,720.8 die
     - closure.rst
   * - run-27
     - ``lin_slice``
     - ``make signoff`` at 51cd2f2 in run-25's build folder: the slice's stages reused (run-25's layout), signed off in the make (PASS, 28 checks, record 16/16)
     - +18.9 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 8,671.0 die
     - closure.rst
   * - run-27
     - ``thaw_lin``
     - the same make, from the top's floorplan, in two calls (the second from the ECO): register bank in the west block, channels without rows; detailed route 0 markers after 16 iterations; ECO round 1 47 pads and 303 hold buffers, round 2 taken again with padding after DRT-1231; sign-off FAIL on record alone (excepted endpoints 2,562 against 2,578), 28 checks pass; own checks all pass (flat +16.8 ps setup, +1.2 ps hold at FF); ``--record`` on the same build (doc/release.rst)
     - +36.6 (placement), +23.6 (global route, estimated), +0.1 (extracted, before the ECO), +17.6 (extracted, after round 1), +16.8 (sign-off)
     - 0 (placement), 0 (sign-off)
     - -14.3 (placement, before repair), +14.9 (global route, estimated), -37.3 (extracted, before the ECO), +9.6 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 93,720.8 die
     - closure.rst
   * - run-12
     - ``thaw_lin``
     - top placement only, from e19ff06's RTL, in a scratch build on 4 threads
     - +1.4 (placement)
     - 0
     - -13.4 (placement, before repair)
     - -
     - -
     - 94,148 die
     - closure.rst

In trial-1 hold was not repaired before the clock tree, so its hold figures only show where
padding would be needed.
