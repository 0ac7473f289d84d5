Thaw-LIN specification
======================

Thaw-LIN is the calibration back end of a 16 GS/s split-ADC converter, in ASAP7 at 1.0 GHz.
Two half-converters (A and B), each 16-way time-interleaved, deliver one 12-bit code per
sub-ADC per cycle, and sub-ADC k of both halves samples the same instant. For every channel
we correct each half's code through a per-level inverse table, send the average of the two
corrected values to the downconverter, and use their difference to adapt both halves' tables
by a blind LMS loop.

The design is one hardened channel slice, ``lin_slice``, placed eight times as ``u_slice_0`` to
``u_slice_7`` (west to east), under the top level ``thaw_lin``. Slice i serves channels 2i and
2i+1. The top holds input capture, output alignment, the adaptation sequencer, the 16
convergence monitors, the register port and the reset synchronisers.

Ports, registers and the register-port protocol are specified in the Thaw-LIN interface
document. This document gives the function, the arithmetic, the timing of every event in clk
cycles, and the physical plan.

Parameters
----------

``ACC_WIDTH`` (written W below) is the width of each accumulator coefficient. It is a
parameter of both levels, accepted from 24 to 32, and the derived limits follow from it.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``K_MIN``
     - 4
     - smallest block length exponent
   * - ``K_MAX``
     - W - 19
     - largest block length exponent
   * - ``MU_O_MAX``
     - W - 17
     - largest offset step exponent
   * - ``MU_S_MAX``
     - W - 6
     - largest slope step exponent

The chosen value of ``ACC_WIDTH`` and the reason for it are recorded under `Sizes`_.

Word formats
------------

All fixed-point values are two's complement unless marked unsigned. Output LSB is the LSB of
the 14-bit output. One code LSB is four output LSBs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - raw code
     - 12
     - unsigned, level = code[11:5], residual r = code[4:0]
   * - table offset ``offset_t``
     - 20
     - Q16.4 output LSBs, word bits 19:0
   * - table slope ``slope_t``
     - 17
     - Q7.10 output LSBs per residual LSB, word bits 48:32
   * - accumulator offset ``offset_acc``
     - W
     - Q16.(W-16), word bits W-1:0
   * - accumulator slope ``slope_acc``
     - W
     - Q7.(W-7), word bits 32+W-1:32
   * - corrected value y
     - 27
     - Q17.10 output LSBs
   * - output sample
     - 14
     - unsigned output LSBs
   * - error e
     - 12
     - integer output LSBs
   * - regressor sum h
     - 6
     - unsigned, h = r_a + r_b

Bits of a 64-bit SRAM word that the formats above do not name are written as zero and never
read. The slope sits above the offset in one word, so a level always switches as a pair.

Identity coefficients for level L are ``offset_acc = L * 128 * 2^(W-16)`` and
``slope_acc = 4 * 2^(W-7)``, which round to ``offset_t = 2048 * L`` and ``slope_t = 4096``.

Correction
----------

For each lane (one half of one channel):

* ``y = offset_t * 64 + slope_t * r``, exact in 27 bits.

For each channel, from its two lanes:

* ``sample = sat14((y_a + y_b + 1024) >>> 11)``, the average rounded half up and saturated
  to 0 .. 16383.
* ``e = sat12((y_a - y_b + 512) >>> 10)``, the difference rounded half up and saturated to
  -2048 .. 2047.

Rounding from accumulator to table:

* ``offset_t = sat20((offset_acc + 2^(W-21)) >>> (W-20))``
* ``slope_t = sat17((slope_acc + 2^(W-18)) >>> (W-17))``

Saturation in both is to the signed range of the table field. The rounding is computed in
W+1 bits, so only the largest positive values can saturate.

Adaptation
----------

LMS update
~~~~~~~~~~

