Integration notes
=================

``issime_fce`` is delivered as a flat ASAP7 macro, one per compute core. These
notes list what the core integrator must provide and may rely on. Ports,
registers and stream framing are in the Issime-FCE interface specification.

Views
-----

``make views`` writes the views of the routed block into
``build/issime_fce/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``issime_fce.gds``
     - Layout with the standard cells' layouts. The SRAM cells are empty.
   * - ``issime_fce.lef``
     - Abstract: outline, pins and obstructions
   * - ``issime_fce_ss.lib``, ``issime_fce_tt.lib``, ``issime_fce_ff.lib``
     - Timing model at the SS, TT and FF corners of the ASAP7 cells
   * - ``issime_fce.v``
     - Netlist
   * - ``issime_fce.spef``
     - Extracted parasitics, for every corner
   * - ``issime_fce_func.sdc``, ``issime_fce_shift.sdc``
     - Constraints of the functional and scan shift modes

The LEF obstructs M1 to M8 over the L and leaves the notch and M9 free.
Its SIZE is the full rectangle, and the kit has no OVERLAP layer, so the
chip's placer must be told that the notch is free, for example with a
placement blockage over the block that leaves the notch out. The timing models describe the functional mode and include
the block's on-chip variation derates. Each was written with its own corner
alone, so the FF model has the fast clock-to-output needed for hold at the
chip level. The clock-to-output arcs count from the clock port and so include
the block's clock tree, whose minimum and maximum insertion delays are given
on each clock pin. ``scan_en``, ``scan_mode`` and ``scan_in`` have no arcs
and ``ahb_htrans[0]`` is unread. ``VDD`` and ``VSS`` appear in the models as
inputs without arcs. The SRAMs have a typical view only, so their part of
each path is the same at every corner. The SDC files are the ones the block
is signed off with. They take the port budgets from the mean clock arrival
through the sign-off command's ``sdc.tcl``, which must be present where they
are read.

Outline and pins
----------------

The block is a rectangle with its northeast corner notched for the core's
vector register file. The notch carries no cell, wire or pin of the block, and
the LEF covers it with an obstruction on every layer up to M8. Weight pins are
on the west edge, hidden, AHB-Lite, clock, reset and scan pins on the south
edge, and gradient and loss pins on the east edge below the notch. Signals use
M1 to M7.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (400 MHz) are asynchronous. Every
crossing inside the block ends on a synchronizer or on held data sampled
after one. A reset must stay low for at least 4 cycles of its own clock with
the clock running.

The block counts stream beats and does not resynchronize on ``tlast``. After a
``core_rst_n`` alone, or after a fabric reset that aborts a tile, the weight
and hidden sources and the gradient and loss sinks must be reset or flushed
with the block.

A data phase that reaches the register file while it is in reset is held
with ``ahb_hreadyout`` low and performed when the reset ends. A master must
therefore never wait on this block for the block's own reset to end, or the
bus stalls.

Power
-----

The supply pins are the block's M8 straps (VDD and VSS). The requirements
allow 3% of static IR drop per rail for the whole path from bump to cell. We
take 1% of it inside the block, measured from the M8 straps with the macros
counted at 5 mW (256x256) and 3 mW (256x128), so the core and die grid above
must stay within 2%.
