Integration notes
=================

``issime_fce`` is the loss head of the training core, delivered as one flat
ASAP7 macro. There is one per compute core, so a die carries 64 of them. What
is seen at the ports and registers is specified in the Issime-FCE interface
specification. These notes give what the chip needs to place, feed, clock and
test the block.

Every figure below comes from run r10 and from the sign-off run on it. r10
is RTL e6edbe3 with the flow at commit 098e9cf. It runs r8's flow to
detailed route, then the ``clock_split`` and ``clock_eco`` stages on the
routed database, and last an ECO, which met setup and hold with 24
threshold-voltage swaps and needed no routing. r10's final database is
therefore the ECO's. It was built by ``make gds`` from an empty build
folder, and ``make signoff`` at commit 4927123 ran the sign-off command on
it. The sign-off run gave SIGNOFF PASS with 28 checks passed and nothing
held pending, with setup slack of +1.65 ps and hold slack of +1.0 ps over
both modes and all corners. The views and the project's own checks, which
the same ``make signoff`` ran afterwards, passed too. Release 1.0.1 changed
only views, analyses, tests and documents, and its power check, which now
judges five token masks, fails at 0x33, 0x55 and 0x99 (see Power). Its
figures come from the same database: the timing models, the views check and
the IR drop at full load were run on r10 at commit 96ac2f2, and the power
check at five token masks and the power table at commit d2c036f (see the
release record). The tables are written by ``make power-table``, ``make
ir-table``, ``make ir-full-load`` and ``make interface-timing``, and the
figures here should be replaced with theirs for each new run.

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
     - Abstract
   * - ``issime_fce_ss_max.lib``, ``issime_fce_tt_max.lib``,
       ``issime_fce_ff_max.lib``
     - Late timing model at the SS, TT and FF corners of the ASAP7 cells, for
       max (setup) analysis
   * - ``issime_fce_ss_min.lib``, ``issime_fce_tt_min.lib``,
       ``issime_fce_ff_min.lib``
     - Early timing model at the same corners, for min (hold) analysis
   * - ``issime_fce.v``
     - Netlist
   * - ``issime_fce.spef``
     - Extracted parasitics, for every corner
   * - ``issime_fce_func_ss.sdc`` to ``issime_fce_shift_ff.sdc``
     - Constraints of the functional and scan shift modes, one file per mode
       and corner, with every port delay resolved to a number

The SDC views stand alone. Each port delay is the interface's budget plus
the clock arrival, at that corner, of the register whose arrival lies
nearest the mean, which is where the block's own constraints count the
budgets from. ``make check-sdc-views`` times the block once with the
project's constraints and once with each view. On r10 the two agree in every
mode and corner within 0.01 ps in the worst slack and total negative slack of
setup and hold, in the endpoint counts, and in the slack of each of the 696
ports and of every endpoint (25,785 in functional mode and 25,795 in shift
mode). ``make check-views`` was run on r10 as well. It compares the pins of
the LEF, the six timing models, the netlist, the six SDC views and the
interface specification, checks the LEF's outline, notch and obstructions,
and checks that every delay of the models grows from FF to SS (the SS delays
of r10 are 1.55 to 1.94 times the FF ones). Each early model must equal its
late one except for clock-to-output, which must be earlier in every table
entry. The check compares the setup, hold and clock-to-output arcs of both
models at 30 chosen ports with our own timing of the block at SS, TT and FF,
552 arcs on r10, and they agree within 0.001 ps. Last, OpenSTA reads each
corner's pair of models as a chip would, and the clock-to-output it gives
at the 14 chosen outputs equals the block's own early and late arrival
within 0.001 ps. Both checks passed on r10.