A sample of a channel is accepted when it lies inside an adaptation block and both halves'
codes fall in the same level L. Only accepted samples change the accumulators. For an
accepted sample, with the active step exponents ``mu_o`` and ``mu_s``:

* ``d_o = e * 2^(W-16-mu_o)``
* ``d_s = e * h * 2^(W-6-mu_s)``
* half A: ``offset_acc[L] -= d_o`` and ``slope_acc[L] -= d_s``
* half B: ``offset_acc[L] += d_o`` and ``slope_acc[L] += d_s``

Both steps are exact integers, because the register block keeps ``mu_o <= W-17`` and
``mu_s <= W-6``. The accumulators wrap modulo 2^W and never saturate, so the adder and its
bypass mux are the only logic in the accumulate loop. `Slope range`_ shows that, from the
starts that it names, the loop never takes them to a wrap, nor a table to saturation. The steps are equal and opposite, so
for every level the sum of the A and B accumulators never changes and the mean of the two
halves' tables stays within half a table LSB of identity.

The regressor is ``g = 2h`` output LSBs, the mean of the two codes measured from the level's
base, as the residual is. It is never taken from one half's own residual, because a half's
own noise correlates with e and shrinks both slopes together. Updating only when both codes
fall in one level removes the remaining bias, in which a half's updates are selected by its
own noisy level and both slopes grow together.

Loop gain
~~~~~~~~~

Tables change only at block ends. Over one block a level can take at most 2^k accepted hits.
For that level the block changes the error of a later sample j by ``-sum_i M_ji e_i`` with
``M_ji = 2^(1-mu_o) + g_i * g_j * 2^(-1-mu_s)``. M is positive semidefinite, and its largest
eigenvalue is at most its trace:

``2^(k+1-mu_o) + 124^2 * 2^(k-1-mu_s) <= 0.5 + 0.9385 = 1.44``

with ``mu_o >= k + 2`` and ``mu_s >= mu_o + 11 >= k + 13``. Every mode of a level's error therefore
changes by a factor between -0.44 and 1 from one block to the next, for any input histogram.
The worst case is a DC input at residual 31 in both halves. The register block rejects any
CTRL value outside these bounds, with the error bit.

Slope range
~~~~~~~~~~~

The loop gain above holds only while no accumulator wraps and no table saturates, so the
coefficients' range must hold every excursion that the loop makes. For one level, let Δo and
Δs be the halves' differences (A minus B) of offset and slope, measured from the pair at which e
vanishes (zero when both halves get equal codes). With both halves at residual r,
``e = Δo + r * Δs``, and an accepted sample changes Δo by ``-2^(1-mu_o) * e`` and Δs by
``-2^(3-mu_s) * r * e``. Over a block the pair ``θ = (Δo, Δs)`` becomes ``θ' = (I - P Φ^T D Φ) θ``, with
``P = diag(2^(1-mu_o), 2^(3-mu_s))``, Φ the block's regressors (1, r) and D the factors, between 0
and 1, by which sat12 shrinks each error. The nonzero eigenvalues of ``P^(1/2) Φ^T D Φ P^(1/2)``
lie between 0 and those of M, at most 1.44, so

``V = Δo^2 * 2^(mu_o-1) + Δs^2 * 2^(mu_s-3)``

never grows from one block to the next, apart from rounding. Hence ``Δs^2 <= Δs0^2 + Δo0^2 * 2^(mu_o-mu_s+2)`` and
``Δo^2 <= Δo0^2 + Δs0^2 * 2^(mu_s-mu_o-2)``, from the values Δo0 and Δs0 at the start.

