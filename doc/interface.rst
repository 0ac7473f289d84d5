Thaw-LIN interface
==================

This document gives what is seen at the ports and registers of ``thaw_lin`` and of its slice
``lin_slice``. Arithmetic and event timing are in the Thaw-LIN specification. Edge numbers
are clk edges, with sample n captured at the pins on edge n.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south centre
     - core clock from the converter's divider
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``adc_a_code``
     - in
     - 192
     - clk
     - south, west of centre
     - half A, channel k in bits 12k+11:12k
   * - ``adc_b_code``
     - in
     - 192
     - clk
     - south, east of centre
     - half B, same order
   * - ``dout_sample``
     - out
     - 224
     - clk
     - north
     - channel k in bits 14k+13:14k
   * - ``dout_valid``
     - out
     - 1
     - clk
     - north
     - high from the first valid sample until the next reset
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register-port clock, 100 MHz, asynchronous to clk
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register-port reset, active low
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - west
     - request
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - west
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - reg_clk
     - west
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - west
     - write data
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - west
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - west
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - 1 in scan test: both reset synchronisers are bypassed by their pins
   * - ``scan_in``
     - in
     - 5
     -
     - west
     - bits 3:0 clk chains, bit 4 the ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 5
     -
     - west
     - same order

In functional operation ``scan_en`` and ``test_mode`` are held low.

Port timing
~~~~~~~~~~~

Budgets count from the mean arrival of the port's clock at the port registers, as the
integration balances the converter's and the downconverter's clocks with the block's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``adc_*``
     - input delay 0 ps min, 350 ps max
   * - ``dout_*``
     - output delay 0 ps min, 450 ps max
   * - ``csr_*``
     - 4 ns each way on ``reg_clk``, min 0

Data path
---------

``adc_a_code`` and ``adc_b_code`` are taken on every clk edge. Throughput is one sample per
channel per cycle, with no stall and no handshake. The output of sample n appears on
``dout_sample`` after edge n+10. While ``dout_valid`` is low the value of ``dout_sample`` is
undefined.

Register-port protocol
----------------------

The port is a four-phase request and acknowledge handshake on ``reg_clk``.

1. The master sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``. It
   holds all four until ``csr_ack`` is high. The master holds ``csr_req`` low while
   ``reg_rst_n`` is low.
2. The block performs the access and raises ``csr_ack``. After a read, ``csr_rdata`` is
   valid from the same ``reg_clk`` edge and stays valid while ``csr_ack`` is high.
3. The master lowers ``csr_req``.
4. The block lowers ``csr_ack``. The master may then start the next transfer.

``csr_req`` is captured in a ``reg_clk`` flop that ``reg_rst_n`` clears, together with the
write flag, address and data, which stay held while the request is high. Only the request flop
crosses into the clk domain, through two synchroniser flops. One clk edge after the
synchronised request has risen, a register stage in the north strip takes the result of the
addressed monitor, and the access is performed on the next edge, the fourth after the request
flop loads. A read returns the register as it stood before the access edge, and MON_RESULT the
stage's word, one cycle older. The address and data are bounded to two clk periods into the clk
domain (the functional SDC), and both the stage and the access take them more than two periods
after the request flop loads. The clk-side acknowledge returns through two ``reg_clk``
synchroniser flops and the ``csr_ack`` register. The clk-side acknowledge and read data clear
only when the synchronised request is low, never on ``rst_n``, so a core reset cannot take back
an acknowledge that the master may already have seen.

``csr_ack`` rises on the fourth ``reg_clk`` edge after ``csr_req`` rises, and, at 100 MHz, on
the fifth after a WIN_CMD write that the window takes, whose command completes seven clk edges
after the access. It falls on the fourth ``reg_clk`` edge after ``csr_req`` falls, so a whole
transfer takes about eight ``reg_clk`` cycles.

Register map
------------

