Top closure after run-4
=======================

Run-4 (commit c3fa093) routed the top with no marker and passed clocks, routing and IR drop,
but missed hold in both modes, slew on 36 pins, and setup in the flat run only
(runs/clock_trunk.rst). We read each miss on run-4's databases and sign-off reports, fixed
each at its cause in the flow, and rebuilt the top as run-5. Run-4's figures below come from
its sign-off output (``build/signoff/thaw_lin``) and its flat run (``build/flat``), both with
run-4's layout.

Flat setup and the slice's view
-------------------------------

Sign-off on the slice's timing view read +2.3 ps of setup at SS, the flat run -27.5 ps on six
endpoints. Five of them end in slices 6 and 7 and start in the west block's sequencer:

.. list-table::
   :header-rows: 1

   * - Path (flat, func, SS)
     - First cell across the boundary
     - Slew there
     - Slack (ps)
   * - ``u_sequencer/ctl_window`` to ``u_slice_7/window_s4``
     - ``u_slice_7/hold4948/A``
     - 476.6 ps
     - -27.5
   * - ``u_sequencer/active_config[7]`` to ``u_slice_7/mu_offset[1]``
     - ``u_slice_7/hold4344/A``
     - 364.8 ps
     - -24.1
   * - ``u_sequencer/active_config[14]`` to ``u_slice_7/mu_slope[3]``
     - ``u_slice_7/hold4288/A``
     - 348.2 ps
     - -14.3
   * - ``u_sequencer/active_config[12]`` to ``u_slice_7/mu_slope[1]``
     - ``u_slice_7/hold4359/A``
     - 381.9 ps
     - -6.8
   * - ``u_sequencer/active_config[7]`` to ``u_slice_6/mu_offset[1]``
     - ``u_slice_6/hold4344/A``
     - 335.8 ps
     - -6.7
   * - ``out_error[11]`` of slice 7 to ``g_column[7].g_channel[0].u_monitor/square[19]``
     - ``place5442/A`` (top)
     - 186.4 ps
     - -2.0

The worst of them in the flat run (``build/flat/func_SS/paths.rpt``), cut to its last stages::

   Fanout    Cap   Slew  Delay   Time   Description
                      491.8  491.8   clock network delay (propagated)
                30.5    0.0  491.8 ^ u_sequencer/ctl_window$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        ...
        3   49.4  247.6   68.9 1059.9 v place5261/Y (BUFx2_ASAP7_75t_L)
               476.6  151.5 1211.4 v u_slice_7/hold4948/A (BUFx2_ASAP7_75t_L)
        1    0.6   26.6   78.6 1290.0 v u_slice_7/hold4948/Y (BUFx2_ASAP7_75t_L)
        ...
                13.2    0.0 1409.0 v u_slice_7/window_s4$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                            1409.0   data arrival time
                      429.8 1429.8   clock network delay (propagated)
                      -30.0 1399.8   clock uncertainty
                      -18.4 1381.4   library setup time
                             -27.5   slack (VIOLATED)

Sign-off on the model reads the same path to the pin ``u_slice_7/ctl_window`` (524.9 ps of
slew there), with the slice's clock pin at 1254.4 ps and the model's setup check of -42.5 ps,
and meets it by 34.0 ps.

The top drives these ``ctl_*`` and ``coef_*`` pins from the west block, up to 660 um away, and
its last buffer on ``ctl_window`` (``place5261``, BUFx2) drove 49 fF through 151 ps of wire:
525 ps of slew at the pin in sign-off. The slice's view gives each input pin one scalar
setup and hold check, taken at the slew of the view's constraints, which had no driver and so
a sharp edge, and no slew limit. The model therefore charged nothing for a slow edge, and
nothing repaired it. In the flat run the same edge slows the slice's input hold buffers: the
``ctl_window`` path ends 62 ps later there than the model's setup check (-42.5 ps) allows.

Fix: the view is written with a 100 ps edge on every data input for its setup checks and a
sharp edge for its hold checks, and each input pin carries a 100 ps slew limit
(``flow/abstract.tcl``), so that the top's repair and sign-off hold the slew for which the
checks stand. Written so from run-2's slice, ``ctl_window``'s setup check moves from -42.5 ps
to -23.8 ps (-15.5 ps at a 200 ps edge); its hold checks do not change.

The sixth path (``out_error`` into the squarers, unregistered at the top) is long by design,
774 of its 800 ps budget, and the flat run reads it 2 ps short. It carries no slew miss.

Hold in both modes
------------------

Sign-off's hold misses in run-4 were of two kinds.

* Scan hops in ``func``, 7 endpoints, worst -14.7 ps at FF: ``u_output/dout_sample[7]`` to
  ``[11]/SI``. The chain, stitched by location, runs from a register on the west tap
  (clock at 383.4 ps at SS, 252.4 ps at FF) to one on the north tap over slice 0 (481.6 ps,
  306.3 ps). The two taps serve different regions, and the balance brings each group to
  within its share of the slices' mean; a hop across the boundary then sees the whole
  difference between them as reversed skew. The flow met it by 15 ps at global route, and
  the routed clock wires took the rest. Nothing repaired hold after the detailed route.
* ``rst_n`` and ``reg_rst_n`` into their synchronisers in ``shift``, 9 endpoints, -26.9 ps at SS:
  the flow repaired with the functional constraints, where both resets have no hold check.

Fix: the flow's constraints (``constraints/thaw_lin.flow.sdc``) time hold from both resets
with the scan test budget, so every repair stage repairs the hold checks of both modes. They
already leave ``scan_en`` and ``test_mode`` free, so they hold every check of ``func`` and
every hold check of ``shift``, whose only other change is its 10 ns clock. We tried to repair
with each mode's own constraints in one session instead: this OpenROAD reads them with
``read_sdc -mode`` and takes a scene for each mode and corner (``define_scene``), but
``estimate_parasitics`` then stopped on an assertion in its capacitance table (tried on the
slice after its tree; the trial script is not kept). The merged constraints stand in, and the ECO
stage reads each mode's own constraints to check them. A 30
ps hold margin before routing took 6,547 hold buffers after the tree, against 2,164 at 15 ps,
so the margin stays at 15 ps and a new ECO stage repairs what routing leaves (below).