We take the start as ``|Δo0| <= 2048`` and ``|Δs0| <= 16``, around a mean at identity. The
register block keeps ``mu_s >= mu_o + 11``, so ``|Δs| <= sqrt(16^2 + 2048^2 / 512) = 91.9``. The A+B sum of the level never changes, so each
half's slope stays within 46 of the level's mean, -42 to 50 around the identity slope of 4:
inside the +-64 of ``slope_acc`` and ``slope_t``, with 14 to spare. The same bound with
``mu_s - mu_o <= W - 12`` keeps each half's offset within 4,222 output LSBs of the level's mean
at W = 32, at most 20,478 against the +-32,768 of ``offset_acc`` and ``offset_t``. One block at
``|e| = 2047`` and h = 62 moves a slope by at most 31, which the bound contains. The bound holds
at every accepted ``ACC_WIDTH``, because the word formats scale with W and the steps are exact.

Accumulator fraction bits
~~~~~~~~~~~~~~~~~~~~~~~~~

The smallest offset step is one output LSB shifted right by ``mu_o``, and the smallest slope
step is 2 * 2^-mu_s. Both must stay above the accumulators' LSB, so ``mu_o <= W-16`` and
``mu_s <= W-6``. With ``mu_s >= mu_o + 11`` and ``mu_o >= k + 2``, the largest offset step
exponent is ``MU_O_MAX = W - 17`` and the largest block exponent ``K_MAX = W - 19``: 2^13
cycles at W = 32 and 2^5 cycles at W = 24.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

Software writes CTRL (enable, k, ``mu_o``, ``mu_s``) as one word. The write is checked as a
set and either taken whole into the pending configuration or rejected whole. The pending
configuration becomes active only while adaptation is stopped, or at the end of a block's
update. A block therefore always runs 2^k samples with one set of steps, is never cut short,
and is always followed by its update. Clearing the enable lets the running block finish and
update, and STATUS reports adaptation as stopped only after that update.

Block sequence
~~~~~~~~~~~~~~

The sequencer in the top counts samples at the error stage. A block is 2^k consecutive
samples. After the last one the sequencer pauses accumulation, lets the in-flight
accumulator writes land, and starts every slice's update engine together. The engine copies
levels 0 to 127 of each lane, rounded, from accumulator to table. The next block starts with
the first sample that reads the finished tables. Samples that arrive during the pause are
neither accumulated nor summed by the monitors, and the channel output is produced
throughout.

Convergence monitors
~~~~~~~~~~~~~~~~~~~~

For each channel the top sums ``e^2`` over every sample of a block, accepted or not, in 32 bits
that saturate at 2^32 - 1. When the block ends the sum is latched into the channel's MON_RESULT
register at edge B+10, the channel's CONVERGED flag is set to ``MON_RESULT < MON_THRESHOLD``,
compared unsigned, one edge later, and the sum restarts from zero for the next block.
MON_THRESHOLD reaches the monitors through one register stage at the top, so a MON_THRESHOLD
write performed at edge B+9 or earlier counts for the block. Both hold their values while
adaptation is stopped.

Pipeline
--------

Sample n is the set of 32 codes captured at the pins on clk edge n. Edge numbers below are
counted in the same clk cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Edge
     - Work
   * - C0
     - top
     - n
     - capture at the pins, south strip
   * - C1
     - top
     - n+1
     - transport register under the destination slice
   * - S0
     - slice
     - n+2
     - input register, drives the table read address
   * - S1
     - slice
     - n+3
     - table SRAM read edge
   * - S2
     - slice
     - n+4
     - table word register, with the same-edge write bypass
   * - S3
     - slice
     - n+5
     - ``slope_t * r``, offset carried
   * - S4
     - slice
     - n+6
     - y for both halves
   * - S5
     - slice
     - n+7
     - sample and e (the error stage), accept decided
   * - S6
     - slice
     - n+8
     - output register
   * - C2
     - top
     - n+9
     - output alignment above the slice
   * - C3
     - top
     - n+10
     - output register at the pins

The output of sample n is at the ``dout_*`` pins after edge n+10, so the latency is 11
register stages against the limit of 13. The two spare stages are the only room left for
later timing fixes.

