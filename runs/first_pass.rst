First full pass (run-1 and run-2)
=================================

These runs took both levels from the trial netlist through the clock tree, routing, fill and
GDS with ``make``, and then through ``signoff run``. They were meant to show what closure must
fix, so each stage ran to its end however far timing was missed. The slice ran on 8 threads and
the top on 8. Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 30 ps setup
and 8 ps hold uncertainty and the 10% derate on the SRAM's typical-only view.

Run-1 (commit ec0a014)
----------------------

The slice routed clean, but sign-off failed on setup, clock skew and slew, two unbuffered scan
outputs and two unread step-size bits:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.14727 ns (at least 0), rst_n to u_engine/u_gate.u_icg/ENA;
              49 of 5327 endpoints miss, by 2.77 ns in all
   FAIL  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.076468 ns (at most 0.05), ... 77 of 295 port registers over
         fail slew/func/TT: 79.287 ps (at most 60), ... 41 of 2392 pins over
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                      scan_out[0], scan_out[1]
   FAIL  structure    fail unread_input: ctl_mu_offset[4], ctl_mu_slope[4]

Every other check of the slice passed, among them drc, lvs, ir, equiv, rtl, gatesim, crossings,
bench, coverage and mutants. Hold passed at every corner (+4.8 ps).

The causes, read from the paths and the clock tree:

* The update engine's gate enable is ``busy | !rst_n``, straight from the port. The port budget
  for ``rst_n`` was 800 ps, because one register in the west fed all eight slices (723 ps to
  slice 7), and the gate's clock pin sits about 115 ps ahead of the mean register arrival. The
  same single register cost the top 168 ps at ``u_slice_7/rst_n``, and the monitors' gate
  enables in columns 6 and 7 up to 162 ps.
* The tree builder put the 27 clock gates on a macro tree apart from the 864 ungated flops and
  did not balance the branches under them. Arrivals at SS ran from 173 ps (SRAM clock pins on
  the register tree) to 358 ps (flops behind ``sum_clk``), 195 ps of skew. Hold repair then ran
  out of buffers (``RSZ-0060`` after 3,778), which the flow first stopped on.
* The placer's port buffers skip outputs that the RTL ties low, so the chains that end on
  ``scan_out[0]`` and ``scan_out[1]`` drove the pins directly.
* The register block bounds both step sizes so that their shift counts fit four bits, and the
  slice reads only those.

The fixes, in commits b790835 and e983dac:

* Each column (a slice and the two monitors above it) has its own copy of the reset register
  (``g_column_reset``), which leaves reset on the same edge as before. The slice's ``rst_n``
  budget drops from 800 to 300 ps.
* ``flow/cts/balance.tcl`` gives each SRAM its own clock driver and pads the early branches to
  the latest register leaf. On the run-1 tree it took skew from 168 to 24 ps and the largest
  insertion from 364 to 251 ps at SS, before repair.
* The scan stitcher gives a tied-low chain end its own output buffer.
* The two step-size bits are listed under ``[[allow]]`` with the reason.

The top of run-1 was built against the run-1 slice. Its clock tree put the top's registers at
about 1,011 ps of insertion to match the slices (453 ps to the slice clock pins plus the slices'
own insertion), 7,138 hold buffers went in after the tree, and setup at global route stood at
-285 ps with 1,348 endpoints failing, led by the reset paths above.

Run-2 (commit e983dac)
----------------------

The slice
~~~~~~~~~

With its own reset copy the slice placed at +55.9 ps, against -18.1 ps before. The balance
step read, in ``4_1_cts.log``:

.. code-block:: text

   CLOCK BALANCE before slow: skew 114.2 ps, insertion 340.6 ps
   CLOCK BALANCE before fast: skew 69.2 ps, insertion 195.7 ps
   CLOCK BALANCE after slow: skew 27.4 ps, insertion 258.4 ps
   CLOCK BALANCE after fast: skew 21.2 ps, insertion 149.3 ps
   CLOCK BALANCE 113 buffers added, 41 s

Hold repair then needed 2,957 buffers after the tree and 154 more at global route, against
3,778 that were not enough in run-1. Global route had no overflow and the router ended with no
violation. ``signoff run signoff/lin_slice.toml`` gave::

   SIGNOFF PASS lin_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