The LEF's SIZE is the full rectangle, 331.776 x 207.360 um. Its
obstructions cover the L only, in two rectangles on M1 to M8 and on the six
threshold-voltage implant layers, and nothing above M8 is obstructed. The
notch holds no obstruction and no pin, so chip wires may cross it. The L is
also given as OVERLAP geometry, the LEF construct for a rectilinear macro,
with the rectangles 0 0 331.776 123.930 and 0 123.930 215.676 207.360. In
a small test chip, OpenROAD's placement check accepted a cell in the notch
and flagged one over the L. Global placement and routing into the notch
were not tried. The kit's technology LEF has its OVERLAP layer commented
out, so the chip must enable the three lines of that layer in the technology
LEF it reads. Without them OpenROAD warns (ODB-0176), drops the OVERLAP
shapes and reads the rest of the abstract.

Timing models
-------------

Each corner has a pair of timing models. The late model (``_max``) is for
max analysis and gives each output the latest derated arrival after the
clock edge at the clock port. The early model (``_min``) is for min analysis
and gives the earliest. Both carry the same input checks, setup against the
early capture clock and hold against the late one, as the block's own
timing takes them. The two files differ only in the clock-to-output tables
and the library name. In OpenSTA a chip reads them as follows::

   define_corners ss tt ff
   foreach corner {ss tt ff} {
     read_liberty -corner $corner -max issime_fce_${corner}_max.lib
     read_liberty -corner $corner -min issime_fce_${corner}_min.lib
   }

A tool that takes a single model per corner must be given the late one for
setup and the early one for hold. The late model alone makes a chip hold
check from a block output optimistic by the spread in the table below.

The clock must be propagated at the chip. The models carry the block's clock
insertion as clock tree arcs on ``core_clk`` and ``fabric_clk``, and with
ideal clocks OpenSTA takes the insertion off every clock-to-output (430.7 ps
on ``core_clk`` at SS). The models include the block's 5% on-chip variation
derates, since the model writer leaves them out and
``scripts/derate_timing_model.tcl`` puts them back, so the chip must not
derate the block's instance again. They hold no clock uncertainty, which the
chip applies at the block's pins (at least the block's own 30 ps for setup
and 8 ps for hold). Each pair was written in a session with its own corner
alone, so the FF models have the fast clock-to-output that chip-level hold
needs. The SRAMs have a typical view only, so their part of each path is the
same at every corner.

A clock-to-output table is matched to the block's timing at the
constraints' load of 5 fF plus the output pin's own capacitance, since a
chip adds that capacitance to the net. The models of release 1.0 were
matched at 5 fF alone, so a chip read their clock-to-output up to 3.3 ps
late at SS (``loss_data[28]``), which was pessimistic for setup. The late
models of 1.0.1 are otherwise those of 1.0.

The clock-to-output of r10 at 5 fF, from the earliest early to the latest
late arrival over the bits of each output, is given below (ps, from the
views check).

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - SS
     - TT
     - FF
   * - ``weight_tready``
     - ``core_clk``
     - 608.8 to 694.4
     - 445.3 to 506.8
     - 352.0 to 400.1
   * - ``hidden_tready``
     - ``core_clk``
     - 499.5 to 579.1
     - 368.7 to 421.7
     - 291.9 to 333.0
   * - ``grad_tdata``
     - ``core_clk``
     - 461.7 to 621.4
     - 339.9 to 441.2
     - 267.5 to 337.6
   * - ``grad_tvalid``
     - ``core_clk``
     - 524.8 to 603.7
     - 390.7 to 448.2
     - 313.0 to 359.2
   * - ``grad_tlast``
     - ``core_clk``
     - 512.4 to 587.0
     - 371.6 to 423.8
     - 289.9 to 329.5
   * - ``grad_tuser``
     - ``core_clk``
     - 504.2 to 578.0
     - 366.4 to 418.3
     - 286.3 to 325.6
   * - ``loss_data``
     - ``core_clk``
     - 499.0 to 648.3
     - 363.6 to 464.4
     - 285.2 to 358.1
   * - ``loss_valid``
     - ``core_clk``
     - 519.3 to 594.2
     - 387.8 to 442.1
     - 311.8 to 354.5
   * - ``ahb_hrdata``
     - ``fabric_clk``
     - 237.3 to 360.9
     - 171.5 to 248.3
     - 132.6 to 186.2
   * - ``ahb_hreadyout``
     - ``fabric_clk``
     - 193.6 to 225.6
     - 141.5 to 162.9
     - 110.6 to 127.1
   * - ``ahb_hresp``
     - ``fabric_clk``
     - 185.4 to 216.6
     - 135.7 to 156.2
     - 106.0 to 122.1
   * - ``scan_out``
     - ``core_clk``
     - 450.0 to 722.9
     - 331.1 to 528.5
     - 262.4 to 416.6
   * - ``scan_out``
     - ``fabric_clk``
     - 201.2 to 235.0
     - 146.3 to 169.9
     - 114.2 to 132.4