Accumulator read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has its own accumulator SRAM, so lanes never share a level. For sample n in one
lane:

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - n+7
     - e and the accept bit registered, accumulator read address registered
   * - n+8
     - accumulator SRAM read edge, ``e * h`` and the offset step registered
   * - n+9
     - read word registered (bypass from distances 2 and 3 merged), slope step registered
   * - n+10
     - sum registered (bypass from distance 1 in the loop)
   * - n+11
     - accumulator SRAM write edge

The read at edge n+8 sees every write that landed at an earlier edge. Writes of samples
n-1, n-2 and n-3 are still in flight, and the write of sample n-3 lands on the read's own
edge. Each is taken by bypass when it was accepted and hit the same level:

.. list-table::
   :header-rows: 1

   * - Distance d
     - Write edge of sample n-d
     - Source of the value
   * - 1
     - n+10
     - sum register, through the 2:1 mux in front of the adder
   * - 2
     - n+9
     - sum register, merged into the read word register at n+9
   * - 3
     - n+8, the read's own edge
     - delayed sum register, merged at n+9
   * - 4 or more
     - n+7 or earlier
     - SRAM read data

The newest value wins. For back-to-back hits on one level the sum register, the 2:1 mux and
the adder form a one-cycle loop, which is the slice's critical path by design. Both lanes
take one registered step, which half A subtracts. A subtractor is the same adder with the step
inverted and a carry in, so the loop holds one adder and one mux in both lanes. This follows the forwarding unit for register operands in "Um Caminho de Dados
Pipeline Para a ISA MIPS: Aprendendo na Prática", section 3, with the difference that the
accumulators never stall.

Table write bypass
~~~~~~~~~~~~~~~~~~

The table read port belongs to the channel and reads every cycle. Initialisation, the update
engine and the coefficient window all write through the table write port. When the write
port writes the level that the channel reads on the same edge, S2 takes the written word by
bypass. The compare uses the write port's own enable and address, so the output never
depends on the SRAM's read-during-write behaviour. A write on an earlier edge is read from
the SRAM.

Event timing
------------

Let R be the first clk edge at which the first flop of the core reset synchroniser samples
``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge or sample
   * - slices leave reset (first edge with the slice reset inactive)
     - edge R+3
   * - initialisation writes level L of all 8 SRAMs of every slice with its identity
       coefficients
     - edge R+3+L, L = 0 .. 127
   * - first valid sample n_first (its table read meets the last initialisation write)
     - sample R+127
   * - ``dout_valid`` rises with the output of n_first
     - after edge R+137
   * - the core leaves initialisation and serves a waiting register request
     - edge n_first+9
   * - a CTRL write performed at edge w, with adaptation stopped, starts a block at
     - sample w+7
   * - block of 2^k samples b .. B-1, with B = b + 2^k
     -
   * - last accumulator write of the block
     - edge B+10
   * - update engine reads accumulator level L
     - edge B+12+L
   * - update engine writes table level L
     - edge B+15+L
   * - pending configuration taken (a CTRL write performed at edge B+131 or earlier counts)
     - edge B+132
   * - BLOCK_COUNT counts the update
     - edge B+142
   * - next block, if enabled, starts at
     - sample B+139

Samples before n_first read words that initialisation has not yet written, and their outputs
are undefined while ``dout_valid`` is low. ``dout_valid`` stays high from n_first until the
next reset. ``dout_valid`` is low after edge X+5 of a reset, X being the first edge that
samples ``rst_n`` low; up to then it follows the samples already in the output stages. The
first block can begin no earlier than n_first, so nothing computed from an unwritten word is
ever accumulated or summed.

With a CTRL write that waits during initialisation, the first block starts at sample
n_first+16. The next block after sample B starts at B+139, so with adaptation enabled the
block period is 2^k + 139 samples.

Coefficient window
------------------