Slew
----

The 36 pins over the limit at SS were on 26 nets of 116 to 206 um (bounding box) with small
drivers: the window's and sequencer's INVx4 outputs of ``coef_wdata``, ``coef_level`` and
``active_config``, 118 to 140 um each to their first buffer, placement buffers of BUFx2 and
BUFx3 over 170 to 206 um, wire buffers over 116 to 159 um, and ``out_error`` of slice 7 into
its monitors' squarer inputs. All of them run along the north strip, where the routed wires
take longer paths than placement estimated, and only placement and global route had
repaired them.

Fix: design rules are repaired after the tree as well (``flow/cts/top_post_cts.tcl``), at the
top with 20% slew and capacitance margins, and again in the ECO stage.

The ECO stage
-------------

``make`` runs an ECO stage on the routed, filled top (``flow/eco/eco.tcl``). It extracts the
wires, reads the flow's constraints, and with no violation at either corner writes the
database through unchanged. Otherwise it repairs design rules (10% margins), setup and hold
(10 ps), legalises only the cells that it added or resized, removes the wires of every net
whose pins changed or moved, routes them globally and in detail, and fills again. Each mode's
sign-off constraints are then read in a session of their own and written to
``eco_func.rpt`` and ``eco_shift.rpt``. The constraints are read after extraction, since the
port budgets count from the register nearest the mean clock arrival, chosen from the delays
known at that point: read before, the shift check chose an earlier register and read -37.9
ps at FF, against sign-off's -17.9 ps; read after, -23.0 ps.

On run-4's routed database the repair step (stopped before its detailed route) found what
sign-off had found and repaired it::

   ECO repair on 5_3_fillcell.odb with constraints/thaw_lin.flow.sdc
   before
     setup_slow 2.3
     hold_slow -26.4
     setup_fast 326.4
     hold_fast -18.5
     setup_endpoints 0
     hold_endpoints 9
     slew_pins 36
     cap_pins 0
   repair: 65 cells added, 134 nets rerouted

The shift check on the same database read 9 endpoints and -23.0 ps at FF, -30.1 ps at SS
(sign-off: 9 endpoints, -17.9 ps and -26.9 ps), and 36 slew pins, as sign-off did.

The deck on run-4
-----------------

``signoff run signoff/thaw_lin.toml --only drc`` on run-4's GDS judged no marker in each of
three draws of 194 of the die's 966 windows:

============  ===========  ==============  ======================
Draw          Windows      Judged markers  Time (6 cores)
============  ===========  ==============  ======================
default       194          0               21.5 min
``--seed 1``  194          0               23.4 min
``--seed 2``  194          0               27.8 min
============  ===========  ==============  ======================