Over a bus the range also holds the spread between its bits. For one bit of
the 14 outputs that the views check samples, the early arrival lies before
the late one by 69.4 to 80.7 ps at SS, 50.0 to 58.9 ps at TT and 38.2 to
46.4 ps at FF on ``core_clk`` (70.7, 50.1 and 38.2 ps at ``grad_tdata[0]``),
and by 28.5 to 41.4, 20.3 to 28.9 and 15.5 to 22.0 ps on ``fabric_clk``.

Outline and notch
-----------------

In r10 the die is 331.776 x 207.360 um (68,797 um2), and the core area runs
from y = 2.160 to 205.200 um over the full width. The northeast corner is
notched for the core's vector register file. The notch covers x from
215.676 um and y from 123.930 um up to the die's northeast corner,
116.100 x 83.430 um.

The block keeps the notch empty. The floorplan puts a placement blockage and
an obstruction on every routing layer over it, the rows stop at its west edge,
and the row just below it is cut too, because that row's upper rail would
reach into it. Nothing keeps the block's cells and wires back from the two
notch edges, so the register file must keep the normal spacing from them. No pin
lies on the north edge or on either notch edge.

Pins
----

Pins were placed by ``flow/floorplan.tcl`` from the data flow and read back
from r10's database. West and east pins are on M4 and south pins on M5. The
positions are along the edge, from the die's southwest corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - ``weight_*``
     - West
     - M4
     - 131
     - 100.044
     - 112.524
   * - ``hidden_tdata[63:0]``
     - South
     - M5
     - 64
     - 60.204
     - 66.252
   * - ``hidden_tdata[127:64]``, ``hidden_tvalid``, ``hidden_tlast``, ``hidden_tready``
     - South
     - M5
     - 67
     - 144.012
     - 150.348
   * - ``ahb_*``
     - South
     - M5
     - 82
     - 187.692
     - 196.908
   * - ``core_clk``, ``fabric_clk``
     - South
     - M5
     - 2
     - 191.532
     - 194.700
   * - ``core_rst_n``, ``fabric_rst_n``
     - South
     - M5
     - 2
     - 193.068
     - 196.044
   * - ``scan_*``
     - South
     - M5
     - 20
     - 187.788
     - 197.772
   * - ``grad_*``
     - East
     - M4
     - 260
     - 88.140
     - 119.340
   * - ``loss_*``
     - East
     - M4
     - 66
     - 88.236
     - 94.476

The weight pins sit in the gap between the two weight buffers. The low hidden
half faces channel A and the high half channel B. The gradient and loss pins
lie below the notch. Signals inside the block use M1 to M7, and the sign-off
run of r10 found no net above M7.

Supplies
--------

The grid of ``flow/pdn.tcl`` is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54
     - Cell rails
   * - M5
     - Vertical
     - 0.120
     - 5.4
     - Straps, and the macros' connection to their M4 supply pins
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - Vertical
     - 0.544
     - 21.6
     - Straps
   * - M8
     - Horizontal
     - 1.600
     - 21.6
     - Straps, and the block's supply pins