The window moves one level of one lane between the register port and the SRAMs, 64 bits at
a time, through two staging registers and a command register. A write command writes the
staged level into the lane's accumulator and its rounded word into the lane's table on the
same clk edge. A read command copies the lane's accumulator word into the staging
registers. The window acts only while adaptation is stopped. Otherwise the command
completes with the window error bit set and changes nothing.

A command runs from the start edge p, on which the command register loads, to edge p+7. The
slice's ``coef_valid`` bit rises at p+1, so the slice captures the command at p+2, after its
fields have held for a cycle. A write command writes both SRAMs at p+4. A read command loads
the slice's read data at p+5, and the staging registers take it at p+7, two edges later.
The window's registers sit in the west block and slice 7 lies about 660 um away, so the
fields, the staged word and the read data are each given two cycles, and the functional SDC
times them so; ``make window-proof`` proves that each holds its value for the cycle before
it is taken.

Resets
------

ASAP7 scan flops have no asynchronous reset, so every flop has a synchronous reset or none.
Datapath flops have no reset.

* ``rst_n`` is sampled by a two-flop synchroniser on clk and reaches the top's core logic
  and every slice through one more register stage, so all of them leave reset on the same
  edge. Each column, a slice and the two monitors above it, has its own copy of that register
  (``g_column_reset``), placed beside it.
* ``reg_rst_n`` is sampled by its own two-flop synchroniser on ``reg_clk``.
* A synchronous reset reaches a clock-gated bank only while its gate is open, so every
  ``clock_gate`` enable is the bank's own enable ORed with its reset.
* Either reset alone leaves the other domain running. The register-port handshake then
  finishes or is dropped, and no request is acknowledged while the logic behind it is in
  reset (see the interface document).

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 8 clk cycles
     - two synchroniser stages, the reset register stage, and the sequencer, window and
       initialisation state behind them
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - two synchroniser stages and the request flop; the clk side then sees the request
       fall within two clk cycles

A shorter pulse may be missed or may reset only part of the logic.

Clocks and scan
---------------

``clk`` runs at 1.0 GHz in ``func`` and 100 MHz in ``shift``. ``reg_clk`` runs at 100 MHz
and is asynchronous to ``clk``. Clock gates are ``clock_gate`` wrappers around the kit's
ICG cell, with the test enable tied to ``scan_en``, on the accumulator step, update engine,
monitor and register banks. Full scan uses four chains per slice and, at the top, four clk
chains through the slices and one ``reg_clk`` chain. No chain ends on a synchroniser's first
stage.

Floorplan
---------

Slice
~~~~~

The slice is a 1.5:1 tall rectangle sized from its synthesised area at 52% utilisation (cells
and SRAMs over the core). Run-25 gives a die of 76.464 x 113.4 um. The eight SRAMs (8.36 x
33.6 um each) stand in four columns of two, following the data flow:

* The west column (channel 0, half A) is flipped so that its pins face east, the two middle
  columns (channel 0 half B and channel 1 half A) stand back to back with their pins facing
  out, and the east column (channel 1, half B) has its pins facing west. Each channel's logic
  lies between its two halves' SRAMs.
* In each column the table SRAM sits below its accumulator, because the table is read first
  (S1) and the accumulator last (edge n+8).
* Codes and ``clk`` enter on the south edge, with ``code_a`` west of ``code_b``, and the outputs
  leave on the north edge. All pins are on M5.
* Room is left beside each SRAM's pin edge for its input hold delay cells.

The slice routes on M1 to M6. M5 straps run over the logic and across the SRAMs' M4 rails, and
M6 straps over the whole height are the supply pins. Both strap layers repeat every 5.4 um. The
top's third of M6 is kept as one bundle of tracks midway between the strap pairs in each whole strap
period of the core, over the whole width, so that every part of the slice keeps M6 supply
above it. The third is counted over the whole die, although the die's margins and the partial
period at the top of the core hold no bundle. Run-25's die is 1,772 M6 tracks tall and its
core holds 20 whole periods, so a third (591 tracks) takes bundles of 30 of the 84 tracks in a
period. The 20 bundles hold 600 tracks (33.9%).

