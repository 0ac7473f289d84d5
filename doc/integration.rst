Thaw-LIN integration notes
==========================

The chip takes Thaw-LIN as one hardened block, ``thaw_lin``, placed between the two
half-converters on its south edge and the downconverter on its north edge. Inside it, eight
copies of the hardened slice ``lin_slice`` stand in one row under the top's shared logic. The
block runs on ``clk`` at 1.0 GHz from the converter's divider, and its register port runs on
``reg_clk`` at 100 MHz, asynchronous to ``clk``.

Both levels at the current RTL are signed off: run-25 built the slice from an empty build
folder, and ``signoff run signoff/lin_slice.toml`` ends in ``SIGNOFF PASS`` on its layout
(run-25's record run, and again in run-27's make); run-27 built the top over it, and
``signoff run signoff/thaw_lin.toml`` ends in ``SIGNOFF PASS`` on run-27's layout (the README's
Status section; release 1.2). The top's and the flat run's figures below are run-27's
unless they name another run. Every figure below names the run that made it, and
figures that rest on the SRAM's typical-only view are estimates (see `SRAM view`_). Nothing
was run for these notes beyond what they name.

Outline
-------

The die is 680.616 x 137.7 um, 93,720.8 um2 (run-27), against the specification's
100,000 um2. The slices stand at R0, west to east, with channels of 6.48 um between them that
carry wires only. A south strip of 10 um holds the input registers and the clock trunk, a north strip of
12 um the output registers and the monitors, and a west block of 20 um the register port,
synchronisers, sequencer and coefficient window. Each slice is 76.464 x 113.4 um, 8,671.0
um2 (run-25).

The top routes signals on M1 to M7 and carries its supply mesh on M8 and M9. The slices block
M1 to M6 except for the M6 track bundles, a third of each slice's M6 tracks, that they leave
free for the top's converter bus and clock trunk. The block's LEF is written with its occupied
layers bloated, so the chip sees M1 to M9 as taken over the outline.

Pins
----

Pins stand on the routing tracks of their layer. Bit 0 of each bus is its westmost or
southmost pin.

=====  =====  ========================  ===================================================
Edge   Layer  Ports                     Placement
=====  =====  ========================  ===================================================
south  M5     ``clk``                   centre of the edge
south  M5     ``adc_a_code`` (192)      evenly from the west edge of slice 0 to 4 um west
                                        of ``clk``
south  M5     ``adc_b_code`` (192)      evenly from 4 um east of ``clk`` to 1 um inside the
                                        east core edge
north  M5     ``dout_sample`` (224)     bits 28i to 28i+27 centred above slice i, 0.576 um
                                        apart
north  M5     ``dout_valid``            in the channel between slices 3 and 4
west   M4     98 pins                   one row, 0.96 um apart from 2 um above the core
=====  =====  ========================  ===================================================

The west row holds, south to north, ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``,
``rst_n``, ``reg_rst_n``, ``reg_clk``, ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``,
``csr_ack`` and ``csr_rdata``. The east edge has no pin. Directions, widths and uses are in
the Thaw-LIN interface, section Top ports.

Clocks
------

``clk`` enters at the south-edge centre. A block trunk, a binary tree along the south strip,
takes it to the eight slice clock pins at the slices' south-edge centres. A register trunk
takes it to 17 taps, one in each strip region and one in the west block, and the tree builder
builds only below the taps and the clock gates. The top's registers are padded to the slices'
own insertion. The specification allows 600 ps of insertion from the ``clk`` pin and 100 ps
of skew over all flops and SRAM clock pins, both measured flat.

