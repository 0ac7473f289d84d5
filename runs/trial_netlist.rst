Trial netlist (trial-1)
=======================

This run took the full-size RTL of both levels through synthesis and placement at 1.0 GHz, to
count cells, choose ``ACC_WIDTH`` and find long paths while RTL changes are cheap. It ran with
``make lin_slice-place`` and ``make thaw_lin-place`` on 8 and 4 threads. Timing is at SS with
ideal clocks, 5% OCV, 30 ps of setup uncertainty, the 10% derate on the SRAM's typical-only
view, scan flops swapped in and clock gates mapped to the kit's ICG.

Cell counts
-----------

The first synthesis of each level, from the flow's ``synth_stat.txt``:

==============  ===========  ==============  =============
Level           Cells        Area (um2)      Estimate
==============  ===========  ==============  =============
``lin_slice``   16,327       4,285           22,000
``thaw_lin``    22,954       2,963 (own)     12,000
==============  ===========  ==============  =============

The slice count includes its eight SRAMs and 27 clock gates. A quick synthesis with Yosys's own
mapping gave 9,438 cells at ``ACC_WIDTH`` = 24, 10,165 at 28 and 10,921 at 32, so the width moves
the slice by about 190 cells a bit and no accepted width reaches 22,000. We set ``ACC_WIDTH`` to
32, the nearest, which also gives the largest block (2^14 cycles). The slice stays about 26%
under its estimate, and nothing was padded.

The top is about twice its estimate. Its 16 convergence monitors are about 12,800 of the cells,
each with a 12-bit squarer, a 32-bit saturating accumulator, a result register and a compare.
The locked limit of 24,000 cells still holds.

Placement
---------

========================  ============  ========================
Figure                    Slice         Top
========================  ============  ========================
die (um)                  76.9 x 113.9  681.0 x 138.2
utilisation               54.4%         79.5% (slices as macros)
placed instances          18,263        26,040
setup WNS at SS (ps)      +229.0        +6.5
setup TNS at SS (ps)      0             0
hold WNS at FF (ps)       -8.8          -0.2
========================  ============  ========================

The slice's worst path now starts at ``rst_n`` and ends at the update engine's clock-gate enable,
at 704 ps of 933 ps. The longest register-to-register paths are the ``e * h`` product and the
accumulate loop, both with more than 200 ps to spare. The top's worst paths are the
register-port crossings, which are bounded by ``set_max_delay`` in the SDC.

Hold is not repaired before the clock tree, so its figures show only where padding will go.

A second build of the top from a clean clone, with the same scripts, gave the same WNS and TNS.
The pictures are ``runs/images/lin_slice_placed.png`` and ``runs/images/thaw_lin_placed.png``.

Column regions at the top (failed)
----------------------------------

We tried inclusive regions that keep each column's C1 under its slice and its C2 and monitors
above it. Global placement then stopped at once::

    [INFO GPL-0017] Fixed instances area:        92321.333 um^2
    [ERROR GPL-0301] Utilization 469.469 % exceeds 100%.

The placer counted the other regions as blocked for the cells outside them. With the west
block's region dropped and a smaller placement step, global placement ran, but detailed
placement then failed (``DPL-0036``) in the crowded north strip. The committed flow places the
top without regions. The short paths to and from the slices still meet their budgets at
placement, so the regions wait until the clock tree shows whether they are needed.

Mutants and coverage
--------------------

``signoff run signoff/thaw_lin.toml --only bench,coverage,mutants`` passed all three checks. An
earlier run left a survivor in a monitor's low sum (bit 19 held at zero), because only three or
four channels' results were read after the large blocks. The DC and sine runs now read every
channel, and that mutant is caught. Three survivors remain, and we found no port at which any
of them can be seen:

* ``u_slice_7.valid_s1`` stuck at 1. ``dout_valid`` and the end of initialisation are the AND of
  all eight slices, which leave reset on the same edge, so one slice's valid flag is masked.
* The synchronous reset of a slice's window command flop removed. During reset the top sends no
  command, and initialisation has priority over the window at both SRAM write ports.
* The clock of one slice's window command register inverted. The top holds the command fields
  stable for many cycles around ``coef_valid``, so capturing them half a cycle early changes
  nothing.

Not run
-------

Clock trees, routing, GDS and the whole ``signoff run`` were not run. Gate-level simulation,
equivalence and the crossing check need the final netlists and wait for them.
