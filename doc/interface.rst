Issime-FCE interface specification
==================================

This is what the core integrator and a testbench see of ``issime_fce``: its
ports, its registers, the framing of its streams, and the outcome wherever two
requests meet on one address or resource. The arithmetic and the orders of
every sum are given in the Issime-FCE specification (section Arithmetic), and
the reference model computes them bit for bit.

Ports
-----

Every input is registered first and every output comes straight from a
register. Budgets are the delay outside the block, counted from the mean clock
arrival over all registers of the clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     -
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     -
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     -
     - 400 MHz AHB-Lite clock, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     -
     - Fabric reset, active low
   * - ``weight_tdata``
     - in
     - 128
     - core
     - west
     - 500 ps
     - 8 BF16 weights, element j in bits 16j+15:16j
   * - ``weight_tvalid``, ``weight_tlast``
     - in
     - 1
     - core
     - west
     - 500 ps
     - Beat valid, last beat of a row
   * - ``weight_tready``
     - out
     - 1
     - core
     - west
     - 500 ps
     - Beat accepted when high with ``weight_tvalid``
   * - ``hidden_tdata``
     - in
     - 128
     - core
     - south
     - 450 ps
     - Targets, then 8 BF16 hidden values a beat
   * - ``hidden_tvalid``, ``hidden_tlast``
     - in
     - 1
     - core
     - south
     - 450 ps
     - Beat valid, last beat of the tile
   * - ``hidden_tready``
     - out
     - 1
     - core
     - south
     - 450 ps
     - Beat accepted
   * - ``grad_tdata``
     - out
     - 256
     - core
     - east
     - 450 ps
     - 8 FP32 gradients, element j in bits 32j+31:32j
   * - ``grad_tvalid``, ``grad_tlast``, ``grad_tuser``
     - out
     - 1
     - core
     - east
     - 450 ps
     - Beat valid, last beat of a row, 1 on dHidden beats
   * - ``grad_tready``
     - in
     - 1
     - core
     - east
     - 450 ps
     - Beat taken
   * - ``loss_data``
     - out
     - 64
     - core
     - east
     - 400 ps
     - Log-sum-exp in bits 63:32, loss in bits 31:0 (FP32)
   * - ``loss_valid``
     - out
     - 1
     - core
     - east
     - 400 ps
     - Word valid
   * - ``loss_ready``
     - in
     - 1
     - core
     - east
     - 400 ps
     - Word taken
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - south
     - 1.0 ns
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - south
     - 1.0 ns
     - AHB-Lite slave outputs
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - 3.0 ns in shift
     - Test mode and shift enable, 0 in functional use
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     -
     - south
     - 3.0 ns in shift
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``

Every input, clocks included, is budgeted as driven by a BUFx2_ASAP7_75t_R,
and every output drives 5 fF. In shift mode every port gets 3.0 ns each way.

Registers
---------

The register file is an AHB-Lite slave on ``fabric_clk`` with 32-bit
registers at word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - Bit 0 ``START``. Reads return 0.
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ABORTED``, bit 3
       ``FRAME_ERROR``
   * - 0x08
     - ``HIDDEN_SIZE``
     - RW
     - 1024
     - H, a multiple of 64 from 64 to 1,024
   * - 0x0C
     - ``VOCAB_COUNT``
     - RW
     - 1
     - V, from 1 to 1,048,575
   * - 0x10
     - ``TOKEN_MASK``
     - RW
     - 0xFF
     - Bit t set when token t takes part. Bits 31:8 read 0.
   * - 0x14
     - ``IGNORE_INDEX``
     - RW
     - 0xFFFFFFFF
     - A token whose target equals it is inactive
   * - 0x18
     - ``LOSS_SCALE``
     - RW
     - 0x3F800000
     - FP32 scale of every gradient
   * - 0x1C
     - ``INFO``
     - R
     - LANES
     - Bits 3:0 the number of accumulate lanes

Access rules:

- A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
  are high. NONSEQ and SEQ are treated alike.
- Every transfer has one wait state. The register file samples the write data
  and the register read at the end of the first data-phase cycle, and answers
  in the second, so a read that follows a write to the same register returns
  the new value.