In r10's database each net has 26 supply pin shapes on M8. Ten of them are
the M8 straps. VDD straps are centred at y = 7.360 + 21.6 k um and VSS straps
at y = 4.160 + 21.6 k um, for k = 0 to 9. The six lower pairs run the full
width, and the four pairs above the notch's lower edge end at x = 214.676 um,
1 um short of the notch. The other 16 shapes are pieces 0.040 um long at the
die edge, at the west end of every strap and at the east end of the six
full-width ones, and they lie on the straps. The database also holds supply
pin shapes at the west and east die edges on M1, M2 and M6, where rails and
straps end. The IR analysis of r10 did not feed the block through them.

The chip grid must come down onto every M8 strap of both nets, with M9 straps
across the block and V8 vias on each M8 strap along its length, because the
IR figure below takes every M8 pin shape as an ideal supply. A strap that the
chip grid leaves unfed moves the worst drop and is not covered by that
figure.

IR drop
-------

The specification allows 3% of static IR drop per rail from bump to cell, and
the drops of the levels add. We take 1% of it inside the block, measured from
the M8 straps, so the core and die grid above must stay within 2%. The
sign-off run of r10 measured:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (r10)
     - Where (um)
     - Cells at that node
   * - VDD
     - 0.663% (4.64 mV)
     - (104.41, 85.59)
     - ``u_hidden_buf2.u_clock_gate.u_icg``
   * - VSS
     - 0.687% (4.81 mV)
     - (212.98, 67.50) and (213.08, 67.50)
     - ``_120548_``, ``delaybuf_26_core_clk``

In r10 the worst nodes of the two rails lie far apart. The average drop is
1.02 mV on VDD and 1.09 mV on VSS. At the macros' own supply pins it is 3.1 to
4.5 mV.

The sign-off analysis of r10 counted 76.7 mW at 0.70 V. Of this, 18.6 mW is
standard-cell power averaged over the whole sign-off workload (17.0 us,
including the start and the drain) and 58.1 mW is the ten SRAMs. The sign-off
command adds the requirement's 5 mW (256x256) and 3 mW (256x128) to each
macro's own Liberty power, so it counts every macro as accessed in every
cycle, 6.57 to 6.60 mW (9.4 mA) for each dHidden buffer and 5.29 to 5.31 mW
(7.6 mA) for each other one. By the requirement's count the SRAMs of r10 draw
6.7 mW in the full-load windows.

So in r10 the 1% share is met with 0.31 points to spare at the sign-off
workload's average power. ``make ir-full-load`` repeats the sign-off
command's power and IR analysis with the power of the heavier steady
full-load window (pass 2 of the workload run, 10,039.5 to 13,111.5 ns),
where the analysis counts 88.5 mW, 63.0 mW of it in the SRAMs:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at full load (r10)
     - Where (um)
     - Cells at that node
   * - VDD
     - 0.926% (6.48 mV)
     - (104.41, 85.59)
     - ``u_hidden_buf2.u_clock_gate.u_icg``
   * - VSS
     - 0.987% (6.91 mV)
     - (150.09, 82.08)
     - ``clkload491``

At full load the 1% share is met with only 0.013 points to spare on VSS.
The average drop is 1.26 mV on VDD and 1.34 mV on VSS, and at the macros'
own supply pins it is 3.4 to 5.1 mV.

Clocks
------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (400 MHz) are asynchronous. Every
crossing inside the block ends on a synchronizer or on held data sampled
after one, so the chip needs no relation between them. Uncertainty is 30 ps
for setup and 8 ps for hold.

The insertion delays at the register clock pins of r10, from the sign-off run,
are as follows. Each is midway between the early and late derated arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - ``core_clk``
     - 11,059
     - 0.358 to 0.475
     - 0.259 to 0.350
     - 0.203 to 0.286
   * - ``fabric_clk``
     - 157
     - 0.122 to 0.131
     - 0.087 to 0.094
     - 0.067 to 0.074

