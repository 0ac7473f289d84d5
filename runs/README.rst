Runs
====

One row per run that reached a stage. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps
setup uncertainty, ideal clocks before the clock tree, and with the scan flops and clock gates in.
Hold is at FF. A dash means the stage was not reached.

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

Hold is not repaired before the clock tree, so the hold figures only show where padding will
be needed.
