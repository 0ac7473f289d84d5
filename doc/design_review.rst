Thaw-LIN design review
======================

The plan was reviewed twice before the RTL was written, by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Every finding below was
checked against the plan, and the specification was changed where it held. The last column
names the test or run that covers each finding. Bench runs are named by their ``+test=``
argument; all of them passed in run-9's sign-off of the top (the ``bench``, ``gatesim``,
``coverage`` and ``mutants`` checks), and in run-2's of the slice.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With tables changing only at block ends, a block of 2^16 cycles, ``mu_offset`` = 12
       and the input idle on one level, the A-B offset difference is multiplied by about
       -31 per block and overflows within three blocks while ``dout_valid`` is high.
     - high
     - CTRL writes are checked as a set and rejected below ``k + 2`` (offset) and
       ``mu_offset + 11`` (slope, see case 3 of the second review and C6). The accumulator's
       fraction bits follow from the largest k, so ``ACC_WIDTH`` sets ``K_MAX``.
     - model studies, bench ``dc`` and ``sine`` at ``K_MAX``
   * - R2
     - With each half's own residual as the slope regressor, independent noise of 1 LSB rms
       correlates with e, so both slopes fall together and the output drifts towards a
       constant while the monitors report convergence.
     - high
     - The regressor is the mean of both codes measured from the level's base, with equal
       and opposite steps, and only samples whose two codes share a level update (case 2
       of the second review).
     - model studies, bench ``noise``
   * - R3
     - Samples read before initialisation ends see unwritten words. Their errors are
       accumulated, and a window write three cycles after reset is acknowledged and then
       overwritten by initialisation.
     - high
     - The block counter, the LMS accept and the monitors start no earlier than the first
       valid sample. Register requests wait during reset and initialisation and are
       performed afterwards. STATUS shows ``init_done``.
     - bench ``csr`` (window write in the first ``reg_clk`` cycle after both resets)
   * - R4
     - A 64-bit level written through the 32-bit port in two steps leaves the table with
       the new slope and the old offset for about 50 samples.
     - medium
     - Two staging registers and a command register write the accumulator and its rounded
       table word on one clk edge. Reads capture 64 bits and return them in two halves.
     - bench ``collide``
   * - R5
     - The platform's model of ``fakeregfile_128x64`` has single-port pins and ORs written
       data into the old word.
     - medium
     - The project's own two-port model uses the LEF's pin names and masked writes, and
       returns the old word inverted on a same-edge read and write of one level.
     - bench ``hits`` and ``collide``
   * - R6
     - If ``rst_n`` clears the clk-side acknowledge one cycle after it rose, the master sees
       it about one time in ten and either repeats a write that was made or changes address
       while the core still sees the old request.
     - high
     - The clk-side acknowledge and read data clear only while the synchronised request is
       low, never on ``rst_n``. Requests during reset wait.
     - bench ``reset_core`` and ``reset_sweep``
   * - R7
     - The window accepts writes during initialisation.
     - high
     - Merged with R3.
     - as R3
   * - R8
     - With the write strobe as the gate enable, synchronous resets never reach the
       clock-gated control and monitor registers, so adaptation can start with random
       steps.
     - high
     - Every ``clock_gate`` enable is the bank's enable ORed with its reset.
     - four-state reset simulation (first full pass)
   * - R9
     - ``csr_req`` went straight into the clk synchronisers, so the core wrote a register
       while ``reg_rst_n`` held ``csr_ack`` low.
     - high
     - ``csr_req`` is captured in a ``reg_clk`` flop that ``reg_rst_n`` clears, and only that
       flop crosses.
     - bench ``reset_reg`` and ``reset_sweep``
   * - R10
     - The table bypass covered only the update engine, so a window or initialisation write
       to the level being read gave X on ``dout_sample`` with ``dout_valid`` high.
     - medium
     - The bypass compares the table write port's own enable and address, whatever drives
       it.
     - bench ``collide``
   * - R11
     - A deliberate SRAM clock offset of 40 ps leaves 10 ps for the slice's flop spread, and
       at FF it shrinks to about 24 ps while the SRAM's 50 ps hold does not.
     - high
     - SRAM clock pins are balanced with their flops, and SRAM input hold is met by delay
       cells placed beside the pin edges.
     - flat clock report and hold buffer area (first full pass)
   * - R12
     - A solid southern M6 band over 83 x 41 um forces the band's current up M5 straps for
       up to 41 um, about 11% of drop.
     - high
     - The reserved third of M6 is spread as track bundles between the slice's M6 supply
       straps over the whole height, with M5 straps over the logic.
     - slice ``ir`` check and the M6 reservation script (first full pass)
   * - R13
     - The top's 2% share of IR drop does not close at the slices' local density of about
       3.8 W/mm2 with bumps 50 um apart.
     - medium
     - An assumed bump pitch of 40 um per rail, feed points spread under each pad, and the
       drop judged at the slices' density.
     - top ``ir`` check (first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Measured from the ``clk`` pin, the planned insertion of 550 ps leaves no time for
       ``dout_*`` within its 450 ps output delay, and all 384 ``adc_*`` inputs would need
       hold padding equal to the insertion.
     - none
     - No change. The port budgets count from the mean clock arrival at the port
       registers, as the specification's limits state, so insertion does not consume them
       and ``adc_*`` hold needs padding only for the skew at the port registers. The
       interface document states the reference.
     - sign-off ``slack`` and ``clocks`` checks at both levels
   * - S2
     - With noise and a moving input, each half's updates are selected by its own level.
       The mean-code regressor then gives E[e g] of -1 for A and +1 for B, and both slopes
       settle about 6% too steep.
     - high
     - Only samples whose two codes share a level update, with one regressor and equal
       and opposite steps, so each level's A+B sum cannot drift.
     - model studies, bench ``noise``
   * - S3
     - With both steps at their limits and DC at residual 31, the slope step moves y by
       0.94 e per half and the error grows by -1.38 each block. Residuals 28 to 31
       diverge.
     - high
     - g is measured from the level's base and the slope limit is ``mu_offset + 11``, at
       least ``k + 13``, which bounds the block gain at 1.44 for any histogram.
     - model studies, bench ``dc`` at residual 31
   * - S4
     - Stopping or retuning in mid-block either restarts the counter, so one block takes
       305,536 hits, or applies a new step to a running block.
     - high
     - Enable, k and both steps are checked as a set, held as pending, and applied
       together only while stopped or after a block's update. A stop lets the running block
       finish, and STATUS reports it only after that update.
     - bench ``retune``

Found in closure
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the coefficient window in the west block, as the plan places it, its read select
       goes out to the read multiplexer along the north strip and its result comes back,
       1,300 um in one cycle (-187.2 ps at placement).
     - medium
     - The read select and the staged word are two-cycle paths by the window's own
       sequence, and the functional SDC times them so. The command fields and the read data
       that returns from the slice are two-cycle paths too (see C2).
     - ``make window-proof`` (k-induction, and four mutants that must fail); run-9 sign-off
       for the read select and the staged word
   * - C2
     - The west block's one-cycle paths to slice 7 (``coef_level``, ``coef_lane``,
       ``coef_write``, ``ctl_mu_*``) and the threshold broadcast to the monitors miss setup by
       up to 51.6 ps once routed and extracted.
     - medium
     - The step sizes (``ctl_mu_*``) and MON_THRESHOLD each pass one register stage at the top,
       which the flow holds in place through global placement: halfway to slice 7 in the south
       strip, and in the middle of the monitors' span in the north strip (the specification's
       Convergence monitors section). The window's ``coef_valid`` rises one edge after the
       start edge, so a slice captures ``coef_level``, ``coef_lane`` and ``coef_write`` after
       they have held for a cycle, and the staging registers take a slice's read data two
       edges after the slice loads it; a command completes seven edges after its start in
       place of five. Run-13's routed top had shown both: ``win_cmd`` to slice 7's
       ``coef_level`` at -69.8 ps after its first ECO round, and slice 7's read data into the
       staging registers at -80.7 ps before it. The functional SDC times both over two
       cycles. Run-15's sign-off, the first on this RTL, meets setup on all these paths; its
       three misses are the register port's read data from the monitors.
     - the bench, the own checks on the RTL and ``make window-proof``; run-9 sign-off and flat
       timing, and run-13's ECO report, for the misses
   * - C3
     - The register port reads a monitor's result through ``u_csr_bank``'s read multiplexer in
       one cycle, from the north strip into ``u_csr_access`` in the west block: -70.7 ps on
       run-13's routed top and -60.0 ps on run-15's before the ECO, and -118.5 ps at run-15's
       sign-off, after the ECO's design rule repair had buffered its long nets at the drivers.
     - medium
     - Fixed in the RTL: ``u_csr_bank`` takes the addressed monitor's result into a register
       stage (``mon_read_stage``) that the flow holds in the middle of the north strip through
       global placement, like MON_THRESHOLD's stage. The stage loads one edge after the
       synchronised request rises, and ``u_csr_access`` performs the access on the next edge,
       the fourth after the request flop loads, both more than two clk periods after the held
       address is launched (the functional SDC's bound from reg_clk to clk). Its clock gate's
       enable is the synchronised request, so the crossing stays a qualified one. Run-17, the
       first layout with it, meets setup on this class at sign-off (one bit had missed by
       11.2 ps before the ECO).
     - run-13's ECO report; run-15 sign-off and flat timing; run-17 sign-off

   * - C4
     - The monitors do not stand above their slices, as the plan draws them. In run-17 the
       cells of column 0's two monitors lay at x 61 to 271 um, east of slice 0 (x 22.5 to
       99.4 um), whose ``out_error`` pins the squarers take unregistered on its north edge;
       the squarer of ``g_column[0].g_channel[0]`` missed setup by 108.0 ps at placement and
       by 118.3 ps once routed. Run-15 had the same drift (medians 167 and 165 um against 190
       and 198 um) with a smaller miss (-19.1 ps before its ECO).
     - medium
     - In the flow since the commit after 8b92b7c, placed but not yet routed: an inclusive
       region for each edge column (0 and 7) holds its two monitors in the north strip over
       its slice through global placement (``flow/thaw_lin/monitor_columns.tcl``). In a
       scratch placement from run-17's synthesis and floorplan (run-18) the top placed at
       -31.8 ps (TNS -51.9 ps) against run-17's -108.0 ps, with no monitor path among the
       misses; the worst are MON_THRESHOLD's read-back into ``u_csr_access/core_rdata``
       (-31.8 ps) and ``u_sequencer/ctl_window`` to slice 7 (-18.4 ps). The same build met
       setup after the clock tree (+0.9 ps) and at global route (0 ps, estimated, no
       overflow). Four earlier tries,
       each a scratch placement from the same synthesis and floorplan (run-17's own RTL placed
       there at -108.0 ps, as in run-17), failed:

       - an inclusive region per column in the north strip made global placement diverge
         (GPL-0307, also with a step coefficient of 1.03);
       - mapping each column's monitor cells that lay in the north strip after global
         placement onto their column left the squarer's registers and the top-level buffers
         behind it where they were (-216.2 ps);
       - a register stage on the error at each monitor's input (commit f6cbe4f) placed at
         -167.6 ps, the squarer itself, from that stage to ``square``, now spread along the
         strip; it was reverted;
       - with that stage, a north strip of 14 um in place of 12 um placed at -464.2 ps.
     - run-17 placement and ECO reports; the scratch placements (run-18)
   * - C5
     - The register port reads the 16 CONVERGED flags through ``u_csr_bank``'s read
       multiplexer in one cycle, from the monitors in the north strip into ``u_csr_access``
       in the west block, as C3's monitor results were read before C3's fix. With C4's regions
       holding columns 0 and 7 over their slices, run-20's routed top, extracted before its
       ECO, missed setup on this class alone: -111.7 ps at SS from
       ``g_column[7].g_channel[0].u_monitor/converged`` to ``u_csr_access/core_rdata[14]``
       (964 ps of data path from the east end of the north strip), and on three more bits from
       columns 6 and 7 (-103.1, -23.9 and -22.7 ps).
     - medium
     - Met by the ECO in run-20: its first round padded three of the register port's
       ``rdata_clk`` leaves (capture skew) and resized the path, and the next extraction met
       setup (+7.7 ps at SS), as did run-20's sign-off. The margin is thin. An RTL fix was
       made and run to placement, not to a routed layout: commit 5e8b1e7 took the flags
       through C3's monitor read stage (the stage takes ``{16'd0, converged}`` when the held
       address is CONVERGED, so a read of CONVERGED returns the flags at most one cycle older
       than the monitors' own, as a read of MON_RESULT does), and the bench, coverage, mutants,
       the window proof and the reset check passed on it. Run-21 placed the top with it at
       +134.4 ps of setup at SS (run-20: -31.8 ps) and was stopped in its detailed route. The
       fix was reverted, so that the RTL is that of run-20's signed-off layout; it is an open
       item for a later release. Run-22, at the same RTL, missed by -111.6 ps before its ECO
       and met setup at +13.1 ps at sign-off, on the same class
       (``g_column[6].g_channel[1].u_monitor/converged`` to ``u_csr_access/core_rdata[13]``).
     - run-20's ECO report and sign-off; run-21's placement for the reverted fix; run-22's
       ECO report and sign-off
   * - C6
     - Channel 0 at code 3551 in both halves, level 110 of its halves written through the
       window at identity plus and minus 199 output LSBs of offset, and the steps at their
       lower limits (k = 12, ``mu_offset`` = 14, ``mu_slope`` = 25). The first update moves
       half B's slope from 4.0 to 10.02, past the top of the Q4 slope accumulator, which
       wraps to -5.98. The level's A+B slope sum changes by 16, ``|e|`` is 321 after 398 where
       the loop gain allows 175, and the output settles at 13956 in place of 14204.
     - high
     - ``slope_acc`` is Q7.(W-7) and ``slope_t`` Q7.10, and the set check takes
       ``mu_slope >= mu_offset + 11``. The specification's Slope range section bounds every
       excursion of the loop from the starts that it names within these formats for every accepted configuration and
       ``ACC_WIDTH``. To keep the slice inside its outline with the wider table, half A
       subtracts the one registered step in place of adding a negated copy, so the loop
       still holds one adder and one mux.
     - bench ``slope_range`` (fails on the Q4 formats, passes on Q7)