===================================  =================  =================  ===============
Figure                               SS                 FF                 Run
===================================  =================  =================  ===============
Flat insertion from the ``clk`` pin  533.7 ps           349.5 ps           run-27
Flat skew over 21,687 sinks          83.7 ps            75.6 ps            run-27
Slice clock pins (flat)              255.9 to 289.3 ps  166.2 to 195.4 ps  run-27
Mean arrival at the port registers   458.7 ps           295.6 ps           run-27, sign-off
Port skew of ``clk``                 40.5 ps            38.2 ps            run-27, sign-off
``reg_clk`` insertion (flat)         159.2 ps           92.5 ps            run-27
===================================  =================  =================  ===============

Each slice clock pin lies between the output of its trunk leaf and the two cells that it
drives inside the slice; the range spans those bounds over the eight slices (slice 7 earliest,
slice 1 latest). The mean arrival at the port registers is 354.2 ps at TT (run-27, sign-off);
the flat run does not time TT. In run-27's flat run the skew splits at SS into 31.8 ps inside
one slice (``u_slice_0``; 50 ps planned), 23.4 ps between the slices' means (20 ps planned)
and up to 48.5 ps between the top's register groups and the slices' mean (30 ps planned;
``g_column[1].u_align`` at 526.7 ps against the slices' 478.2 ps); the second and third are
over their planned shares, as is the insertion to the slice clock pins (289.3 ps against
250 ps planned), while both limits hold. At FF the same shares are 30.6 ps, 19.2 ps and
42.0 ps (the third over). The full clock report at each corner, by slice, SRAM column and top
register group, is ``runs/flat_clock_run27_SS.txt`` and ``runs/flat_clock_run27_FF.txt``,
written by ``scripts/flat_clock_report.tcl`` in run-27's ``make signoff``. Run-22's figures
were 485.8 ps and 63.3 ps at SS, run-17's 523.4 ps and 85.6 ps.

Port budgets
------------

Budgets count from the mean arrival of the port's clock at the block's own registers, midway
between early and late, at each corner. The insertion delay therefore does not consume them,
and the chip must balance the converter's and the downconverter's clocks with that mean, which
sign-off read at 458.7 ps at SS, 354.2 ps at TT and 295.6 ps at FF from the ``clk`` pin on
run-27's layout (run-22: 431.4 ps, 331.2 ps and 275.2 ps; run-17: 445.1 ps, 342.7 ps and
285.2 ps). The SDC states these budgets, the
same in ``func`` and ``shift``.

============================================================  ===========  ======  ===
Ports                                                         Clock        Max     Min
============================================================  ===========  ======  ===
``adc_a_code``, ``adc_b_code`` (in)                           ``clk``      350 ps  0
``dout_sample``, ``dout_valid`` (out)                         ``clk``      450 ps  0
``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata`` (in)  ``reg_clk``  4 ns    0
``csr_ack``, ``csr_rdata`` (out)                              ``reg_clk``  4 ns    0
``scan_in[3:0]``, ``scan_out[3:0]``                           ``clk``      400 ps  0
``scan_in[4]``, ``scan_out[4]``                               ``reg_clk``  4 ns    0
============================================================  ===========  ======  ===

The converter halves must therefore change their codes at the pins no earlier than the mean
arrival of the launching edge and settle them within 350 ps after it. The block's outputs
settle at least 450 ps before the next edge's mean arrival and change no earlier than the
launching edge's. The downconverter must capture them with at most 450 ps of wire and setup,
and with a hold requirement at its pins of at most 0 ps. Inputs are timed as driven by a
BUFx4_ASAP7_75t_R and outputs as loaded with 4 fF, and the neighbours must drive and load no
worse.

The latency from the converter pins to the downconverter pins is 11 ``clk`` cycles against
the limit of 13, and the throughput is 16 samples per cycle (bench workload, run-2's
sign-off).

Resets
------

Both resets are active low and asynchronous at the pins. Each reaches only the first stage of
its own two-flop synchroniser, and in ``func`` the SDC bounds its wire to 1 ns with no hold
check. Either reset alone leaves the other domain running.