Addresses are byte addresses, and only the addresses listed are decoded. A read of any other
address returns zero, and a write to it is acknowledged and changes nothing. Reserved bits
read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - CTRL
     - RW
     - 0x11060400
     - pending configuration: bit 0 ``adapt_en``, bits 12:8 ``block_log2`` (k), bits
       20:16 ``mu_offset``, bits 28:24 ``mu_slope``
   * - 0x0004
     - STATUS
     - R, W1C
     - 0
     - bit 0 ``init_done``, bit 1 ``adapting``, bit 2 ``ctrl_reject`` (W1C), bit 3
       ``window_reject`` (W1C)
   * - 0x0008
     - BLOCK_COUNT
     - R
     - 0
     - updates completed since reset, wraps at 2^32
   * - 0x000C
     - MON_THRESHOLD
     - RW
     - 0
     - unsigned threshold for the CONVERGED flags
   * - 0x0010
     - CONVERGED
     - R
     - 0
     - bit c for channel c
   * - 0x0014
     - ACTIVE_CTRL
     - R
     - 0x11060400
     - active configuration, same fields as CTRL
   * - 0x0040 + 4c
     - MON_RESULT[c]
     - R
     - 0
     - sum of e^2 of channel c over the last completed block, c = 0 .. 15
   * - 0x0080
     - WIN_LO
     - RW
     - 0
     - staging: ``offset_acc``, W bits, sign-extended when read
   * - 0x0084
     - WIN_HI
     - RW
     - 0
     - staging: ``slope_acc``, W bits, sign-extended when read
   * - 0x0088
     - WIN_CMD
     - RW
     - 0
     - bits 6:0 level, bits 11:8 channel, bit 12 half (0 for A, 1 for B), bit 16 write (1)
       or read (0); a write issues the command

CTRL
~~~~

A CTRL write is checked as a set. It is taken when

* ``K_MIN <= block_log2 <= K_MAX``,
* ``block_log2 + 2 <= mu_offset <= MU_O_MAX``, and
* ``mu_offset + 11 <= mu_slope <= MU_S_MAX``,

and otherwise it changes nothing and sets ``ctrl_reject``. Bits outside the four fields are
ignored. The reset value is valid for every accepted ``ACC_WIDTH``. A taken value is the
pending configuration and is read back from CTRL at once. It becomes active, and is read
from ACTIVE_CTRL, while adaptation is stopped or at the end of a block's update, as the
specification's event timing gives.

STATUS
~~~~~~

* ``init_done`` is set in the cycle that ends initialisation, so it already stands set at edge
  n_first+9, where waiting requests are performed. A read through the port therefore always
  returns it set.
* ``adapting`` rises on the edge that performs a CTRL write with ``adapt_en`` set while
  stopped, so no window command can slip in before the block starts. It falls at edge B+142,
  after the last table write of the update that follows a block in which ``adapt_en`` was
  found clear at the take. When it is low, no block, pause or update is running.
* ``ctrl_reject`` and ``window_reject`` are sticky and are cleared by writing 1 to them.
  Writing 0 leaves them unchanged.

Coefficient window
~~~~~~~~~~~~~~~~~~

WIN_LO and WIN_HI hold W bits each. A write stores the low W bits, and a read returns them
sign-extended to 32 bits. A write to WIN_CMD stores its fields and issues the command to the
lane given by channel and half, at the level given.

* Write command: the accumulator word ``{WIN_HI, WIN_LO}`` and its rounded table word are
  written to that lane's two SRAMs on the same clk edge.
* Read command: the lane's accumulator word is copied into WIN_LO and WIN_HI.

The command acts only while ``adapting`` is low. Otherwise it changes neither the SRAMs nor the
staging registers and sets ``window_reject``. A command performed at edge B+142 is rejected.
WIN_CMD stores its fields in both cases. The acknowledge of a WIN_CMD write that the window
takes is raised only after the command has completed, so a following read of WIN_LO or WIN_HI
returns the captured word. A rejected write starts no command and is acknowledged from its
access edge, like any other write.

Adaptation keeps the specification's loop bounds only from written levels whose halves' offsets
lie within 2,048 output LSBs and whose slopes lie within 16 of each other, around a mean at
identity. From other words its outcome is not specified.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - channel table read and a table write to the same level on one edge
     - the read returns the written word (S2 bypass)
   * - channel table read and a table write to the same level on an earlier edge
     - the read returns the written word from the SRAM
   * - accumulator read of sample n and writes of samples n-1, n-2, n-3 to the same level
     - the newest of them is used (bypass), see the specification
   * - window command while ``adapting`` is high
     - rejected with ``window_reject``, nothing changes
   * - CTRL write during a block
     - taken as pending, applied after the block's update
   * - CTRL write that fails the set check
     - rejected with ``ctrl_reject``, pending and active unchanged
   * - two register requests
     - cannot meet, the protocol serialises them
   * - register request from edge X+3, X being the first edge that samples ``rst_n`` low, or
       during initialisation
     - waits without an acknowledge and is performed at edge n_first+9. An access at edge X+2
       or earlier is performed, and the reset then clears what it wrote.
   * - ``rst_n`` while the acknowledge is high
     - the acknowledge stays high until the synchronised request falls
   * - ``reg_rst_n`` during a transfer
     - an access performed before the synchronised request falls stands, otherwise the
       request is dropped; ``csr_ack`` and ``csr_rdata`` are cleared
   * - W1C write to STATUS in the cycle that sets a reject bit
     - the bit is set; the write cannot meet its own reject, so the order is free otherwise
   * - update engine table writes and channel reads
     - as for any table write, the read returns the newest word
   * - CTRL write performed between edges B+132 and B+142, with the take leaving adaptation
       stopped
     - stays pending and is taken at edge B+143, so a block it enables starts at sample
       B+150
   * - MON_THRESHOLD write and a block's end
     - a write performed at edge B+9 or earlier counts for that block's CONVERGED flags,
       a later one for the next block's
   * - ``rst_n`` while a window command is in flight
     - the command's acknowledge completes, and initialisation then overwrites whatever the
       command wrote