It ran in a separate checkout of the same commit, so lock and record had nothing to compare
there. In the project's own checkout both pass. The figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run-1
     - Run-2
   * - setup slack, func, SS (ps)
     - -147.3
     - +22.3
   * - hold slack, func, FF (ps)
     - +4.8
     - +8.5
   * - clock skew, register pins (ps)
     - over 76 at the port registers
     - 31.4
   * - mean clock arrival, SS (ps)
     - -
     - 216.9
   * - clock-pin slew, TT (ps)
     - 79.3
     - 30.2
   * - static IR drop
     - passed
     - 0.63% (4.4 mV)
   * - power on the workload (mW)
     - 77.8
     - 78.0, of which 68.2 in the SRAMs at their assumed 3 mW
   * - standard-cell area (um2)
     - 2,596
     - 2,549
   * - DRC violations
     - 0
     - 0

The project's own checks on the routed slice (``scripts/check_layout.py``,
``scripts/scan_shift.sh``)::

   PASS slvt_share lin_slice 15.7% (3,225 *_SL of 20,572 standard cells; ...) limit 25%
   PASS hold_buffer_area lin_slice 7.21% (183.7 of 2,549.1 um2 ...; 3,111 cells named hold<N> ...) limit under 10%
   PASS utilisation lin_slice 57.4% (2,549.1 um2 of standard cells and 2,247.2 um2 of 8 SRAMs over a core of 8,354.0 um2 ...) limit 60%
   PASS m6_reservation lin_slice 31.5% (560 of 1,780 M6 tracks free in 20 bundles of the abstract ...) limit at least 30%
   PASS m6_bundles_clear lin_slice 0 (M6 shapes of the slice in the 20 free bundles ...) limit 0
   SCAN SHIFT PASS: lin_slice

The utilisation is 5.4 points over the plan's 52%, from the scan flops, the repairs and the
hold buffers that came after the core was sized. All 2,957 hold cells after the tree are
HB1xp67, on SRAM inputs, scan hops and port paths alike. The 154 at global route are BUFx2,
because the flow's own repair there keeps HB1xp67 barred.

The mutants run still leaves two survivors in the slice, both gates stuck open on registers
that are always reloaded before they are read (the bench says why, next to the window-write
check). A third, a window round enable stuck low, is now caught by the bench's window writes to
channel 0's half B.

The top
~~~~~~~

The top was built against run-2's routed slice. After detailed placement setup stood at
-353.3 ps (TNS -11.9 ns), worst at the coefficient window (``win_cmd[8]`` to ``win_lo[8]``,
through a chain of eight placement buffers that also serves the eight slices' ``coef_*``
inputs). Repair after the tree brought setup to -2.8 ps at one endpoint, with 7,284 hold
buffers for 1,997 endpoints.

Global route then failed twice:

.. code-block:: text

   M6              588705        127590           21.67%             2 /  0 / 80
   Total          4008105        935499           23.34%             3 /  0 / 81
   [ERROR GRT-0116] Global routing finished with congestion.
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 23%

The overflow lay in the north strip, where the monitors, the returned coefficients and the
threshold run west to east among the hold buffers. Continuing past it (``-allow_congestion``)
did not help, because the repairs' incremental routes stop on the same error. With M6 reduced
by 10% in place of 25% (``flow/route/thaw_lin_layers.tcl``), global route ended with no
overflow:

.. code-block:: text

   M6              717268        145963           20.35%             0 /  0 /  0
   Total          4136668        899440           21.74%             0 /  0 /  0

Hold repair at global route then legalised the whole top after each step, and took 13 minutes
for 10 of its 501 endpoints (worst -101.8 ps at ``g_column[0].u_align/sample_out[23]``, a slice
output into C2). The run was stopped there, and this pass skips the flow's repair at the top's
global route (``flow/thaw_lin/route.mk``). The cause is the top's tree, which clocks the top's
registers far later than the slices' own registers.

Detailed routing of the top first ran from 04:47 for 46 iterations (2 h 37 min on 8 threads)
and was ended by the session's stop at one marker. The violation count after each iteration,
from ``5_2_route.log``::

   15197 3457 2701 682 432 314 298 243 178 75 30 25 15 15 6 6 3 3 2 2 2 2 2 2 2 2 2 2 2 1 1 1 1 1 1 1 1 1 1

The 43rd iteration alone took 24 minutes on that one marker. The route was run again from the
same global route with the router stopped after 34 iterations (commit b9c4997,
``flow/thaw_lin/detail_route.mk``). It repeated the same counts and ended in 1 h 34 min with
the same marker, a 7 nm spacing between a signal and the VSS rail on M3::

   violation type: Metal Spacing
   	srcs: net:VSS net:net10857
   	bbox = (132.9410, 132.2830) - (132.9480, 132.3170) on Layer M3