The budgets below count from the mean clock arrival at the block's registers.
In r10 it is 0.404, 0.295 and 0.234 ns for ``core_clk`` and 0.126, 0.091 and
0.070 ns for ``fabric_clk`` at SS, TT and FF. The port registers alone
average 0.429 ns at SS and 0.248 ns at FF for ``core_clk``, and 0.126 and
0.070 ns for ``fabric_clk``. In functional mode the sign-off run allows each
``core_clk`` port register to lie at most 50 ps from the register mean. In
r10 none of the 632 exceeds this at any corner. The farthest is
``u_weight_in.accepted``, 45.1 ps from the mean at SS, 43.7 ps at TT and
44.5 ps at FF. The clock slew at the register clock pins is at most 50.8 ps
at TT (at ``grad_tdata[53]``), against the sign-off limit of 60 ps.

The SRAM clock pins are clocked ahead of the registers on purpose, and they
are not in the table. In r10 every one comes before the register mean at
every corner, by 13.2 to 55.5 ps at SS, 10.1 to 42.5 ps at TT and 5.1 to
34.6 ps at FF. The closest at FF is dHidden buffer 1's.

Port timing
-----------

Each budget is the delay allowed outside the block, counted from the mean
clock arrival at the block's registers, with a minimum of 0. The slacks are
the worst of each interface's port paths in r10, from our own timing of the
final database with its SPEF and the functional constraints, one corner a
session. Setup is worst at SS and hold at FF at every interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Ports
     - Budget (ns)
     - Setup slack at SS (ns)
     - Hold slack at FF (ns)
   * - Weight in
     - Input
     - 130
     - 0.500
     - 0.043
     - 0.011
   * - Weight in
     - Output (``weight_tready``)
     - 1
     - 0.500
     - 0.150
     - 0.145
   * - Hidden in
     - Input
     - 130
     - 0.450
     - 0.087
     - 0.012
   * - Hidden in
     - Output (``hidden_tready``)
     - 1
     - 0.450
     - 0.315
     - 0.084
   * - Gradient out
     - Input (``grad_tready``)
     - 1
     - 0.450
     - 0.061
     - 0.023
   * - Gradient out
     - Output
     - 259
     - 0.450
     - 0.276
     - 0.058
   * - Loss out
     - Input (``loss_ready``)
     - 1
     - 0.400
     - 0.171
     - 0.017
   * - Loss out
     - Output
     - 65
     - 0.400
     - 0.299
     - 0.076
   * - AHB-Lite
     - Input
     - 48
     - 1.000
     - 0.626
     - 0.016
   * - AHB-Lite
     - Output
     - 34
     - 1.000
     - 1.205
     - 0.045

In r10 every port meets its budget at every corner. A positive setup slack is
time that the chip may add to the budget. The input hold slacks are small, so
the chip's minimum external delay must not fall below 0. The worst input
setup paths of r10 end at the ``weight_tready`` register (from
``weight_tvalid``), at a word register of ``u_hidden_in`` (from
``hidden_tvalid``) and at the clock gate of an output slice of
``u_grad_out`` (from ``grad_tready``).

Most of the block's hold buffers sit behind the two data inputs. Of the 2,076
hold buffers in r10's final database, 1,341 lie between ``weight_tdata`` or
``hidden_tdata`` and the registers that first take the data, up to six on a
bit. They are there because the minimum external delay of 0 counts from the
register mean, while these registers clock later than the mean. On
``weight_tdata[71]`` at FF, for example, the input's reference clock (the
register mean, early-derated) arrives at 218.1 ps and the clock of its
capture register ``u_weight_buf0.write_data[71]`` at 269.9 ps late-derated.
With the 8 ps hold uncertainty and the register's hold time of 5.5 ps, the
path needs about 65 ps of delay inside the block, which takes six BUFx2. At
SS the two clocks arrive at 375.5 and 460.4 ps. If the chip guarantees a
larger minimum input delay on ``weight_tdata`` and ``hidden_tdata``, a later
ECO could remove those buffers. This has not been tried.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each is
synchronized in its own domain, for assertion and for release, so a port
changes only on a clock edge of its own domain and no port accepts a transfer
while the logic behind it is in reset. A reset must stay low for at least 4
cycles of its own clock, and the clock must run during it.