``scripts/deck_windows.py`` places each window that a run leaves in its folder on the die's
grid of 69 by 14 windows (9.87 um), by the extent of its cell layer. The three draws cover
321 of the 966 windows, a third of the die, and share 113 to 122 windows pairwise (two of the
second seed's windows fall in one grid cell by that placement). They favour the strips: 61 of
the 69 windows in the south row and 56 and 63 in the two north rows are covered, and 8 to 25
in each row over the slices.

Run-2 had 28,204 V6.S.1-2-3 markers in its 194 windows; the cut pitch on the grid's M2-to-M7
stacks removes them.

The clock balance in run-5
--------------------------

Run-5's first tree stopped at 86.3 ps of skew at SS, against the balance's 50 ps. Two flops
of the register port's request synchroniser, on a west-tap leaf that also drives the read
data clock gate, stayed 73 ps early: the trim judged each register leaf by the mean of
everything below it, gated registers included. A leaf now counts with the registers on its
own net, and the same placement balanced to 27.2 ps at SS and 25.7 ps at FF
(``flow/cts/clock_balance.tcl``).

Run-5
-----

Run-5 is built with the flow of commit 0d748e9, from synthesis in an empty build folder. The
slice's stages were taken over from run-2, since their inputs are unchanged, and its view was
written again.

==============================  ==================  ==================
Figure                          Run-4               Run-5
==============================  ==================  ==================
Setup after placement, SS       -23.9 ps            +71.7 ps
Tree skew, SS and FF            21.1 ps             27.2 ps, 25.7 ps
Tree insertion, SS              464.5 ps            477.7 ps
Hold buffers after the tree     2,164               2,377
Global route overflow           0                   0
After repair at global route    setup met, hold     setup met, hold
                                +15 ps              +14.9 ps
Detailed route                  0 markers, 13       0 markers, 2 h 3 min
                                iterations, 1 h 57
Routed, extracted (ECO stage)   (sign-off) +2.3     -24.0 ps setup SS (10
                                ps setup, -14.7 ps  endpoints), -13.9 ps
                                hold, 36 slew pins  hold FF (11), 34 slew
                                                    pins
==============================  ==================  ==================

Routing cost run-5 24 ps of setup against global route, on the window's registers in the west
block (``u_window/win_hi[8]``, ``win_lo[17]``) and ``coef_wdata`` into slice 7, and 14 ps of
hold on scan hops. The ECO stage's repair step found them and repaired::

   repair_design: 50 slew violations, 20 buffers in 50 nets
   repair_timing -setup: 10 endpoints, 11 cells resized (10 Vt swaps), WNS -24.0 to +0.4 ps
   repair_timing -hold: 38 endpoints, 31 hold buffers, WNS -13.9 to +10.2 ps
   repair: 51 cells added, 129 nets rerouted

The resizer times the new cells' nets with wire load models (EST-0027), the rest from the
extracted wires.

That first ECO route kept the wires of the nets that the repair had not touched. The router
took every net's guide from the incremental global route and laid new routes over the old
wires: its first pass reached 899,496 markers at 80%, most of them between a net and its own
old wires (``marker -- src: net7413``, on M3). We stopped it after 17 minutes. The ECO stage
now removes every signal wire after the incremental global route and routes the top again
from its guides, as the first detailed route does, and repairs setup to 10 ps as well as hold,
since every net gets a new route (commit b4e36f3).

Run-5's ECO route (commit b4e36f3) ended with no router marker after 1 h 32 min, and the stage's
own figures then showed what had gone wrong::

   after
     setup_slow -164.8
     hold_slow 13.2
     hold_fast 5.4
     setup_endpoints 13
     hold_endpoints 0
     slew_pins 57
     cap_pins 2

Sign-off of run-5
-----------------

``signoff run signoff/thaw_lin.toml -j 12 --record`` on run-5 (commit b4e36f3) ended in
``SIGNOFF FAIL``: 23 checks pass, routing, drc and lvs fail, slack and electrical stay open.

=========================  ==============================  ==============================
Check                      Run-4                           Run-5
=========================  ==============================  ==============================
Setup, SS                  +2.3 ps                         **-164.8 ps** (13 endpoints)
Hold, every mode, corner   **-26.9 ps** (shift SS)         +6.5 ps
Port skew, clk, SS         45.5 ps                         27.2 ps
Clock slew, TT             43.6 ps                         38.5 ps
Slew, capacitance, SS      **36 pins**, 0                  **57 pins**, **2 pins**
IR drop, VDD and VSS       1.53%, 1.81% (78.0 mW slices)   1.06%, 1.40% (54.0 mW slices)
Routing rules              pass                            **30,953 markers** in 12 rules
LVS (traced)               pass                            **5 wires missing from GDS**
DRC (deck)                 pass                            **24,247 markers** in 6 rules
Power                      638.8 mW                        446.9 mW
=========================  ==============================  ==============================

The own checks on run-5: hold buffers 3.98% and SLVT 17.6% of the top's cells, scan shift on
all five chains, the reset simulation and the slice's layout figures pass. The flat run
(sign-off's netlists and parasitics of both levels) reads -172.6 ps of setup at SS (17
endpoints) and 115.0 ps of clock skew at SS (top groups up to 86.7 ps from the slices' mean,
against 55.4 ps in run-4), and meets hold in both modes (+8.3 ps at FF), insertion (535.9 ps)
and the skew at FF (76.0 ps).

Two faults of the ECO script caused the setup, design rule and layout misses:

* It did not apply the flow's dont-use list, which each ORFS stage applies itself. Its design
  rule repair took HB1xp67 delay cells as slew buffers (19 of them, ``load_slew11535`` on
  ``coef_wdata[15]`` with 210.9 ps), which set the -164.8 ps path and the two capacitance
  misses. Fixed in commit c2bb354.
* It extracted the routed database and wrote it afterwards. OpenRCX rewrites the routed wires
  as it extracts: on run-4's clean routed top, the router's checker found 16 markers in a
  40 by 18 um window, and 44,325 in the same window once the database had been extracted and
  written (``drt::check_drc``, separate sessions). That explains both ECO routes: the first
  one's 899,496 markers on wires that the session had extracted before routing, and run-5's
  routing, deck and GDS misses after an extraction that came before the database was
  written. The database is now written before the last extraction (commit 716ec8b), and the
  repair step's own extraction only touches wires that it removes and routes again.

The flat skew grew from 83.0 to 115.0 ps at SS between run-4 and run-5 through four
synchroniser flops in the west block: the register port's request synchroniser at 420.8 ps
and the core reset synchroniser at 436.1 ps, where the tree's balance had put the first two
within 27 ps of the rest. Without them the spread is 77 ps (458.7 ps at the output registers
to 535.9 ps in slice 2). Run-5's clock nets were routed a second time in its ECO stage, on top
of the extraction fault above; why those leaves ended 35 ps early is not read yet.

Run-6 reran the ECO stage on run-5's routed database with both fixes (commit 716ec8b). Its
repair step met setup by 12.1 ps and hold by 10.3 ps with the extracted wires (62 cells added,
37 resized), and its route of every net ended with no marker after 1 h 37 min. The
stage's figures on the new route::

   after
     setup_slow -25.8
     hold_slow 12.2
     hold_fast 8.5
     setup_endpoints 2
     hold_endpoints 0
     slew_pins 35
     cap_pins 0

Hold holds, but the new route of every net takes back what the repair gained on setup and
slew: -25.8 ps and 35 pins, against -24.0 ps and 34 pins on the first route. An ECO that
routes every net again cannot close the last misses. The next step is an ECO that keeps the
wires of the nets it does not touch, with the extraction in a session of its own that writes
only parasitics.

``signoff run signoff/thaw_lin.toml --only routing,lvs,slack,electrical,clocks -j 12`` on
run-6 confirms both fixes and the remaining misses: routing (6 of 6 items), LVS (7 of 7) and
clocks (16 of 16) pass, hold is met in every mode and corner (+9.2 ps), setup misses by 25.8 ps
on 2 endpoints (``u_window/win_hi[24]`` to ``u_slice_7/coef_wdata[56]``), and slew by 35 pins
at SS only (worst ``place6265/A`` 528.9 ps).

.. image:: images/thaw_lin_run5.png

Sign-off of run-6
-----------------

The full ``signoff run signoff/thaw_lin.toml -j 14`` on run-6 ended in ``SIGNOFF FAIL`` with 26
checks passing; slack and electrical stay open, and record fails because run-6's figures are
not the recorded ones (they are recorded only from a passing run).

=========================  ==============================
Check                      Run-6
=========================  ==============================
Setup, SS                  **-25.8 ps** (2 of 7,261 endpoints, -35.0 ps in all)
Hold, every mode, corner   +9.2 ps
Port skew, clk, SS         26.3 ps
Clock slew, TT             38.3 ps
Slew, capacitance, SS      **35 pins**, 0
IR drop, VDD and VSS       1.06%, 1.38% (54.0 mW slices)
Routing rules, LVS         pass, pass
DRC (deck)                 pass, 194 of 966 windows, no judged marker
Power                      446.9 mW
Wire                       381,713 um, of it 356 um on M7
=========================  ==============================

The flat run on run-6 (``scripts/flat_timing.sh`` on sign-off's netlists and parasitics of both
levels) reads -31.1 ps of setup at SS on 2 endpoints (``u_window/win_hi[24]`` to
``u_slice_7/u_window/word[56]``, the path of sign-off's miss), hold met in both modes (+7.4 ps
at FF), insertion 535.7 ps, and 124.2 ps of skew at SS (83.3 ps at FF) against 100 ps.

The flat skew
-------------

The four earliest of the 22,213 clock sinks at SS are two synchronisers of the west block:
the register port's request synchroniser (``u_csr_access/u_req_sync``, 411.5 and 414.4 ps) and
the core reset synchroniser (``u_core_reset_sync``, 426.8 ps). The next earliest sink is at
457.4 ps, and the latest at 535.7 ps in slice 2, so without those four the spread is 78.3 ps.
Each of the two sits on its own leaf of the west tap, behind seven BUFx4f pads of the tree's
balance (17.5 ps each at SS)::

   clk  ->  clktrunk_regroot7844 .. clktap_west  224.8 ps
        ->  clkbuf_0_clktap_west_net             253.1 ps
        ->  clkbal_pad7913 .. clkbal_pad8379     381.2 ps (seven pads)
        ->  clkbuf_1_1__f_clktap_west_net        409.3 ps
        ->  u_csr_access/u_req_sync/stage_1      414.4 ps

The balance set these leaves to its target on wires estimated from placement (run-5's tree:
all sinks 450.5 to 477.7 ps at SS). A pad's delay is the cell's and moves little once the wires
are extracted, while the long branches gain wire delay: the top's register groups ended near
485 ps and the slices' flops at 488 to 536 ps. A leaf made of pads ended 60 to 75 ps early.

The ECO stage now trims the tree on the extracted wires (commit ecb7c98): a register leaf of
``clk`` whose mean arrival at SS lies more than 40 ps before the mean of the top's registers
gets BUFx4f pads ahead of its leaf buffer, up to that mean. On run-5's route it padded exactly
those two leaves, four pads each, and the top's registers then spanned 457.5 to 508.1 ps at SS
(mean 486.5 ps).

The slew misses: the crossings of the slice row
-----------------------------------------------

Run-6's 35 slew pins at SS are of two kinds. 21 are inputs of buffers in the south strip
(worst ``place6265/A``, 528.9 ps against 320 ps), each on a net that spans more than 100 um
north to south: it crosses the row of slices. 14 are the slices' own input pins, held to
100 ps by the slice's view (worst ``u_slice_5/coef_wdata[44]``, 143.9 ps), on segments of the
coefficient bus that run about 85 um along the south strip behind a BUFx2; there a buffer can
stand, and the ECO's repair reaches them. The coefficient window ``u_window`` sits in the north
strip, beside the 512 bits of ``slice_rdata`` that it reads from the slices' north edges, and
drives the 64 bits of ``coef_wdata`` to their south edges; 173 nets in all span more than
100 um north to south (run-7, first ECO round).

The slices block M1 to M6, so over a slice only M7 runs north to south. With the platform's 25%
reduction on M7 the global route left M7 almost unused (831 of 608,542 units in run-5's
global route; 356 um of run-6's 381,713 um of wire), and the crossings took the 6 um channels between slices
on M3 and M5 instead: 15,746 um of their vertical guides on M3, 6,221 um on M5 and 357 um on M7.
No cell can stand in a channel, and the bundle routes side by side. ``coef_wdata[33]``, 117 um
from ``u_window/_1081_`` (INVx4) to its loads, carries 6,553 ohm and 43.8 fF in sign-off's
parasitics, 35.2 fF of it coupling: 56 ohm and 0.37 fF per um, against the platform's estimate
of 32 ohm and 0.17 fF, and against a median of 25 ohm and 0.20 fF per um over the 2,147 nets
longer than 40 um. The net of ``place6133/A`` after the first ECO round runs 227 um of wire
(147 um on M3, 72 um on M2) for 115.8 um of span.

The ECO cannot mend that: a repeater has no row in the channel or over a slice. Its first
round placed BUFx2 cells beside the drivers (``wire11572`` at 125.8 um, its driver at
126.1 um), which kept the long segment and weakened its driver.

The channels are now closed on M3 and M5 over the slices' height and M7 keeps 90% of its
capacity (``flow/route/thaw_lin_layers.tcl``, commit cef6703), in the top's global route and in
the ECO stage's. Judged at global route on run-5's tree, standalone (``global_route`` with the
top's settings, 13 to 20 s each):

==============================  ==========  ==========  ==========  ========
Setting                         M3 (um)     M5 (um)     M7 (um)     Overflow
==============================  ==========  ==========  ==========  ========
Platform (25% on M2 to M7)      15,746      6,221       357         0
M3, M5 at 95% in the channels   7,687       5,062       9,786       0
  (5 um short of the ends)
M3 closed in the channels       2,897       18,504      953         0
M3, M5 closed in the channels   4,887       2,441       15,944      0
==============================  ==========  ==========  ==========  ========

The figures are the vertical guide lengths of the 173 crossing nets. The last row is the flow's
setting; the release run's global route with it (commit cef6703) gave 15,882 um of the 180
crossings' guides on M7 and no overflow.

The ECO stage in rounds
-----------------------

The ECO stage now runs two rounds on the routed top (commit ecb7c98). Each round extracts the
database in a session that writes only parasitics, then repairs in a session of its own on
those parasitics: the clock trim, design rules, setup, then hold. Only the cells that the
repair adds or resizes move in legalisation, only the nets whose pins changed lose their wires,
and the router keeps every other wire. A round with nothing to repair writes the database
through. The new nets have no parasitics in the repair session (EST-0027), which the margins
(10% on slew and capacitance, 10 ps on setup and hold) and the second round's extraction cover.
An estimate of the changed nets from placement, with the extracted parasitics on the rest, was
tried: the resizer stopped with EST-0104 unless the estimate followed the removal of the
fillers, and then its setup repair ran to -249.9 ps on the estimated nets and its incremental
global route stopped with GRT-0703. It is not in the flow.

Run-7 is that stage (commit ecb7c98) on run-5's routed top, as run-6 was. Its first round::

   before (extracted)            setup_slow -24.0, hold_fast -13.9, 10 and 11 endpoints, 34 slew pins
   clock trim                    8 pads on two leaves; top registers 457.5 to 508.1 ps at SS
   after the repair              setup_slow +12.8, hold_fast +10.4, no slew pin (new nets unextracted)
   repair                        102 cells added; 132 new, resized or moved; 248 nets routed again
   detailed route                0 markers after 6 iterations, 1 h 18 min on 7 threads
   second round, extracted       setup_slow -35.1 (6 endpoints), hold_fast +9.7, 18 slew pins

The router keeps the untouched wires, but it still passes over the whole die in each iteration:
its first pass found 4,677 markers, 859 of them M1 spacing and 1,202 M2 spacing, where the
route of every net in run-6 found 13,421. The round's route takes as long as run-6's route of
every net.

The crossings stayed on run-5's route, so the second round met the same nets again.
Its second round repaired on the extracted first round (47 cells added, 49 new, resized or
moved, 75 nets routed again) and routed with no marker after 7 iterations (1 h 16 min). The
crossings got worse: where a crossing still missed its slew limit, the design rule repair
put BUFx2 cells beside the driver in the north strip, since nothing can stand further along,
and each weakened the drive into the 115 um segment. The stage's check then read, with the
functional constraints::

   setup_slow -103.7 (14 endpoints), hold_slow +14.3, hold_fast +11.2, 16 slew pins

``u_window/win_hi[21]`` to ``u_slice_7/coef_wdata[53]`` shows the chain: ``_1101_`` (INVx4),
``wire11566`` and ``wire11641`` (BUFx2 beside it), then ``wire11640`` (BUFx2) into the crossing,
282.1 ps.

``signoff run signoff/thaw_lin.toml --only routing,lvs,slack,electrical,clocks -j 7`` on run-7:
routing (6 of 6 items), LVS (7 of 7) and clocks (16 of 16) pass, hold is met in every mode and
corner, setup misses by 103.7 ps at SS on 14 endpoints (-748.1 ps in all, worst
``u_window/win_lo[22]`` to ``u_slice_7/coef_wdata[22]``), and slew by 16 pins at SS (worst
``wire11640/A``, 615.2 ps). The flat run on those files: skew 77.8 ps at SS and 58.7 ps at FF
(124.2 and 83.3 ps in run-6; top groups up to 50.2 ps from the slices' mean, against 95.9 ps),
insertion 535.8 ps, hold +6.5 ps in both modes, setup -107.0 ps on 15 endpoints.

Run-7 shows that the ECO in rounds keeps the layout clean and holds hold and the clock, and that
the clock trim brings the flat skew inside its limit; the crossings need the route, not the
ECO. The full sign-off of run-7 was not run.

.. image:: images/thaw_lin_run7.png

The build from an empty folder, with the channels closed
---------------------------------------------------------

``make signoff`` started in an empty build folder at commit 1e8c2b3 rebuilt the slice and
signed it off again: ``SIGNOFF PASS``, 28 checks, record within 2% of run-2's figures (setup
+22.4 ps, hold +8.1 ps, 54.011 mW, 8,761.5 um2). Its top was stopped in detailed routing when
the crossings were read, and the same folder went on at commit cef6703, which changes only the
top's global route and the ECO stage, from the top's global route (run-8):

* Global route: no overflow; the 180 crossings' vertical guides 15,882 um on M7, 4,707 um on
  M3 and 2,352 um on M5. Repair at global route: setup -0.6 ps, hold +12.8 ps (estimated).
* Detailed route: 2 h 2 min on 8 threads, 29 iterations, 1 marker left.
* Routed crossings: 15,426 um of M7, but 5,309 um of M6 in jogs to reach free M7 tracks between
  the slice's M7 straps; the longest run about 240 um of wire for 117 um of span
  (``coef_write``: 120 um on M7, 95 um on M6).
* Extracted (the ECO stage's first extraction): setup -79.9 ps at SS (30 endpoints), hold
  -5.3 ps at FF (6 endpoints), 32 slew pins (worst ``place6129/A``, 447.9 ps).

The worst paths go from the north strip to slice 7, through a crossing and ten buffers along
the south strip: ``u_window/win_lo[27]`` to ``u_slice_7/coef_wdata[27]`` -79.9 ps (the crossing
into ``place5728`` 206.9 ps), ``u_sequencer/active_config[6]`` to ``u_slice_7/ctl_mu_offset[0]``
-48.6 ps (into ``place6387`` 231.3 ps). Inside the north strip, ``u_window/win_cmd[8]`` to
``win_hi[16]`` misses by 47.7 ps against a capture clock at 435.2 ps, on a leaf that the ECO's
clock trim would pad. On M7 the crossings are no faster than in the channels: the jogs double
their wire, and they still cannot take a repeater. The run was stopped at its ECO stage, whose
repair would have put buffers beside the drivers again.

A repeater in the middle needs a row there. The floorplan keeps the 6 um channels free of rows
(``MACRO_ROWS_HALO_X = 3.0``); with 1 um, about 4 um of rows would stand in each channel.

Rows in the channels, judged at placement
-----------------------------------------

Placements of the top were made from run-8's synthesis with ``MACRO_ROWS_HALO_X = 1.0``, in a
scratch worktree, and judged after detailed placement (``3_timing.log``):

==============================================  ==============  ==========================
Placement                                       Setup WNS, SS   Cells in the channels
==============================================  ==============  ==========================
Run-8 (halo 3 um, no rows in the channels)      +39.5 ps        0
Halo 1 um                                       -138.0 ps       8,025
Halo 1 um, placement blockages over the         +78.5 ps        5,854 after global
  channels from macro placement to the end of                   placement, 5,941 after
  global placement, soft or hard (same result)                  detailed placement
==============================================  ==============  ==========================

With rows there, the global placer fills the channels with the monitors' logic, and placement
blockages (``odb::dbBlockage_create``, soft or hard, both read back from the floorplan's
database over the channels) did not keep it out: both gave the same placement. A try with
the blockages made in the floorplan hook is left out: that hook runs before the macro
placement, so they did not stand over the channels. A fence that only the repairs' buffers may
enter, or rows made only after global placement, are the next tries; nothing of this is
committed.

The west block as a region, and the window's two-cycle paths
------------------------------------------------------------

Run-8's worst paths began in ``u_window``, which global placement had spread along the north
strip beside the slices' read-data pins (1,375 cells, x 56 to 646 um, median y 126.9 um). Its
staging registers then drove the coefficient bus across the slice row to the slices'
south-edge pins, through channels where no repeater can stand. Counted on run-8's placement,
173 nets had pins both below and above the slice row without passing the west block, 81 of
them driven from ``u_window`` and 10 from ``u_sequencer``.

The plan puts the register port, the sequencer and the window in the west block. From commit
899b9e4 a region over the west block (x 1.08 to 19.46 um, the core's full height) holds them
through global placement, and the global-placement hook removes it, so that the repairs, the
clock tree and detailed placement see no region (``flow/thaw_lin/west_block.tcl``). Only the
window's read multiplexer stays free, to gather the slices' 512 read-data bits along the
north strip; it is found as the window's cells that the slices' ``coef_rdata`` pins reach
through logic alone.

Judged at placement (ideal clocks, ``3_timing.log``), the first try held only the modules'
registers in the region and left setup at -187.2 ps: the read select ``win_cmd[10:8]`` went
from the west block to the multiplexer cells along the north strip and their result came
back, 1,300 um in one cycle::

    Startpoint: u_window/win_cmd[8]$_SDFF_PN0_
    Endpoint: u_window/win_lo[7]$_SDFF_PN0_
                            -187.2   slack (VIOLATED)

That path has two cycles by design. A read command loads ``win_cmd`` on its start edge, and
the staging registers take the word five edges later, and ``win_cmd`` cannot load while a
command is busy. The staged word into the slices has two cycles as well: a slice takes
``coef_wdata`` on the edge after its ``coef_valid`` bit rises, and the staging registers load
only on register writes to their own addresses and at the end of a read command, never on a
start edge. Commit 84b91fb gives both paths a multicycle of two in the functional
constraints, and ``make window-proof`` proves both properties by k-induction on the register
port and the window as the top wires them, with covers that reach a read load and a write
command. ``make window-proof-negative`` removes the register port's busy interlock, and then
lets every register write load the low staging register; the proof fails on both, as it
must. Both run in ``make check``.

A first try at the exceptions named the plain flops, which the floorplan's scan swap replaces
by new instances, so the exceptions were written out empty (``set_multicycle_path -setup
-from 2``) and the flow timed the paths in one cycle. The floorplan hook now reads the
constraints again after the swap.

=========================================================  ==============  ===========
Placement of the top                                       Setup WNS, SS   Endpoints
=========================================================  ==============  ===========
Run-8 (no region)                                          +39.5 ps        0
West block region, registers only                          -187.2 ps       64
Region for all but the read multiplexer                    -41.9 ps        2
The same, with both two-cycle paths (run-9)                -62.6 ps        5
Staging registers held in the block's top 37 um (scratch)  -162.2 ps       31
=========================================================  ==============  ===========

The scratch try split the west block in two regions, the staging registers in its top 37 um
and the rest below, so that the read multiplexer would stay in the north strip. Its placement
was worse on the slices' error outputs into the monitors (-162.2 ps) and on the read data
(-99.2 ps), and it was stopped in its global route; nothing of it is committed.

Placement's ideal clocks put the top's registers at zero, while the slice's abstract carries
its own insertion on its outputs and inputs. Once the tree pads the top's registers to the
slices' insertion, the paths out of the slices gain about 170 ps and the paths into them lose
as much, so these figures only rank the tries. Run-9's global route ended
with no overflow and 3.0% of M7 used, and its repair at global route left setup at -7.0 ps
and hold at +15.0 ps (estimated). The region did not remove the crossings: 150 nets still
have pins both below and above the slice row outside the west block, against 180 in run-8's
global route. 21 are inside the read multiplexer, about 15 carry the staged word (now two
cycles), 28 are the scan hops from each slice's north-edge scan outputs, and most of the rest
are scan hops between the strips and the column resets' copies to the monitors.

Run-9: route and ECO rounds
---------------------------

Run-9 is ``make signoff`` at commit 740284a in a build folder that held the slice's stages
from the build of commit 1e8c2b3, whose inputs are the same by content, so only the top was
built: synthesis to detailed route (1 h 19 min on 14 threads, 0 markers, 43 GB peak). Its ECO
stage stopped at once: the top's route settings, which the ECO sources since commit cef6703,
set a loop variable ``channel`` that overwrote the ECO's report channel::

    Error: eco.tcl, 256 can not find channel named "597.024 11.136 603.072 125.076"

No ECO round had run since that commit. Commit e11a079 sources the settings inside a
procedure, as the flow itself does, and the ECO stage went on from the routed database.

====================================  ==============  ============  =========
Extracted, flow constraints           Setup (SS)      Hold (FF)     Slew pins
====================================  ==============  ============  =========
Routed (run-8, no region)             -79.9 ps (30)   -5.3 ps (6)   32
Routed (run-9)                        -107.6 ps (29)  -22.8 ps (2)  34
After ECO round 1 (run-9)             -72.3 ps (16)   +7.5 ps       5
After ECO round 2 (run-9, ``func``)   -51.6 ps (10)   +10.1 ps      1
After ECO round 2 (run-9, ``shift``)  +1,845.6 ps     +8.6 ps       1
====================================  ==============  ============  =========

Each round estimated its result well inside the limits (+10.6 ps and +10.4 ps of setup, no
slew pin) and its route was clean (0 markers; the first round's detailed route took 1 h 3 min
on 14 threads, with a 20 GB peak). The extraction that follows each round reads 60 to 80 ps
worse than the estimate, since the new nets are timed with the bus's resistance and
capacitance per um and not their own.

On the routed database the west block's clock leaves stood 54 to 70 ps before the top
registers' mean (403.5 to 512.6 ps, mean 473.5 ps): the tree builder balanced the register
tree's taps before the region brought about 1,000 more registers to the west tap. The first
round's clock trim padded 28 leaves with 96 buffers, and its repair took the read data from
the slices (``u_slice_7/coef_rdata[40]`` to ``u_window/win_hi[8]``, -107.6 ps) and the monitors'
results into ``u_csr_access/core_rdata`` (-88.5 ps) inside their limits. What remains after the
first round are one-cycle paths that run the die's length from the west block, or broadcast
over the north strip:

* ``u_csr_bank/threshold`` to each monitor's ``converged`` flag, -72.3 ps (6 endpoints)
* ``u_sequencer/active_config`` to ``u_slice_7/ctl_mu_slope``, -70.6 ps (5 endpoints, slices 6
  and 7)
* ``u_window/win_cmd`` to ``u_slice_7/coef_level`` and ``coef_lane``, -35.2 ps (5 endpoints)

After the second round the last one leads (-51.6 ps): ``win_cmd[6]`` to ``u_slice_7/coef_level[6]``
runs through 19 buffers along the south strip, 749 ps from the register's output to the slice
pin, about 115 ps per 100 um. The threshold broadcast stands at -23.9 ps.

The second and third are the plan's west-block-to-slice-7 paths (up to 660 um in one cycle),
which the region now places as the plan draws them; in run-6 the same logic stood in the
north strip, nearer the middle.

Run-9's sign-off (``signoff run signoff/thaw_lin.toml``, in the same ``make signoff``) passes 26
checks and leaves two open and one failed:

* ``slack``: setup -51.6 ps at SS in ``func`` (10 of 7,265 endpoints, 159 ps in all), worst
  ``u_window/win_cmd[6]`` to ``u_slice_7/coef_level[6]``; every other mode and corner meets
  setup (``shift`` +493.3 ps at SS), and hold is met everywhere (+10.1 ps at FF).
* ``electrical``: one pin over its slew limit at SS and TT in both modes,
  ``u_window/wire12739/A`` at 355.9 ps against 320 ps; capacitance met.
* ``record``: runs/signoff.csv still holds run-2's top. Run-9 is not recorded, since it does
  not pass every other check.

``runs/images/thaw_lin_run9_west.png`` (``make image-west``) shows run-9's west block and slice 0
with their placed cells: the west block's cells gather in its northern half, beside the read
multiplexer's end of the north strip.

Beside them: clocks (port skew 38.1 ps, clock slew 31.0 ps, mean arrival at the port registers
446.7 ps at SS), routing (0 router markers), LVS, the deck (0 judged
markers in 194 of 966 windows), IR drop (1.26%, 8.8 mV), power (446.4 mW), equivalence, gate
simulation, bench, coverage and mutants pass.

The own checks in the same run pass but for the flat timing: layout figures of both levels
(the top's SLVT share 18.1%, hold buffers 3.69% of its cell area), the four-state reset
simulation, the window proof, and scan shift through every chain of both levels. The flat run
(``make flat-timing``, both levels from sign-off's netlists and each slice copy's parasitics)
misses setup on the same paths and meets every clock target::

    FAIL func SS setup: worst slack -53.5 ps, TNS -189.7 ps, 12 violating endpoints
    PASS func SS clk insertion: 513.3 ps, limit 600 ps, at u_csr_bank/pending_config[2]$_SDFF_PN0_/CLK
    PASS func SS clk skew: 75.9 ps over 22213 sinks, limit 100 ps
    PASS func FF hold: worst slack 2.9 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func FF clk skew: 73.2 ps over 22213 sinks, limit 100 ps
    PASS shift FF hold: worst slack 2.9 ps, TNS 0.0 ps, 0 violating endpoints
    INFO func SS clk share: skew between the slice means 24.3 ps, 20 ps planned, over
    INFO func SS clk share: top groups against the slices' mean 34.7 ps (top g_column_reset[7].u_copy at 443.4 ps, slices 478.1 ps), 30 ps planned, over
    INFO func SS clk share: insertion to the slice clock pins 278.2 to 287.6 ps (u_slice_4/clk), 250 ps planned, over

The worst flat path, ``u_window/win_cmd[6]`` to ``u_slice_7/u_window/level[6]`` (-53.5 ps), is
sign-off's worst path with the slice's own wires (-51.6 ps on its Liberty view).

What stays open, and the next tries, each at its cause:

* The west block's one-cycle paths to slice 7 (``coef_level``, ``coef_lane``, ``coef_write`` and
  ``ctl_mu_*``) are long by design, 660 um in one cycle. The ECO's clock trim padded the west
  block's leaves to the top registers' mean, 60 to 75 ps later than routing left them, which
  also delays these launches; padding them only to 40 ps short of the mean would return most
  of that to these paths and keep the flat skew under its limit. A register stage on these
  fields towards the eastern slices is the RTL change that the report justifies if that does
  not close.
* The threshold broadcast to the 16 monitors' ``converged`` flags (-23.9 ps): in sign-off the
  flags' capture clock arrives at 410.5 ps, about 95 ps before the threshold register's launch
  (506.0 ps). The second round's clock trim found no register leaf more than 40 ps early
  (438.1 to 513.0 ps at SS); how its measure and sign-off's derated capture clock differ was
  not read.
* Each ECO round's estimate was 60 to 80 ps better than the next extraction; a round that plans
  its new nets with their own estimate, not the bus's per-um figures, is not in the flow (the
  installed OpenROAD stopped on it, see above).
* The crossings of the slice row that remain (150 nets) are off the failing paths. The one slew
  miss is a repair buffer's input in ``u_window`` (``wire12739/A``), whose net was not read.

Run-10: the ECO's clock trim to the margin, and capture skew
------------------------------------------------------------

Run-10 takes run-9's routed database through the ECO stage again at commit 17e328e, which
changes two things in the round's clock trim:

* An early leaf is padded until it lies within 40 ps of the top registers' mean, not to the
  mean. The leaves inside that margin set the spread anyway (run-9's first round left the top
  registers at 437.6 to 512.6 ps with 96 pads), so the padding to the mean only delayed the
  west block's launches.
* A leaf whose flops miss setup at their inputs is padded where the paths that its flops
  launch, their hold checks at each corner (at 20 ps a pad at SS and 12 ps at FF, the most
  that run-9's sign-off showed) and the latest top register allow, at most three pads.

Round 1 on run-9's routed database, from its report (``eco1_repair.rpt``)::

    clock: top registers 403.5 to 512.6 ps at SS (mean 473.5), 28 leaves early
    clock trim: 46 pads; top registers now 432.7 to 512.6 ps at SS (mean 475.1), 10 leaves still early
      capture leaf clkbuf_1_0__f_g_column[5].g_channel[0].u_monitor/result_clk_north_u_slice_4: 8 sinks,
        setup in -52.3 ps, out 32.4 ps, hold in slow 50.1, fast 17.8 ps, latest 472.1 ps; 1 pads
      capture leaf clkbuf_1_1__f_g_column[7].g_channel[0].u_monitor/result_clk_north_u_slice_4: 4 sinks,
        setup in -46.6 ps, out 141.0 ps, hold in slow 41.6, fast 16.5 ps, latest 469.2 ps; 2 pads
      capture leaf clkbuf_1_1__f_g_column[7].g_channel[1].u_monitor/result_clk_north_u_slice_4: 6 sinks,
        setup in -53.8 ps, out 5.0 ps, hold in slow 48.8, fast 19.0 ps, latest 469.2 ps; not padded
      capture leaf clkbuf_1_0__f_u_window/hi_clk_west: 8 sinks, setup in -28.7 ps, out 565.3 ps,
        hold in slow 50.5, fast 21.4 ps, latest 433.4 ps; 2 pads
    capture skew: 5 pads
    after the repair (new nets without parasitics): setup_slow 11.0, hold_fast 10.1, 0 slew pins
    repair: 163 cells added; 210 cells new, resized or moved; 391 nets routed again

====================================  ==============  ============  =========
Extracted, flow constraints           Setup (SS)      Hold (FF)     Slew pins
====================================  ==============  ============  =========
Routed (run-9's database)             -107.6 ps (29)  -22.8 ps (2)  34
After ECO round 1 (run-9)             -72.3 ps (16)   +7.5 ps       5
After ECO round 1 (run-10)            -68.6 ps (12)   +7.5 ps       6
====================================  ==============  ============  =========

The trim returned its share to the west block's paths: ``u_window/win_cmd`` to
``u_slice_7/coef_level`` stood at -4.3 ps after round 1 (-35.2 ps in run-9). The other two
classes did not move, and now lead (timed with the round-2 parasitics on round 1's database,
flow constraints, SS):

* ``u_csr_bank/threshold`` to the monitors' ``converged`` flags, -68.6 ps (6 endpoints). On
  the worst, ``g_column[6].g_channel[1]``, the threshold leaves its register at 584 ps, reaches
  the monitor's comparator at 1,022 ps through five buffers (the last two, ``wire12634`` and
  ``wire12633``, a BUFx2 and a BUFx3 at 85 and 72 ps once extracted), and the comparator's 13 levels
  take 425 ps more; the capture clock arrives 94 ps before the launch clock.
* ``u_sequencer/active_config`` to ``u_slice_7/ctl_mu_slope``, -34.9 ps, and to slice 6,
  -16.2 ps.

Round 2 estimated +10.1 ps of setup and +10.2 ps of hold with 2 more capture pads and 5 trim
pads, and its detailed route stopped in its third iteration::

    [ERROR DRT-1231] Pin g_column\[5\].g_channel\[0\].u_monitor/overflow$_SDFF_PP0_/SI does not have access point

The round's legalisation had put a new hold buffer (``hold12734``, HB1xp67) in the row above
that flop, beside its neighbour. Commit 1b4db7f takes a round whose repair session stops once
more with a site of padding around the round's new cells (on run-10's database the buffer
moves one site); the padded round was not run on run-10. Run-10 has no sign-off: the steps
after the ECO stage, run as ``make signoff`` runs them, started the failed stage again, and
the run was stopped. ``make signoff`` now ends after a failed top flow.

What run-10 shows is that the two remaining classes are not the clock tree's: both are
one-cycle paths over the die's length, each a broadcast from the west block, which the
repair can only buffer. Commit ac2ea9e changes the RTL for both (the design review's item
C2): the step sizes pass one register stage at the top, outside the west block's region, and
each monitor compares with its own copy of MON_THRESHOLD taken when MON_RESULT is latched.
The window's ``coef_level``, ``coef_lane`` and ``coef_write`` stay one-cycle paths, which
round 1 brought to -4.3 ps.

Run-11 is ``make signoff`` from an empty build folder at that RTL. Its placement (ideal
clocks) reads -53.8 ps at SS, against run-9's -62.6 ps, led by the slices' read data into the
window, which run-9's clock tree and ECO closed. Its further stages had not ended when this
record was written.

The deck on three draws
-----------------------

The deck passes on run-9's GDS in sign-off's own draw and in two further draws
(``signoff run signoff/thaw_lin.toml --only drc --seed 2`` and ``--seed 3``), each on 194
windows with no judged marker (319,582, 319,758 and 319,366 markers in the 19 rules that stock
blocks break too). ``scripts/deck_windows.py`` places the three draws' windows on the die's
69 x 14 grid::

    all draws: 316 of 966 grid cells
      row 0: 61 of 69
      row 1: 26 of 69
      row 12: 61 of 69
      row 13: 61 of 69

Rows 0, 12 and 13 are the south and north strips' edges, and rows 2 to 11, over the slices,
took 8 to 14 windows each. The other 650 windows were not run.