Slice ports
-----------

``lin_slice`` has the parameter ``ACC_WIDTH``. Every input is registered on entry and every
output comes from a register, except ``clk``, ``rst_n``, ``scan_en`` and the scan chain ends.
``rst_n`` already comes from the slice's own copy of the top's reset register and is used as it
arrives.

The top keeps to these rules, and the slice does not check them:

* ``ctl_window`` is low for every sample before n_first.
* ``ctl_window`` is low for every sample n from u-10 to u+128, where u is the edge that
  captures a ``ctl_update`` pulse.
* ``ctl_mu_offset`` and ``ctl_mu_slope`` change only while no accepted sample is between the
  error stage and its accumulator write.
* No ``ctl_update`` pulse arrives while an update is running.
* Window commands arrive at least four edges apart, and only while no block or update
  runs.
* No window command and no ``ctl_update`` pulse arrive before ``stat_ready`` is set.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, pin at the south-edge centre
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the slice's copy of the top's reset register
   * - ``code_a``
     - in
     - 24
     - half A codes, channel 2i in bits 11:0, channel 2i+1 in bits 23:12
   * - ``code_b``
     - in
     - 24
     - half B codes, same order
   * - ``ctl_window``
     - in
     - 1
     - the sample that reaches the error stage two edges later lies in a block
   * - ``ctl_update``
     - in
     - 1
     - one-cycle pulse that starts the update engine
   * - ``ctl_mu_offset``
     - in
     - 5
     - active ``mu_offset``
   * - ``ctl_mu_slope``
     - in
     - 5
     - active ``mu_slope``
   * - ``coef_valid``
     - in
     - 1
     - one-cycle pulse, a window command for this slice
   * - ``coef_write``
     - in
     - 1
     - 1 for a write command
   * - ``coef_lane``
     - in
     - 2
     - bit 1 the channel within the slice, bit 0 the half
   * - ``coef_level``
     - in
     - 7
     - level
   * - ``coef_wdata``
     - in
     - 2W
     - ``{slope_acc, offset_acc}``
   * - ``coef_rdata``
     - out
     - 2W
     - ``{slope_acc, offset_acc}`` of the last read command, held, also through ``rst_n``
   * - ``out_sample``
     - out
     - 28
     - channel 2i in bits 13:0, channel 2i+1 in bits 27:14
   * - ``out_error``
     - out
     - 24
     - e of channel 2i in bits 11:0, channel 2i+1 in bits 23:12
   * - ``out_valid``
     - out
     - 1
     - the output sample is valid
   * - ``out_window``
     - out
     - 1
     - the error sample lies in a block
   * - ``stat_ready``
     - out
     - 1
     - the first valid sample has reached the error stage, held until reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

Slice timing, in slice edges (the top's C1 register loads sample n at edge n+1):

.. list-table::
   :header-rows: 1

   * - Signal
     - Timing for sample n
   * - ``code_a``, ``code_b``
     - captured at edge n+2
   * - ``ctl_window``
     - value captured at edge n+6 applies to sample n
   * - ``ctl_mu_offset``, ``ctl_mu_slope``
     - ``ctl_mu_offset`` captured at edge n+7 and ``ctl_mu_slope`` captured at edge n+8 apply
       to sample n
   * - ``out_sample``, ``out_error``, ``out_valid``, ``out_window``
     - loaded at edge n+8
   * - ``stat_ready``
     - loaded at edge n_first+7
   * - ``ctl_update``
     - a pulse captured at edge B+10 makes the engine read level L at edge B+12+L
   * - ``coef_valid``
     - ``coef_write``, ``coef_lane``, ``coef_level`` and ``coef_wdata`` are captured with
       ``coef_valid`` at edge c. A write command captured at edge c writes both SRAMs at edge
       c+2; a read command captured at edge c loads ``coef_rdata`` at edge c+3