At power-up both resets are held low with both clocks running. The
testbench releases ``fabric_rst_n`` first and then ``core_rst_n``. The
opposite order gives the state of a fabric reset alone, which the testbench
also runs. The block is then idle, and software writes the configuration and
sets ``START``. Either reset may also be applied alone at any time, with
the results given in the interface specification. Two of them concern the
chip:

- The block counts stream beats and does not resynchronize on ``tlast``.
  After ``core_rst_n`` alone, or after a fabric reset that aborts a tile, the
  weight and hidden sources and the gradient and loss sinks must be reset or
  flushed with the block.
- A data phase that reaches the register file while it is in reset is held
  with ``ahb_hreadyout`` low and performed when the reset ends. A bus master
  must therefore never wait on this block for the block's own reset to end,
  or the bus stalls.

In the four-state simulation of r10's final netlist (``make check-reset-x``),
with a reset of 4 cycles and the inputs idle, the six control outputs
(``weight_tready``, ``hidden_tready``, ``grad_tvalid``, ``loss_valid``,
``ahb_hreadyout`` and ``ahb_hresp``) are known and idle after the reset. The
data outputs and ``scan_out`` may stay unknown, which is allowed because they
count only while their valid, a read's data phase or ``scan_en`` qualifies
them.

Scan
----

The block has 9 chains, stitched by location. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. ``scan_mode`` = 1 bypasses the reset
synchronizers and ``scan_en`` = 1 selects the scan input of every scan
flip-flop and turns every clock gate on. Shift runs at 100 MHz on both
clocks, with a budget of 3.0 ns of the 10 ns period outside the block at
every scan and functional port. In functional use both ``scan_mode`` and
``scan_en`` must be held at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (r10)
     - Polarity
   * - 0
     - ``core_clk``
     - 1,381
     - Inverting
   * - 1 to 7
     - ``core_clk``
     - 1,382 each
     - Non-inverting
   * - 8
     - ``fabric_clk``
     - 151
     - Inverting

The ASAP7 scan flip-flop has only an inverted output, so chains 0 and 8 give
out the complement of what was shifted in. The netlist shift simulation of
r10 (``make check-scan``) passed through all 9 chains and 11,206 scan
flip-flops. Only shift is constrained. Capture with ``scan_mode`` = 1 and
``scan_en`` = 0 has no constraints and was not timed. The sign-off run of r10
meets shift timing at every corner, with a worst setup slack of 827 ps at SS
and a worst hold slack of 1.0 ps at FF.

Power
-----

Power is taken at TT (0.70 V, 25 C) from testbench activity on r10's final
netlist with SPEF, over the same steady window of rows for full load and for
4 of 8 tokens masked, and over 3,072 cycles of the idle stretch. The
requirement does not say which four tokens are masked, so half load runs at
five token masks (a set bit is an active token). 0x0F and its mirror 0xF0
each leave one lane group (tokens 0 to 3 and 4 to 7) without an active
token. 0x33, 0x55 and 0x99 keep two active tokens in each lane group, one,
two and three slots apart. The figure against the limit is the worst mask. The SRAMs are
counted as the requirement counts them, 5 mW per 256x256 and 3 mW per
256x128 in each cycle in which the macro's clock rises with ``ce_in`` high.
The requirement does not define "while accessed" further, and this is our
reading. Their figures and the block totals rest on the abstract SRAM model
and are estimates.