=============  ======================  ===============================================
Reset          Minimum low time        In the other clock
=============  ======================  ===============================================
``rst_n``      8 ``clk`` cycles        none, since ``rst_n`` clears no ``reg_clk`` flop
``reg_rst_n``  4 ``reg_clk`` cycles    the ``clk`` side sees the request fall within
                                       2 ``clk`` cycles, which the 4 ``reg_clk`` cycles
                                       cover
=============  ======================  ===============================================

After ``rst_n`` rises, the slices initialise their tables and accumulators over 128 cycles.
``dout_valid`` rises with the first valid sample, 137 ``clk`` edges after the first edge at
which the synchroniser samples ``rst_n`` high, and register requests wait until
initialisation ends.
What each reset clears is given in the Thaw-LIN specification, sections Resets and Event
timing.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``reg_clk`` with a
16-bit byte address and 32-bit data. The master holds ``csr_write``, ``csr_addr`` and
``csr_wdata`` with ``csr_req`` high until ``csr_ack`` rises, and starts the next transfer only
after ``csr_ack`` has fallen. A transfer takes about eight ``reg_clk`` cycles. No request is
acknowledged while the logic behind it is in reset. The protocol, the register map and the
outcome of requests that meet are in the Thaw-LIN interface, sections Register-port protocol,
Register map and Meeting requests.

Scan and test
-------------

In functional operation ``scan_en`` and ``test_mode`` are held low. In ``shift`` both clocks
run at 100 MHz from the tester, ``scan_en`` is high, which also opens every clock gate, and
``test_mode`` is high, so both resets come straight from their pins as synchronous inputs of
their own domain with a 4 ns budget.

=======  ======================  =============  ======================================
Chain    Ends                    Clock          Length
=======  ======================  =============  ======================================
0 to 3   ``scan_in[3:0]``,       ``clk``        5,390 flops each (chain 2: 5,389)
         ``scan_out[3:0]``                      through the slices and the top
                                                (run-27)
4        ``scan_in[4]``,         ``reg_clk``    87 flops (run-27)
         ``scan_out[4]``
=======  ======================  =============  ======================================

No chain ends on a synchroniser's first stage. The scan shift simulation passed on all five
chains of run-4's, run-5's, run-9's, run-17's, run-20's, run-22's and run-27's netlists.

Power
-----

The top's grid has M1 and M2 rails in the strips and the west block, stacked straight up to
M7 straps of 0.544 um every 10.8 um. Over each slice a pair of M7 straps every 2.7 um lands on
the slice's M6 supply pins, with one pair centred on the slice. An M8/M9 mesh of 1.9 um
straps, a pair every 5 um, carries the supply across the die, and the chip feeds it on M9.
Inside the slice, M5 and M6 straps repeat every 5.4 um over its whole area.

The IR figures assume a bump array of 40 um pitch per rail. VDD bumps stand at 20 um plus a
multiple of 40 um in both directions from the die's origin, and VSS bumps are offset by half a
pitch in both directions. Each bump has a 16 um pad and feeds three points on each M9 strap
of its rail under the pad. The committed feed points (459 on VDD, 450 on VSS) were written
from run-4's routed grid. With any other bump map the feed points must be written again and
the top's drop judged again.

The specification allows 3% static drop per rail, shared as 1% in the slice and 2% in the
top, since the two levels' drops add.

=============  =====  ================================  ==============
Level          Share  Drop                              Run
=============  =====  ================================  ==============
``lin_slice``  1%     0.64% (4.5 mV)                    run-25
``thaw_lin``   2%     1.27% on the worse rail (8.9 mV)  run-27
=============  =====  ================================  ==============

Both figures are sign-off's, and the two levels add to at most 1.91%. The slice's drop is
judged with ideal supplies on its 21 M6 pin straps per rail, and the top's with each slice's
current entering at those pins. Each slice draws 53.6 mW (44.2 mW in its eight SRAMs) in
run-25's sign-off (54.0 mW in run-22's), and the block 443 mW in run-27's (VSS 1.27%, VDD
1.23%; run-22: 446 mW, 1.31% and 1.06%).

