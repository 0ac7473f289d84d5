The top's clock trunk (run-3)
=============================

Run-2's top missed hold, port skew and the flat clock budgets because the tree builder put the
eight slice clock pins and the 57 clock gates on one macro tree, rooted in the north strip,
and then delayed the top's registers to match it: nine delay buffers (220 ps) on the port
ahead of the register tree, and leaf buffers up to 163 um from the slice pins they drive. The
flat clock report of the routed run-2 read 821 ps of insertion and 206 ps of skew at SS, and
hold repair took 7,284 buffers (10.82% of the top's cell area).

Run-3 (commit d8ebbd5) rebuilds the top from run-2's placed database with the plan's clock
structure. The slice is run-2's, unchanged. Timing is at SS for setup and FF for hold, as in
runs/first_pass.rst; the tree-stage figures use placement parasitics, and the global-route
figures the global routes.

What was built
--------------

``flow/thaw_lin/cts.mk`` names the settings, and three scripts do the work:

* ``flow/cts/trunk_pre.tcl``, before the tree: the slice clock pins come off the port's net.
  One tap buffer goes in the middle of each strip region, south and north over each slice and
  one in the west block (17 taps), and every register and clock gate on the port's net moves to
  its nearest tap. A register trunk runs from the port to the taps: a binary tree along the
  south strip, a riser in the channel at the port, and a binary tree along the north strip.
  The tree builder then builds only below the taps and the clock gates (``-clk_nets``).
* ``flow/cts/trunk.tcl``, after the tree: the block trunk, a binary tree along a line 4 um
  below the slice pins from the port to the eight slice clock pins, every pin behind the same
  five stages and its own buffer 1 um below it.
* ``flow/cts/clock_balance.tcl``: the slice's balance (``balance.tcl``), extended so that a
  slice pin counts with the slice's own insertion. That is the mean of the min and max clock
  tree path in the slice's Liberty view, 191.9 ps at SS and 120.3 ps at FF. The block trunk is
  balanced as one branch, padded at its root only, and the register tree and the gated
  branches are brought to the later of the two.

The tree
--------

From ``4_1_cts.log``, the latest arrival of ``clk`` in ps, slice pins with the slice's
insertion (SS min/mean/max, then FF)::

   before the balance
   all sinks                                          2957   303.6  424.7  563.0  187.8  265.2  353.1
   lin_slice clock pins, with the block's insertion      8   415.7  419.6  423.6  262.1  265.5  268.8
   ungated flops                                      1306   303.6  364.0  416.9  187.8  228.1  265.7
   CLOCK BALANCE before slow: skew 259.4 ps, insertion 563.0 ps
   after the balance
   all sinks                                          2957   451.0  464.4  491.5  274.5  287.5  311.8
   lin_slice clock pins, with the block's insertion      8   465.8  469.8  474.0  290.9  294.3  297.8
   ungated flops                                      1306   453.8  464.5  479.1  274.5  284.9  297.4
   CLOCK BALANCE after slow: skew 40.5 ps, insertion 491.5 ps
   CLOCK BALANCE after fast: skew 37.3 ps, insertion 311.8 ps
   CLOCK BALANCE 784 buffers added, 72 s

The eight slices' pins lie within 8.2 ps of each other (20 ps in the plan), and the mean of
the top's registers 5.3 ps from the slices' (30 ps). The latest sinks are the 13 registers
behind the window's command gate, which the placer spread over the die's height (454 to
491 ps).

Against run-2's tree on the same placement. Run-2's figures were read from its ``4_cts.odb``
in the same way, as the latest rising arrival at SS with placement parasitics at every
register clock pin, and at the slice pins plus the slice's 191.9 ps (top registers 679.6 to
896.3 ps, slice pins 506.0 to 600.8 ps):