.. list-table::
   :header-rows: 1

   * - r10 at TT (mW)
     - Internal
     - Switching
     - Leakage
     - Standard cells
     - Share of full load
     - SRAMs (estimate)
     - Block (estimate)
   * - Full load
     - 13.870
     - 9.534
     - 0.169
     - 23.573
     -
     - 6.714
     - 30.287
   * - 4 of 8 masked, 0x0F
     - 8.229
     - 5.711
     - 0.181
     - 14.120
     - 59.9% (limit 60%)
     - 3.589
     - 17.710
   * - 4 of 8 masked, 0x55
     - 8.728
     - 5.679
     - 0.173
     - 14.579
     - 61.8% (limit 60%)
     - 3.402
     - 17.981
   * - 4 of 8 masked, 0xF0
     - 8.185
     - 5.418
     - 0.181
     - 13.785
     - 58.5% (limit 60%)
     - 3.594
     - 17.378
   * - 4 of 8 masked, 0x33
     - 8.815
     - 5.828
     - 0.173
     - 14.816
     - 62.9% (limit 60%)
     - 3.402
     - 18.218
   * - 4 of 8 masked, 0x99
     - 8.813
     - 5.789
     - 0.172
     - 14.775
     - 62.7% (limit 60%)
     - 3.402
     - 18.176
   * - Idle
     - 1.391
     - 0.644
     - 0.213
     - 2.248
     - 9.5% (limit 15%)
     - 0.000
     - 2.248

In r10 the idle ratio is met. The half-load ratio is met at 0x0F, by only
0.1 points, and at 0xF0, but not at the three masks that keep two active
tokens in each lane group: 62.9% at 0x33, 62.7% at 0x99 and 61.8% at 0x55.
Under these three masks each lane group, with two of its four tokens active,
draws about 62% of its full-load power (2.244 mW for both under 0x33,
against 1.775 mW under 0x0F), and the clock tree draws 4.486 to 4.503 mW
against 4.055 mW. The clock gates follow the group and not the token. A lane
group's region clock runs through the dHidden, dWeight and drain phases as
soon as one of its tokens is active, each lane clock stays on for four edges
after an operation, which by the RTL keeps it on for six of every eight
dWeight edges under 0x55, and the output stage clocks lane group B's sum
registers whenever any of tokens 4 to 7 is active. A design change would
gate these by token. Of the masks run, only those that empty a lane group
meet the half-load target, and the other 65 masks of four tokens were not
run.

The largest standard-cell users at full load are the dot-product array
``u_dot`` (7.792 mW), the clock tree with its clock gates (6.274 mW), the
pipeline registers of the top level (3.179 mW), the lane groups
``u_lane_group_b`` and ``u_lane_group_a`` (1.900 and 1.706 mW) and the
output stage ``u_grad_out`` (1.172 mW). In idle the clock tree takes 1.598
of the 2.248 mW.

Standard-cell leakage with the full-load activity of r10 is 1.274 mW at SS
(0.63 V, 100 C), 0.169 mW at TT (0.70 V, 25 C) and 0.104 mW at FF (0.77 V,
0 C). For 64 blocks this is 82 mW of leakage at SS, and at TT the blocks draw
about 1.9 W at full load (estimate).

Open items
----------

The sign-off command passes on r10 with nothing held pending, but the
project's power check does not, so the block is not signed off in full. What
stays open, or is a known limit of the hand-off, is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - State in r10
   * - Half load with two active tokens in each lane group
     - 62.9% of full load at token mask 0x33 against the limit of 60% (see
       Power), held in ``signoff/pending`` as ``half_load_power``. Of the
       five masks run, the limit is met at 0x0F and 0xF0.
   * - IR drop at full load
     - Measured (see IR drop), within the block's 1% share by 0.013 points
       on VSS. The SRAM power in it rests on the abstract model.
   * - Physical checks
     - The sign-off DRC ran its deck on 143 of the die's 714 windows. It did
       not judge 64,896 markers in 16 rules that stock ASAP7 designs break
       as well. The kit has no antenna rules and no LVS deck, so antenna was
       not checked, and LVS traced the metal to the cells' pins without
       extracting devices. DRC and LVS took the SRAMs as their LEF pins.