Fill, the final report and the GDS followed (``make thaw_lin-final``). The top then ran
through ``signoff run signoff/thaw_lin.toml`` in two parts, every check but drc with
``--record``, and drc on its own (the function checks had passed before, see below). The
first part ended::

   FAIL  slack        20 of 30 items passed
   fail setup/func/SS: -0.22058 ns (at least 0), core_rst_n$_DFF_P_/QN to
        u_window/coef_valid[4]$_SDFF_PN0_/D; 177 of 7237 endpoints miss, by 12.46 ns in all
   fail hold/func/FF: -0.038396 ns (at least 0), u_slice_0/out_sample[23] to
        g_column[0].u_align/sample_out[23]$_DFF_P_/D; 87 of 7231 endpoints miss
   fail hold/shift/SS: -0.17023 ns (at least 0), rst_n to u_core_reset_sync/u_sync/stage_1$_DFF_P_/D
   FAIL  electrical   1 of 13 items passed
   fail slew/func/SS: 390 pins over; worst u_capture_a/code_out[53]$_DFF_P_/SI 0.8852 ns (at most 0.32)
   fail capacitance/func/SS: 9 pins over; worst hold8939/Y 43.23 fF (at most 23.04)
   FAIL  clocks       11 of 16 items passed
   fail port_skew/func/SS/clk: 0.095612 ns (at most 0.05); 427 of 613 port registers over
   fail slew/func/TT: 152.22 ps (at most 60), u_window/win_cmd[5]$_SDFF_PN0_/CLK; 7 of 3036 pins over
   FAIL  routing      5 of 6 items passed
   fail rules/Metal_Spacing/M3: 1 ... VSS and net10857 at 132.945 132.300 um
   FAIL  ir           0 of 2 items passed
   fail drop/VDD: 7.274 % (at most 2), 50.9 mV at u_slice_7 (641.52, 67.113)
   fail drop/VSS: 8.7897 % (at most 2), 61.5 mV at u_slice_0 (60.912, 66.729)
   SIGNOFF FAIL thaw_lin (not signed off): 17 passed; failed: routing, ir, slack, clocks,
   electrical, goals

The 17 that passed are gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, power, lvs, corners, parasitics, sdc, constrained, exceptions and levels. goals failed
only because the bench, which measures its two figures, was not in that part:
``--only bench,goals`` then passed both (16 samples a cycle, 11 cycles of latency). The drc part ended::

   FAIL  drc          3 of 4 items passed, 1700 s
   fail rule/V6.S.1-2-3: 28204 of 'Min. spacing between V6 : 45nm' at (133.48, 132.57) in
        thaw_lin ... stock blocks have none (in the grid's via arrays, give add_pdn_connect a
        wider -cut_pitch)
   note: the deck ran on 194 of the die's 966 windows; --seed draws others

What the misses come from, read from sign-off's paths and the flow's logs:

* The tree builder put nine delay buffers (220 ps) on the port ahead of the top's register
  tree to match its macro tree, and reached the slices' clock pins through leaf buffers up to
  163 um away. The flat clock report below shows the result: 821 ps of insertion and 206 ps of
  skew at SS. Every slow-to-fast mismatch becomes a hold buffer, a port-skew miss or a hold
  miss where repair ran out (the shift-mode reset input, the slices' outputs into C2).
* Setup misses at the coefficient window, where the command register's gated clock reaches
  13 registers spread over the die's height (152 ps of clock slew at ``win_cmd[5]``), and its
  decode also feeds the eight slices' ``coef_*`` pins through one buffer tree.
* The electrical misses are long scan hops and hold chains that no repair saw after the tree,
  since the repair at global route was skipped.
* The drop, 7.3% and 8.8% against the top's 2%, is read at each slice's supply node, and it
  is as large at all eight (55 to 62 mV on VSS). The top's mesh does cross the slices: over
  ``u_slice_3`` each net has 7 M7, 5 M8 and 4 M9 straps, and 147 V6 arrays of two cuts onto
  the slice's M6 supply pins. The largest currents, up to 27.6 mA, leave the feed points along
  single 1.6 um M9 straps (``ir/VSS.current.csv``), so most of the drop lies in the thin M9
  next to each bump. Each slice counts with its own run's 78.0 mW, 8.9 W/mm2 over its die
  against the plan's 3.8, because sign-off adds the limits' 3 mW for each SRAM to the 5.52 mW
  that the SRAM's Liberty view already gives (8.52 mW each, 68.2 mW a slice), where the
  specification assumes 3 mW for each SRAM. The mesh needs wider M8 and M9 straps and feed
  points across each pad: scaled to 3 mW an SRAM (33.8 mW a slice), the drop would still be
  about 3.8%.
* The deck's V6 spacing misses (28,204 in the 194 windows checked) lie in the top's own grid,
  whose stacked connection from the M2 rails to the M7 straps has no cut pitch, unlike the
  slice grid's M6 to M7 connection.

The project's own checks on the routed top::

   PASS slvt_share thaw_lin 16.2% (5,278 *_SL of 32,502 standard cells) limit 25%
   FAIL hold_buffer_area thaw_lin 10.82% (424.9 of 3,928.9 um2, 7,284 cells named hold<N>)
        limit under 10%
   SCAN SHIFT PASS: thaw_lin (5 chains: 5,521, 5,522, 5,521 and 5,521 clk flops through the
        slices, 87 reg_clk flops)

Flat timing of both routed netlists with the top's and each slice copy's SPEF
(``scripts/flat_timing.sh``, 197,142 cells)::

   FAIL func SS setup: worst slack -220.6 ps, TNS -14645.7 ps, 210 violating endpoints
   FAIL func SS clk insertion: 821.1 ps, limit 600 ps, at u_csr_access/u_req_sync/stage_1$_DFF_P_/CLK
   FAIL func SS clk skew: 206.1 ps over 22213 sinks, limit 100 ps
   INFO func SS clk: widest slice spread 33.3 ps, slice means 102.0 ps apart
   INFO func SS clk: top groups up to 120.6 ps from the slices' mean
   FAIL func FF hold: worst slack -34.1 ps, TNS -1139.5 ps, 114 violating endpoints
   FAIL func FF clk skew: 174.3 ps over 22213 sinks, limit 100 ps
   PASS func FF clk insertion: 550.9 ps, limit 600 ps
   PASS shift SS setup: worst slack 204.3 ps
   FAIL shift FF hold: worst slack -157.1 ps, TNS -1391.1 ps, 117 violating endpoints
   PASS reg_clk insertion and skew at SS and FF (197.6 ps and 36.5 ps at SS)
   FLAT TIMING FAIL

Only the top's function checks had run before the route::

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

What closure must fix at the top, in order:

* The plan's clock trunk, with the top's register groups brought to the slices' insertion,
  in place of the tree builder's macro tree. Run-3 builds it (runs/clock_trunk.rst).
* Repair at global route that finishes, or a tree that leaves little to repair there.
* The top's power mesh over the slices, from 7.3% and 8.8% of drop to under 2%, and a cut
  pitch on its M2 to M7 connection for the deck's V6 spacing.
* The coefficient window's placement and its gated command register, and its one buffer tree
  into both its own logic and the eight slices' ``coef_*`` pins.
* The one spacing marker that the router leaves on M3.

The own checks' negative tests
------------------------------

``tests/checks/run.sh`` ran on run-2's routed slice and on the top after its tree
(``4_cts.odb``), and again on the routed top (``6_final.odb``): 18 of 19 cases passed both
times. Every bad input
failed as it should (SLVT swapped in at both levels, extra hold cells, extra SRAMs, blocked
bundles, a wire in a bundle, cut, missing and wrong inputs, and five broken copies of the RTL
for the reset simulation). The one failure is a real miss of the top, not of the check::

   FAIL hold_buffer_area thaw_lin 10.82% (424.9 of 3,928.9 um2 of standard cells without fill,
        decap and tap; 7,284 cells named hold<N> ...) limit under 10%
   PASS slvt_share thaw_lin 16.2% (5,278 *_SL of 32,502 standard cells ...) limit 25%

``tests/checks/scan_shift_negative.sh`` on the routed slice passed its 5 cases (a missing
netlist, a missing argument, a cut chain, two swapped scan inputs, and a clock gate whose test
enable is tied low, which only the simulation catches with 291 bit errors). The flat timing's
negative test (``tests/checks/flat_negative.sh``) passed its 10 cases on run-2's routed
netlists and SPEF: missing parasitics and netlists, a black box, a slice net and a slice port
without parasitics, a cut clock before and after extraction, and limits set loose and tight.