Top
~~~

The top places the eight slices in one row at R0, west to east, with channels of 6 um that
carry wires only and hold no rows. A south strip of 10 um holds C0, C1 and the clock trunk, a
north strip of 12 um holds C2, C3 and the monitors, and a west block of 20 um holds the
register port, synchronisers, sequencer, register bank and window. The bank's monitor read
multiplexer and read stage, and the window's read multiplexer, stand in the north strip, where
their inputs are. Run-27 gives a die of 680.616 x 137.7 um. Each column's C1 lies under its slice and
its C2 and monitors above it, so the only long data path in one cycle is C0 to C1, up to
350 um for half B of slices 0 to 3 and half A of slices 4 to 7. That bus crosses the slices in
their M6 bundles. The top routes on M1 to M7 with its supply mesh on M8 and M9.

Clocking
--------

``clk`` enters at the south centre and is distributed by a balanced trunk in the south strip
to the eight slice clock pins (south-edge centre of each slice) and to the top's register
groups, which are delayed to match the slice's internal insertion. The flat budget is 600 ps of
insertion (trunk 250 ps, slice 300 ps, spare 50 ps) and 100 ps of skew over all flops and SRAM
clock pins (slice 50 ps, between slices 20 ps, top groups against slices 30 ps). The SRAM clock
pins hang on the register tree, balanced with the flops, with no deliberate offset, and their
hold is met by delay cells on the SRAM inputs.

At the top the port drives two trunks (``flow/thaw_lin/cts.mk``). The block trunk is a binary
tree along the south strip to the eight slice clock pins, each pin behind the same stages and
a buffer of its own. The register trunk reaches one tap in the middle of each strip region,
south and north over every slice and one in the west block, the north strip through a single
riser in the channel at the port; each register and clock gate hangs on its nearest tap, and
the tree builder builds only below the taps and the gates. A clock gate whose registers lie in
several taps' regions is copied into each of them, so that no gated branch crosses a slice. The register tree is then padded
to the slices' registers, counting each slice's insertion as the mean of its Liberty view's
min and max clock tree path, and the gated branches are brought to the same arrival.

Port budgets count from the mean clock arrival at the port registers, so the insertion delay
does not consume the ``adc_*`` and ``dout_*`` budgets, and ``adc_*`` hold needs padding only for
the skew at the port registers.

Slice budgets
~~~~~~~~~~~~~

The slice's port budgets are the longest paths that the slices met on the placed top at SS
with ideal clocks, measured by ``flow/report_slice_budgets.tcl`` (``make slice-budgets``), plus
the 30 ps allowed between the top's register groups and the slices, rounded up:

.. list-table::
   :header-rows: 1

   * - Ports
     - Path at the top
     - Measured (ps)
     - Budget (ps)
   * - ``code_a``, ``code_b``
     - from C1, between C0 at the pins and the slice
     - 352 to 444
     - input 500
   * - ``rst_n``
     - from the slice's own copy of the reset register
     - not measured yet
     - input 300
   * - ``ctl_*``, ``coef_*`` inputs
     - from the sequencer and window in the west, up to 660 um
     - 564 to 650
     - input 700
   * - ``scan_in``
     - from the west pins, or the previous slice's ``scan_out``
     - 470
     - input 500
   * - ``out_sample``, ``out_valid``
     - to C2 above the slice, with its setup
     - 156 to 159
     - output 200
   * - ``out_error``
     - into the monitors' squarers, unregistered, with the square register's setup
     - 742 to 774
     - output 800
   * - ``out_window``
     - to the monitors' square registers
     - 233 to 243
     - output 300
   * - ``coef_rdata``, ``stat_ready``
     - to the window and sequencer in the west
     - 511 to 525
     - output 600
   * - ``scan_out``
     - to the next slice or the top's own flops
     - 96
     - output 400