.. list-table::
   :header-rows: 1

   * - Figure, after the tree
     - run-2
     - run-3
   * - skew at SS (top registers and slices' registers)
     - 216.7 ps
     - 40.5 ps
   * - insertion at SS
     - 896.3 ps
     - 491.5 ps
   * - hold buffers after the tree
     - 7,284
     - 2,234
   * - setup at SS after repair
     - -2.8 ps, 1 endpoint
     - -16.4 ps, 4 endpoints (``u_window/win_hi[26]``)
   * - global route
     - 81 overflowing edges at 25% on M6; 0 at 10%, about 50 minutes
     - 0 overflow at 10% on M6, 82 s

Of the 2,234 hold buffers, the largest groups go to the C0 capture registers' data inputs
from the converter pins (281) and to scan hops into the monitors and the output registers.

Repair at global route
----------------------

The flow's own repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``) was tried on run-3's
tree first. Its repair of design rules inserted 109 buffers on 72 nets, and its reroute of
the changed nets then stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

on single edges in the north strip near x = 100 to 133 um, where the register port, the
sequencer and the window have spread out of the west block. ``flow/route/thaw_lin_repair.tcl``
runs the same repairs once, legalises once and reroutes allowing congestion. In run-3 it
took 432 s, with no edge left over::

   repair_design    109 buffers on 72 nets with slew or capacitance over the limit
   repair setup     -62.0 ps left, worst u_window/win_lo[8]
   repair hold      111 buffers, +3.1 ps
   after the reroute, global-route parasitics
   wns max -139.58
   tns max -4543.15
   worst slack min -10.44

Setup before the repair stood at -181.3 ps and hold at -42.3 ps. The worst setup path
starts at ``u_window/win_cmd[8]``, clocked at 600.7 ps at SS through the command gate's
scattered branch against 432.1 ps at its capture, and runs through the window's decode, whose
buffer tree also feeds the eight slices' ``coef_*`` pins.

Detailed route
--------------

Run-3's detailed route started at 09:58 on 8 threads, with the router stopped after 34
iterations as in run-2. It was stopped by hand at its 9th iteration (131 markers after the
8th) to give its cores to run-4, which carries the same trunk with the changes below. Run-3
therefore has no routed database, sign-off or flat timing.

Clock gates by region (run-4)
-----------------------------

The window's command gate reached 13 registers spread from the south strip to the north
strip, and clocked some of them 170 ps late at global route. ``trunk_pre.tcl`` now copies
such a gate into each further tap region that its registers reach, with the same enables
(commit c3fa093). On run-2's placement the copies gave:

.. list-table::
   :header-rows: 1

   * - After the tree
     - run-3
     - with copies
   * - clock gate copies
     - 0
     - 25
   * - skew at SS
     - 40.5 ps
     - 29.5 ps
   * - insertion at SS
     - 491.5 ps
     - 475.1 ps
   * - setup at SS after repair
     - -16.4 ps
     - -8.3 ps
   * - hold buffers
     - 2,234
     - 2,228

Global route of that tree on run-2's placement then overflowed by 80 edges, and the flow's
reroute after power recovery stopped on GRT-0116. The north strip stays close to its capacity
on M6.

Run-4 (commit c3fa093) rebuilt the top from its floorplan with these copies and the widened
grid of runs/top_power_grid.rst. Its placement differs from run-2's, and the figures are:

.. list-table::
   :header-rows: 1

   * - Stage
     - run-2
     - run-4
   * - setup at SS after placement
     - -353.3 ps
     - -23.9 ps
   * - clock gate copies
     - -
     - 21
   * - tree skew and insertion at SS
     - 216.7 ps, 896.3 ps
     - 21.1 ps, 464.5 ps
   * - setup at SS after the tree
     - -2.8 ps
     - +0.6 ps
   * - hold buffers after the tree
     - 7,284
     - 2,164
   * - global route overflow
     - 0 (at 10% on M6)
     - 0 (at 10% on M6), 36 s
   * - repair at global route
     - skipped
     - 73 buffers on 50 nets, 203 hold buffers, 120 s
   * - setup and hold at global route
     - -170.8 ps, -69.5 ps
     - met (no negative slack), +15.0 ps

Run-4's detailed route ran from 11:09 for 1 h 56 min on 8 threads and ended with no marker,
at its 13th iteration. The violation count after each iteration, from ``5_2_route.log``::

   13517 2186 1831 252 93 30 17 17 1 1 1 1 1 0

Fill, the final report and the GDS followed (``make thaw_lin-final``). The flow's final report
read setup +2.3 ps at SS and hold -15.8 ps (TNS -60 ps) at FF. The project's own checks on the
routed top::

   PASS slvt_share thaw_lin 18.2% (5,075 *_SL of 27,923 standard cells) limit 25%
   PASS hold_buffer_area thaw_lin 3.77% (138.0 of 3,663.8 um2, 2,367 cells named hold<N>)
        limit under 10%

Flat timing of both routed netlists at SS (``scripts/flat_timing.sh``)::

   FAIL func SS setup: worst slack -27.5 ps, TNS -81.5 ps, 6 violating endpoints
   INFO func SS clk: widest slice spread 33.3 ps, slice means 14.7 ps apart
   INFO func SS clk: top groups up to 55.4 ps from the slices' mean
   PASS func SS clk insertion: 516.9 ps, limit 600 ps
   PASS func SS clk skew: 83.0 ps over 22213 sinks, limit 100 ps

Against run-2's 821.1 ps of insertion and 206.1 ps of skew. At FF the flat run read hold
-14.7 ps (8 endpoints), skew 51.3 ps and insertion 334.9 ps, and in shift at FF hold -19.7 ps
(10 endpoints).

``signoff run signoff/thaw_lin.toml`` on run-4, every check but drc (in run-4's checkout,
whose pending list still held run-2's rows)::

   fail hold/func/FF: -0.014678 ns (at least 0), u_output/dout_sample[7]$_DFF_P_/QN to
        u_output/dout_sample[11]$_DFF_P_/SI; 7 of 7252 endpoints miss
   fail hold/shift/FF: -0.017865 ns (at least 0), rst_n to u_core_reset_sync/u_sync/stage_1$_DFF_P_/D;
        9 of 7254 endpoints miss
   fail hold/shift/SS: -0.026888 ns (at least 0), rst_n to u_core_reset_sync/u_sync/stage_1$_DFF_P_/D
   fail slew/func/SS: 36 pins over; worst place4604/A 0.4482 ns (at most 0.32)
   clocks port_skew/func/SS/clk pass 0.045536 ns (at most 0.05)
   clocks slew/func/TT pass 43.585 ps (at most 60)
   routing rules pass 0 violations
   ir drop/VDD pass 1.5341 % (at most 2); drop/VSS pass 1.8149 % (at most 2)

Setup passed at every corner (+2.3 ps at SS), and so did placement, size, structure, equiv,
grid, parasitics, corners, crossings, macros, power, gatesim, constrained, exceptions, sdc,
lvs, rtl and levels. The deck (drc) had covered 22 of its 194 windows at this landing, so
run-4's DRC, and with it the V6 cut pitch, is not judged yet. The scan shift simulation
passed on all five chains of run-4's netlist, clock gate copies included (4 x 5,521/5,522 and
87); the function checks were not run again on run-4.

What is left at the top:

* Hold after routing, 7 to 27 ps: a few scan hops between neighbouring output registers,
  which the flow last repaired at global route, and the shift-mode reset input, which the
  flow's SDC (the functional one) does not time for hold, since there ``rst_n`` has a false
  hold path.
* Slew on 36 pins, left by placement buffers on long nets.
* Setup of -27.5 ps that only the flat run shows, on 6 endpoints.
* The deck's verdict on the new grid: see below.

``signoff run signoff/thaw_lin.toml --only drc -j 6`` on run-4's GDS, at commit aaa81c1 (run-4's
layout with the limits fixed at RTL freeze), 21.5 minutes::

   FAIL  drc          3 of 4 items passed, 1290 s
         fail pending/*: nothing fails under the pending row thaw_lin:drc: remove the row
         note: the deck ran on 194 of the die's 966 windows; --seed draws others
         note: 322207 markers lie in 19 rules that stock blocks break too, and are not judged

The deck judges no marker in the 194 windows of its default draw, so the V6.S.1-2-3 markers
of run-2 (28,204 in the same number of windows) are gone with the cut pitch on the grid's
M2-to-M7 stacks; the only failing item was the pending row, which is removed.

.. image:: images/thaw_lin_run4.png

What is left
------------

* The window's command register: its gated branch reaches 13 registers spread from the south
  strip to the north strip. Placing the window's registers together in the west block would
  shorten both that branch and the decode paths.
* The top's placement: the register port, sequencer and window spill out of the 20 um west
  block into the north strip, where the only congestion of run-3's global route lies.
* Everything in runs/first_pass.rst that the tree does not touch: the top's IR drop, the V6
  spacing in the top grid, and the router's last marker.