SRAM view
---------

The 64 SRAMs (``fakeregfile_128x64``) have a single Liberty view, at the typical corner. Its
arcs are read at every corner and derated by 10% in place of the 5% OCV. Sign-off takes each
SRAM's power under the workload from the same view, 5.52 mW, which is above the 3 mW at which
the specification states the drop. Every timing, power and IR figure in these notes rests on
that view and is an estimate. The top's sign-off figures also rest on the slice's Liberty
view in place of its layout, and only the flat run times both levels from their own
parasitics.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
levels into ``build/views``, with their checksums in ``SHA256SUMS``, and then runs ``make
views-check`` on them. The views of release 1.2 (``make views`` in run-27's checkout and
build folder at commit 7e011db, after its ``make signoff``; the views' inputs are 51cd2f2's):

=================================  ============
File                               Size (bytes)
=================================  ============
``lin_slice/lin_slice.flow.sdc``   658
``lin_slice/lin_slice.func.sdc``   3,928
``lin_slice/lin_slice.gds``        28,416,074
``lin_slice/lin_slice.lef``        43,737
``lin_slice/lin_slice.shift.sdc``  4,071
``lin_slice/lin_slice.spef``       27,105,409
``lin_slice/lin_slice.v``          4,887,947
``lin_slice/lin_slice_FF.lib``     220,541
``lin_slice/lin_slice_SS.lib``     220,957
``lin_slice/lin_slice_TT.lib``     220,655
``thaw_lin/thaw_lin.flow.sdc``     1,255
``thaw_lin/thaw_lin.func.sdc``     6,854
``thaw_lin/thaw_lin.gds``          85,203,370
``thaw_lin/thaw_lin.lef``          123,366
``thaw_lin/thaw_lin.shift.sdc``    4,130
``thaw_lin/thaw_lin.spef``         54,009,798
``thaw_lin/thaw_lin.v``            6,782,111
``thaw_lin/thaw_lin_FF.lib``       540,569
``thaw_lin/thaw_lin_SS.lib``       541,577
``thaw_lin/thaw_lin_TT.lib``       540,849
=================================  ============

``make views-check`` runs two checks. ``scripts/check_views.py`` reads each level's LEF, its
three Liberty views and its netlist, and fails unless the LEF's signal pins, every Liberty
view's pins (buses expanded) and the netlist's ports are the same names with the same
directions, the LEF has VDD and VSS as supply pins, no Liberty view declares those supplies
as signal pins, and every file matches ``SHA256SUMS``. On run-27's views both levels pass
(27 items): ``thaw_lin`` 680.616 x 137.7 um with 708 signal pins, ``lin_slice`` 76.464 x
113.4 um with 265, and all 20 files match ``SHA256SUMS``.

``scripts/readback_views.py`` reads each LEF after the platform's technology LEF in a fresh
OpenROAD session, each Liberty view in a fresh OpenSTA session, and each GDS in KLayout, and
fails unless OpenROAD holds the LEF's macro at the LEF's size with its pins, OpenSTA reads one
cell of the level's name with the LEF's signal pins and its timing arcs, and the GDS has the
level as its only top cell, a bounding box equal to the LEF's outline, and a label of each LEF
pin's name on the pin's layer, inside the pin's shape. On run-27's views all ten items pass:

* ``lin_slice``: the LEF in OpenROAD (267 pins with VDD and VSS), each Liberty view in OpenSTA
  (265 pins, 403 timing arc sets), and the GDS (box equal to the LEF's outline, all 267 pins
  labelled on their shapes).
* ``thaw_lin``: the LEF in OpenROAD (710 pins with VDD and VSS), each Liberty view in OpenSTA
  (708 pins, 1,147 timing arc sets), and the GDS (box equal to the LEF's outline, all 710
  pins labelled on their shapes, VDD and VSS among them).