The reset had 723 ps from one register that fed every slice, which left the slice's clock
gate enables 147 ps short at SS in the first routed pass (run-1). Each column now has its own
copy of the register, placed beside it, so 300 ps is kept. At FF the earliest arrivals are 0 ps,
and the outputs must hold for 32 ps (30 ps of group skew and 2 ps of hold).

The figures in the table are from placement. The routed figures come from
``make slice-budgets-routed``, which times the same paths on the routed top with extracted
parasitics and propagated clocks and gives each group's margin against its budget. Like the
budgets, its figures count from the clock at the slice's reference register, which arrives one
slice insertion after the clock at the slice's ``clk`` pin. The window's staged word is taken
over the two cycles that the top allows it; since commit 0b0b2ca so are its command fields
(``coef_level``, ``coef_lane``, ``coef_write``) and the read data (``coef_rdata``), at the
top. The report notes a multicycle only for the window word and the scan enable.

On run-20's routed top (``make slice-budgets-routed`` on run-20's build, commit d008bab;
reference register 234.0 ps after the slice's ``clk`` pin at SS; the report is committed as
``runs/slice_budgets_run20.txt``), in the report's own groups:

=====================  ==============  ===========  ===========  ===========================
Group                  Measured (ps)   Budget (ps)  Margin (ps)  Worst pin
=====================  ==============  ===========  ===========  ===========================
codes in               391.1           500          +108.9       ``u_slice_0/code_b[4]``
reset in               114.1           300          +185.9       ``u_slice_0/rst_n``
sequencer in           699.9           700          +0.1         ``u_slice_7/ctl_update``
window in              559.6           700          +140.4       ``u_slice_7/coef_valid``
window word in         -24.7           700          +724.7       ``u_slice_7/coef_wdata[4]``
scan enable in         932.7           800          -132.7       ``u_slice_7/scan_en``
scan in                459.2           500          +40.8        ``u_slice_0/scan_in[3]``
aligned out            228.1           200          -28.1        ``u_slice_7/out_valid``
errors out             762.7           800          +37.3        ``u_slice_7/out_error[13]``
window out             224.2           300          +75.8        ``u_slice_7/out_window``
returned out           696.6           600          -96.6        ``u_slice_7/stat_ready``
scan out               354.6           400          +45.4        ``u_slice_4/scan_out[0]``
=====================  ==============  ===========  ===========  ===========================

The window word is taken over two cycles at the top and one in the slice, and the scan enable
over ten at both levels, as the report states. The step sizes (``ctl_mu_offset``,
``ctl_mu_slope``) are not checked in the slice's view, on all eight slices: the report names
them and gives no figure. Every input group but the scan enable meets its budget on run-20's
top; the sequencer's ``ctl_update`` to slice 7 does so by 0.1 ps. The scan enable takes
132.7 ps more than its budget inside its ten cycles. Two output groups take more than theirs
(run-15: four), ``aligned`` by 28.1 ps and ``returned`` by 96.6 ps, both at slice 7. Sign-off
times the top against the slice's own arcs, so a group over its budget uses the slack that the
slice left behind its pins, and run-20's sign-off and flat timing meet setup on every path.
The paths of those groups were not read one by one. The budgets are left as they are; a slice
built again would need the ``aligned`` and ``returned`` budgets widened to these figures, or
the top's paths shortened. On run-15's top the same report gave: codes +123.0 ps, reset
+81.0 ps, sequencer +2.9 ps, window +108.4 ps, scan enable +11.1 ps, scan in +69.6 ps,
aligned -78.6 ps, errors -37.9 ps, window out -53.6 ps, returned -157.2 ps, scan out +44.9 ps.

