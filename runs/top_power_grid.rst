The top's power grid (IR experiments on run-2)
==============================================

Run-2's top dropped 7.27% on VDD and 8.79% on VSS against its 2% share of the 3% limit, read
at each slice's supply node and as large at all eight slices (runs/first_pass.rst). Two
things set that figure:

* The mesh. M9 is thin, and the top had one 1.6 um strap of each rail every 20 um on M8 and
  M9. The largest currents, up to 27.6 mA, left the feed points along those single straps.
* Sign-off's model of a hardened block. Each slice counts with its own run's 78.0 mW, and the
  analysis feeds that current into each of the slice's 21 M6 pin straps per rail at the
  slice's centre: on ``u_slice_0`` the largest M6 currents in ``ir/VSS.current.csv`` all run
  away from x = 60.912 um, its centre, along the 0.288 um M6 strap to the nearest V6 array.

The slice's power holds 68.2 mW of SRAM: sign-off adds the limits' 3 mW for each SRAM to the
5.52 mW that the SRAM's Liberty view gives, where the specification assumes 3 mW per SRAM.
The grid is sized for sign-off's figure.

Experiments
-----------

Each layout below was built by ripping up run-2's routed grid and running pdngen again
(``flow/thaw_lin/pdn.tcl`` with the changes listed), with feed points from
``scripts/bump_sources.py`` for the new straps, and judged by
``signoff run signoff/thaw_lin.toml --only ir`` on that database. The signal routing was not
redone, so these figures judge the grid alone, not a buildable layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Drop VDD
     - Drop VSS
   * - run-2: M8/M9 1.6 um pairs every 20 um, M7 every 10.8 um
     - 7.27%
     - 8.79%
   * - M8/M9 2.0 um pairs every 8 um
     - 4.06%
     - 4.32%
   * - and M7 every 5.4 um in both grids
     - 3.09%
     - 2.97%
   * - and M7 every 2.7 um
     - 2.35%
     - 2.47%
   * - and M8/M9 1.9 um every 6 um
     - under 2%
     - 2.11%
   * - the core grid's M7 back to 10.8 um
     - under 2%
     - 2.11%
   * - the slice grid's M7 pair centred on each slice
     - 1.76%
     - 1.98%
   * - the same with the slice grid's M7 every 5.4 um
     - 1.93%
     - 2.27%
   * - M8/M9 1.9 um pairs every 5 um, slice M7 every 2.7 um, centred
     - **1.54%**
     - **1.82%**

The last layout is the one in ``flow/thaw_lin/pdn.tcl`` since commit 6b0c2fc. Its M8 and M9
straps stand just under the deck's 2 um maximum width. The core grid's M2-to-M7 stack also
gets the slice grid's V6 cut pitch, for run-2's 28,204 V6.S.1-2-3 markers. Neither the deck
nor the router has run on this grid yet; run-4 builds the top with it from the floorplan.