The top's VDD and VSS pins are its M9 straps (``flow/thaw_lin/pdn.tcl``; 136 and 137
rectangles on M9 in run-22's LEF, which was 122,914 bytes against run-20's 4,284,618, when the
abstract writer took the supply nets' shapes on M1 to M9 as the pins). Run-20's views, of
release 1.0, had no supply label in the top's GDS. The first ``make views`` on run-22's
layout, at 8d5917e, failed the read-back on the top's three Liberty views: with the top's
supply pins in the database, ``write_timing_model`` wrote VDD and VSS as signal input pins.
``flow/top_views.tcl`` now turns them into supply pins with the corner's voltage map, as the
slice's views do (be4be91), and the second run passed.

``make views-negative`` feeds both checks faulty copies, each of which must fail: the top's
views for the pin check, and the slice's for the read-back (a LEF that OpenROAD cannot read, a
LEF whose outline the GDS does not have, a Liberty view that OpenSTA cannot read, and a GDS in
which one pin's label names another pin). Run in run-27's checkout at 7e011db on its views
(and in run-22's at be4be91 on run-22's), every case came out as expected (11 cases of the pin check and 5 of the read-back, each with a good copy among them). The SPEF is the flow's own extraction
(``6_final.spef``), one file for both corners, and not sign-off's per-corner parasitics.
Neither check judges timing.

Open items
----------

No sign-off check of either level is open on run-27's layout, and ``signoff/pending`` is
empty. The README's Status section gives each level's verdict. Open beside it:

* The top's setup margin is +16.8 ps at SS, into column 6's CONVERGED flag (the design
  review's item C5), met by the ECO's clock padding and repair. An RTL fix that takes the
  flags through the monitor read stage was placed at +134.4 ps (run-21) and reverted, so that
  the RTL is that of the signed-off layout. A read of CONVERGED therefore returns the flags
  as they stand at the access, not one cycle older. Flat hold at FF is +1.2 ps, on slice 0's
  output into the top's output alignment; the worst slew at SS is 319 ps against 320 ps.
* Three shares of the plan's clock split are exceeded while both limits hold (see `Clocks`_).
* The slice's ``aligned`` and ``returned`` output groups (by 91.7 and 107.2 ps), its
  ``sequencer`` input group (by 29.3 ps) and its scan enable (by 157.1 ps) take more than their
  budgets on run-27's top, inside paths that meet setup (the plan's Slice budgets section).
* Run-27's layout is not one ``make signoff`` from an empty build folder: it took run-25's
  build folder up from the top's floorplan, reusing the slice's stages.
* The flow repairs with one set of constraints that holds the hold checks of both modes, since
  the installed OpenROAD stopped with two modes defined. The ECO stage then checks each mode's
  own constraints.
* An ECO round that changes cells routes over the whole top (run-27: 82 min for the first
  round, and 94 min for the second, with one retry after DRT-1231).
* The flow's own repair at the top's global route is skipped, and the project's own repair
  runs once there instead. The global route reduces M6 by 10% in place of the platform's
  25%, and the detailed route stops after 34 iterations.
* Two slice mutants survive, gates stuck open on registers that are always reloaded before
  use, and three at the top that no port can observe.
* Sign-off takes each SRAM at its Liberty figure, so both grids are judged at a higher load
  than the specification's (see `SRAM view`_). The feed points come from the assumed bump
  array, not from a chip bump map.
* The deck ran on 194 of 966 windows a draw: sign-off's own draw on run-27's GDS, with no
  judged marker; three draws on run-22's GDS covered 325 of the 966 grid cells.

Not yet measured: the drop at a chip bump map. The top's detailed route of run-20 and of run-22, whose
inputs differ only in the supply pins of run-22's power grid, were compared as DEF: equal in
every component and every net's wiring (runs/closure.rst, run-22). The finished layouts
differ, since the ECO's rounds took different repairs.