On run-22's routed top, release 1.1's layout (the same report on run-22's build, commit
4d1d4db; ``runs/slice_budgets_run22.txt``), the margins moved by less than 2.5 ps: codes
+109.8 ps, reset +185.7 ps, sequencer -0.3 ps, window +139.4 ps, window word +722.4 ps, scan
enable -132.6 ps, scan in +41.1 ps, aligned -28.5 ps, errors +37.0 ps, window out +75.6 ps,
returned -96.8 ps, scan out +45.4 ps. The sequencer's ``ctl_update`` to slice 7 now takes
0.3 ps more than its budget, so three input or output groups beside the scan enable are over:
``aligned``, ``returned`` and ``sequencer``. Run-22's sign-off and flat timing meet setup on
every path.

On run-27's routed top, at the current RTL (``make slice-budgets-routed`` on run-27's build;
``runs/slice_budgets_run27.txt``): codes +127.7 ps, reset +198.8 ps, sequencer -29.3 ps
(``ctl_window`` to slice 7), window +18.9 ps, window word +703.2 ps, scan enable -157.1 ps,
scan in +49.5 ps, aligned -91.7 ps (slice 0's ``out_sample[6]``), errors +55.9 ps, window
out +76.7 ps, returned -107.2 ps, scan out +28.0 ps. The same four groups are over their
budgets as on run-22's top, each by more; run-27's sign-off and flat timing meet setup on
every path. The paths of those groups were not read one by one.

Power
-----

The static drop is specified at 3% of the 0.7 V supply, 1% inside the slice and 2% in the top's
grid, with each SRAM taken at 3 mW. Sign-off takes each SRAM at the 5.52 mW that its Liberty
view gives under the workload, since the limits name no other figure, so the grids are judged
at that higher load: a slice reads 54.0 mW in all, 44.2 mW of it in its eight SRAMs (sign-off
of the routed slice, run-2's layout, at the limits fixed at RTL freeze).

* Slice: M5 and M6 straps every 5.4 um over the whole slice (see Floorplan). The drop is
  judged with ideal supplies on its 21 M6 pin straps per rail: 0.63%.
* Top: M1 and M2 rails in the strips and the west block, stacked straight up to M7 straps every
  10.8 um; over each slice a pair of M7 straps every 2.7 um on the slice's M6 pins, one pair
  centred on the slice; and an M8/M9 mesh of 1.9 um straps, a pair every 5 um, fed at the
  assumed bumps, 40 um apart for each rail (``make bump-sources``). Each slice's current enters
  at its M6 pins. Run-4 read 1.53% on VDD and 1.81% on VSS with each slice at its earlier
  78.0 mW, when sign-off still added an assumed 3 mW to each SRAM's Liberty figure.

The grid's M2-to-M7 and M6-to-M7 via arrays keep a cut pitch of 0.34 by 0.08 um, since
pdngen's default arrays break the V6 spacing rules, and its M8-to-M9 arrays a pitch of
0.114 um.

Sizes
-----

First synthesis of each level (trial-1):

==============  =======  ==========  ========
Level           Cells    Area (um2)  Estimate
==============  =======  ==========  ========
``lin_slice``   16,327   4,285       22,000
``thaw_lin``    22,954   2,963       12,000
==============  =======  ==========  ========

The slice count includes the eight SRAMs, and the top's area is its own cells without the
slices. ``ACC_WIDTH`` moves the slice by about 190 cells a bit (9,438 cells at 24 and 10,921 at
32 with Yosys's own mapping), so no accepted width reaches 22,000. We chose ``ACC_WIDTH`` = 32,
the nearest, which also gives the largest block, 2^13 cycles. The slice stays about 26%
below its estimate. The top is about twice its estimate, mainly because of the 16 monitors,
each with a squarer, a 32-bit saturating accumulator and a result register.

RTL freeze
----------

The RTL of both levels is frozen at commit e983dac, after the last changes that the first
routed pass called for (a copy of the reset register for each column). From here an RTL change
needs a reason from a report, a review finding or a failing test, and its commit names it.
