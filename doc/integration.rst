Integration notes
=================

``issime_fce`` is delivered as a flat ASAP7 macro, one per compute core. These
notes list what the core integrator must provide and may rely on. Ports,
registers and stream framing are in the Issime-FCE interface specification.

Views
-----

``make handoff`` builds the views from the routed database: GDS, LEF, Liberty
for the SS, TT and FF corners, the Verilog netlist, SPEF and the SDC of both
modes. Each Liberty view is written in an OpenROAD session of its own, with one
corner loaded, because with several corners loaded the fast view takes the
slow clock-to-output. The views are written from an SDC without
``set_driving_cell``, since ``write_timing_model`` would otherwise count the
clock port's driving cell into every arc.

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