- An ERROR response takes two cycles, as AHB-Lite requires, and changes no
  register. It follows the wait state, so such a transfer has three
  data-phase cycles: OKAY with ``ahb_hreadyout`` low, then ERROR with
  ``ahb_hreadyout`` low, then ERROR with ``ahb_hreadyout`` high. It is given
  for an address above 0x1C, an ``ahb_hsize`` other than
  word (2), an address that is not word aligned, a write to ``STATUS`` or
  ``INFO``, a write of an illegal value to ``HIDDEN_SIZE`` or ``VOCAB_COUNT``,
  and any configuration write while ``BUSY`` is set.
- A write of ``START`` = 1 while ``BUSY`` is clear sets ``BUSY`` and clears
  ``DONE``, ``ABORTED`` and ``FRAME_ERROR`` at the end of its data phase, so a
  read of ``STATUS`` in the next transfer returns ``BUSY``. The tile begins
  within 40 ``core_clk`` cycles plus 12 ``fabric_clk`` cycles of the
  ``START`` write, or of the core's return to idle where the ``START`` waits
  for it. At the rated clocks with the core idle this is 12 to 13
  ``core_clk`` cycles. ``hidden_tready`` and ``weight_tready`` rise at the
  same edge. A write of ``START`` while ``BUSY`` is set is ignored with an OKAY response, and so is
  a write of ``CTRL`` with bit 0 clear.
- ``BUSY`` clears when the tile is complete, with ``DONE`` set, or when the
  tile is lost to a reset, with ``ABORTED`` set. A tile is complete when its
  last gradient beat and all its loss words have been taken. ``BUSY`` clears
  with ``DONE`` within 6 ``core_clk`` cycles plus 5 ``fabric_clk`` cycles of
  completion (18.5 ns at the rated clocks).
- ``FRAME_ERROR`` is set at completion when some ``weight_tlast`` or
  ``hidden_tlast`` of the tile did not match the expected position. The block
  counts beats and does not resynchronize on ``tlast``.

Streams
-------

All streams follow AXI4-Stream: a beat moves on a rising ``core_clk`` edge
at which valid and ready are both high, and a valid beat stays unchanged until
it moves. Between tiles ``hidden_tready`` and ``weight_tready`` are low.

Hidden and targets
~~~~~~~~~~~~~~~~~~

From the start of a tile ``hidden_tready`` is high until 2 + 8 W beats have
been taken. Beat 0 carries the targets of tokens 0 to 3 and beat 1 those of
tokens 4 to 7, token t's target in bits 32(t mod 4)+31:32(t mod 4). Then come
tokens 0 to 7 in turn, W beats each, beat g of token t carrying hidden values
8g to 8g+7. ``hidden_tlast`` is expected on the last beat only.

Weights
~~~~~~~

The tile takes 2V rows, each of W beats: rows 0 to V-1 for pass 1 and the
same rows again for pass 2. Beat g of a row carries weights 8g to 8g+7.
The block does not check that the pass-2 rows repeat pass 1. It recomputes
the pass-2 logits from the rows that arrive and meets them with the
log-sum-exp of pass 1.
``weight_tlast`` is expected on the last beat of every row. ``weight_tready``
is high from the start of the tile whenever a weight buffer is free or being
filled, until all 2V rows are taken. A source may pause at any beat. In steady
state at H = 1,024 a row is needed every 1,024 cycles in pass 1 and every
3,072 in pass 2.

Losses
~~~~~~

After the last row of pass 1, one loss word per token is sent, in token order.
An inactive token's word is zero. The losses are sent whether or not the
weight stream has started pass 2, so a source may wait for them before sending
the weights again.

Gradients
~~~~~~~~~

In pass 2 each row gives W beats of dWeight, with ``grad_tuser`` = 0 and
``grad_tlast`` on the last beat. Beat g carries dWeight for hidden indices 8g
to 8g+7. After the last row come the dHidden rows of tokens 0 to 7, W beats
each, with ``grad_tuser`` = 1 and ``grad_tlast`` on each row's last beat. An
inactive token's dHidden row is all zeros. A row's dWeight beats are sent
whether or not the next weight row has arrived, so a source may wait for them.

Throughput
~~~~~~~~~~

With the weight stream never starved and both output streams always ready,
the row time summed over both passes is 16 L + 128 W / LANES cycles, with
L = max(W, 64). This is 4,096 cycles at H = 1,024 with 8 lanes. A gradient or
loss stream held not ready eventually stops the block, which then continues
where it stopped, and no beat is lost or repeated.

Resets
------

A reset must stay asserted for at least 4 cycles of its own clock, and the
clocks must run during it. Both resets are taken in at a clock edge of their
own domain, so the ports change only on clock edges.

Core reset alone
   The tile is lost. At the third or fourth ``core_clk`` edge after
   ``core_rst_n`` falls, ``weight_tready``, ``hidden_tready``, ``grad_tvalid``
   and ``loss_valid`` fall, and queued beats are discarded. A beat can still
   move at an earlier edge. The register file sets ``ABORTED`` and clears
   ``BUSY`` within 5 ``core_clk`` cycles plus 6 ``fabric_clk`` cycles of the
   reset's assertion (under 10 ``fabric_clk`` cycles at the rated clocks),
   and the configuration registers keep their values. With no tile running,
   a core reset leaves ``STATUS`` unchanged. After the reset the core is idle
   and a new ``START`` runs a full tile. A ``START`` written while the core is
   still in reset sets ``BUSY`` and runs once the core is out of reset.

   A core reset that meets a completion (the last beat taken, ``DONE`` not
   yet set) ends the tile with either ``DONE`` or ``ABORTED``, never both.
   The block reports ``ABORTED`` for a reset up to about 7 ``core_clk``
   cycles after the last beat, and ``DONE`` after that. A ``START`` written
   before ``core_rst_n`` falls, whose tile has not yet begun, either runs
   after the reset or ends with ``ABORTED``.

Fabric reset alone
   The registers return to their reset values and ``BUSY`` clears. A running
   tile is aborted: the core stops taking beats, stops producing new ones,
   keeps a beat that is already on offer until it is taken, and discards the
   rest. From 5 ``fabric_clk`` cycles plus 6 ``core_clk`` cycles after
   ``fabric_rst_n`` falls, the core takes no beat and offers no new one. A
   new ``START`` sets ``BUSY`` at once, but the tile begins only when the core
   reports that it is idle, so the old tile's completion can never end the
   new one. The core reports idle only once a kept beat has been taken or a
   core reset has discarded it, so the next tile waits for the sink.

AHB-Lite during a fabric reset
   An address phase taken while the register file is in reset (possible when
   another slave's data phase drives ``ahb_hready`` high) is recorded by
   registers that the reset does not clear. Its data phase is held with
   ``ahb_hreadyout`` low until the reset ends, and the access is then
   performed as usual. So an access in the first cycle after ``fabric_rst_n``
   rises completes normally, with at most four wait states (three in
   simulation, for the two synchronizer flops and the reset register).
   Without such a transfer ``ahb_hreadyout`` stays high during reset. An
   address phase taken at the first or second ``fabric_clk`` edge after
   ``fabric_rst_n`` falls either completes at once, a write then being undone
   by the reset, or is held and performed after the reset. Note that a
   master must not wait on this block for its own reset to end, since the
   held data phase keeps ``ahb_hready`` low for the rest of the bus.

Stream partners after a reset
   The block counts beats and does not resynchronize on ``tlast``. A reset or
   abort in mid-tile leaves the partners mid-frame, so the integrator must
   reset or flush the weight and hidden sources and the gradient and loss
   sinks together with ``core_rst_n``, and after a fabric reset that aborts a
   tile. A row cut short by an abort ends without ``grad_tlast``.

Scan
----

``scan_mode`` = 1 bypasses the reset synchronizers and ``scan_en`` = 1 turns
every clock gate on and shifts the chains. Chains 0 to 7 run on ``core_clk``
and chain 8 on ``fabric_clk``. The ASAP7 scan flip-flop has only an inverted
output, so a chain may invert. The integration notes give each chain's length
and polarity.
