Integration notes
=================

``issime_fce`` is the loss head of the training core, delivered as one flat
ASAP7 macro. There is one per compute core, so a die carries 64 of them. What
is seen at the ports and registers is specified in the Issime-FCE interface
specification. These notes give what the chip needs to place, feed, clock and
test the block.

Release 1.1 is layout r11 (RTL 950ecbe), signed off at commit d923351 with
``signoff run signoff/issime_fce.toml -j 8 --record`` on the final
database (SIGNOFF PASS, 28 checks passed, nothing pending; setup +1.41 ps
at SS, hold +3.39 ps at FF; ``runs/r11_route.rst``). The views delivered
with release 1.1 are r11's, written and checked by ``make signoff`` on that
database. The sections IR drop, Clocks and Power give r11's figures beside
r10's; r11's port timing, clock insertion and IR tables, as ``make
interface-timing``, ``make ir-table`` and ``make ir-full-load`` wrote them
on r11, are ``runs/r11_route/interface_timing.txt``,
``runs/r11_route/ir_table.txt`` and ``runs/r11_route/ir_table_full_load.txt``.
The other sections (timing models, pins, port timing, resets, scan) keep
r10's figures where they give any; r11 has the same outline, pins, modes
and port budgets, and its own figures for them are in those files and in
the views.

r10 is RTL e6edbe3 with the flow at commit 098e9cf. It runs r8's flow to
detailed route, then the ``clock_split`` and ``clock_eco`` stages on the
routed database, and last an ECO, which met setup and hold with 24
threshold-voltage swaps and needed no routing. r10's final database is
therefore the ECO's. It was built by ``make gds`` from an empty build
folder, and ``make signoff`` at commit 4927123 ran the sign-off command on
it. The sign-off run gave SIGNOFF PASS with 28 checks passed and nothing
held pending, with setup slack of +1.65 ps and hold slack of +1.0 ps over
both modes and all corners. Releases 1.0.1 and 1.0.2 changed only views,
analyses, tests and documents, on the same database. The timing models,
the views check and the IR drop at full load were run on r10 at commit
96ac2f2 (release 1.0.1), and the power check and the power table at commit
ff7e26b (release 1.0.2). The tables are written by ``make power-table``,
``make ir-table``, ``make ir-full-load`` and ``make interface-timing``, and
the figures here should be replaced with theirs for each new run.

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

On r11 (release 1.1) the sign-off run measured 0.694% (4.86 mV) on VDD and
0.729% (5.11 mV) on VSS at the sign-off workload's average power, 67.4 mW
(48.3 mW of it the SRAMs), both worst nodes at the ``core_clk`` register
trunk's leaf buffer ``clkbuf_leaf_32_core_clk_regs`` near (149.96, 57.0)
um. ``make ir-full-load`` on r11 counts 76.1 mW and measures 0.987%
(6.91 mV) on VDD and 0.997% (6.98 mV) on VSS, at the same trunk near
(149.8, 57 to 61) um: the 1% share is met with 0.003 points to spare on
VSS. The SRAMs draw less than on r10 because every buffer is now clocked
only for its own accesses, and the block's standard cells more (see
Power); the worst node moved from a buffer's clock gate to the register
trunk. A chip grid that leaves the block less than 2% of its own must take
this into account (``runs/r11_route/ir_table.txt`` and
``ir_table_full_load.txt``).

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

On r11 the register insertion delays are 0.386 to 0.509 ns at SS, 0.283
to 0.377 ns at TT and 0.225 to 0.305 ns at FF for ``core_clk`` (11,519
registers), and 0.126 to 0.136, 0.089 to 0.099 and 0.068 to 0.078 ns for
``fabric_clk`` (157), with register means of 0.424, 0.313 and 0.250 ns
(``core_clk``) and 0.131, 0.094 and 0.073 ns (``fabric_clk``). No port
register of ``core_clk`` lies more than 39.7 ps from the mean at SS, 32.2
ps at TT and 28.8 ps at FF (``u_grad_out.g_group[2].count[1]``, 629 port
registers), and the worst clock slew at TT is 56.7 ps
(``dhidden_write_addr[4]``), against the limits of 50 and 60 ps.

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

Release 1.1 on r11
~~~~~~~~~~~~~~~~~~

Release 1.1 runs a tile with at most four active tokens in lane group B's
slots and leaves lane group A off (specification, sections Token slots and
Power plan). Power is measured as for r10 below: TT, the same windows, the
same testbench and cases, all 70 masks with four active tokens, SRAMs
counted as the requirement counts them. The figures in this section come
from ``make check-power`` and ``make power-table`` on r11's final database
and netlist with its SPEF (``runs/r11_route/power_final.txt``). On the
detail-routed database before the clock and ECO stages the same checks read
within 0.013 mW of these (``runs/r11_route/power_drt.txt``).

.. list-table::
   :header-rows: 1

   * - Standard cells at TT (mW)
     - r10
     - r11
     - Change
   * - Full load
     - 23.573
     - 24.162
     - +0.589 (+2.5%)
   * - Worst mask
     - 15.357 (0x1E, 65.1%)
     - 14.246 (0xAC, 59.0%)
     - -1.111
   * - Best mask
     - 13.785 (0xF0, 58.5%)
     - 14.017 (0x74, 58.0%)
     - +0.232
   * - Idle
     - 2.248 (9.5%)
     - 2.377 (9.8%)
     - +0.129

Every one of the 70 masks now lies between 58.0% and 59.0% of full load,
within the limit of 60%, and idle at 9.8% within 15%. By class of split
between lane groups A and B: 4-0 58.4%, 3-1 58.2% to 58.8%, 2-2 58.1% to
59.0%, 1-3 58.0% to 58.6%, 0-4 58.2%; the table of ``make power-table``
gives each mask. Since every mask runs in lane group B's four slots, the
split no longer sets the cost; what is left is the number of token pairs
that the dHidden phase touches and the data.

Full load rose by 0.589 mW, over the release plan's bound of 2% (24.04 mW)
by 0.122 mW. By unit, r10 against r11 at full load and at each release's
worst mask:

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Full load r10
     - Full load r11
     - Worst mask r10 (0x1E)
     - Worst mask r11 (0xAC)
   * - Dot-product array ``u_dot``
     - 8.283
     - 8.345
     - 4.550
     - 4.666
   * - Lane group A
     - 2.877
     - 2.981
     - 2.536
     - 0.059
   * - Lane group B
     - 2.977
     - 3.019
     - 1.109
     - 3.106
   * - Output stage ``u_grad_out``
     - 1.229
     - 1.467
     - 1.140
     - 1.093
   * - Staging and stream logic
     - 1.195
     - 1.463
     - 0.948
     - 0.614
   * - of which the dHidden buffers' wrappers
     - 0.947
     - 1.192
     - 0.705
     - 0.349
   * - Statistics, gradient, sequencer, top level
     - 0.739
     - 0.739
     - 0.556
     - 0.552
   * - Clock tree and clock gates
     - 6.274
     - 6.147
     - 4.518
     - 4.157

The rise at full load is in three units. The output stage (+0.238 mW) now
holds each group's word in hold registers with operand selects and keeps a
first-sum register for compacted tiles, whose inputs toggle at full load
with its clock off. The dHidden buffers' wrappers (+0.245 mW) and lane
group A (+0.104 mW) have logic that compaction changed only in the write
path and the slot map; their rise was not traced further. The clock tree
fell by 0.127 mW: the output stage's gates by 0.110 mW, since its 17
shifting word registers left the adder's clock, and the dot-product gates
by 0.138 mW, while the ungated trunk rose by 0.101 mW (306 registers
against 297). At the worst mask lane group A falls from 2.536 to 0.059
mW and the clock tree from 4.518 to 4.157 mW.

The clock tree by gate, at full load and at each release's worst mask:

.. list-table::
   :header-rows: 1

   * - Gate (mW)
     - Full load r10
     - Full load r11
     - Worst r10 (0x1E)
     - Worst r11 (0xAC)
   * - ``core_clk`` trunk (ungated)
     - 1.467
     - 1.568
     - 1.467
     - 1.568
   * - Lane group A region and lane clock
     - 0.851
     - 0.859
     - 0.758
     - 0.003
   * - Lane group B region and lane clock
     - 0.947
     - 0.961
     - 0.452
     - 0.961
   * - Output stage's gates (r11: 26, with the hold and first-sum gates)
     - 0.347
     - 0.237
     - 0.347
     - 0.248
   * - Dot-product region, its seven gates and six macro clocks
     - 2.184
     - 2.046
     - 1.178
     - 1.081

Power on r10 (release 1.0.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rest of this section is release 1.0.2's account of r10, the figures
that release 1.1 started from.

Power is taken at TT (0.70 V, 25 C) from testbench activity on r10's final
netlist with SPEF. Full load and half load (4 of 8 tokens masked) are
measured over the same steady window of rows, one pass 1 row of 1,024 cycles
and one pass 2 row of 3,072 cycles weighted by their length, and idle over
3,072 cycles of the idle stretch. The requirement does not say which four
tokens are masked, so half load runs at every one of the 70 token masks with
four active tokens (a set bit is an active token), each from a case folder
of its own, and the figure against the limit is the worst mask. The SRAMs
are counted as the requirement counts them, 5 mW per 256x256 and 3 mW per
256x128 in each cycle in which the macro's clock rises with ``ce_in`` high.
The requirement does not define "while accessed" further, and this is our
reading. Their figures and the block totals rest on the abstract SRAM model
and are estimates. The figures below come from ``make check-power`` and
``make power-table`` at commit ff7e26b (release 1.0.2).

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
   * - Best mask, 0xF0
     - 8.185
     - 5.418
     - 0.181
     - 13.785
     - 58.5% (limit 60%)
     - 3.594
     - 17.378
   * - Worst mask, 0x1E
     - 9.052
     - 6.127
     - 0.178
     - 15.357
     - 65.1% (limit 60%)
     - 3.594
     - 18.951
   * - Idle
     - 1.391
     - 0.644
     - 0.213
     - 2.248
     - 9.5% (limit 15%)
     - 0.000
     - 2.248

The idle ratio is met. The half-load ratio is met at only two of the 70
masks, 0x0F (59.9%) and 0xF0 (58.5%), the two that leave a lane group
without an active token. The other 68 exceed the limit, from 61.8% at 0x55
to 65.1% at 0x1E (tokens 1 to 4).

Half load by mask
~~~~~~~~~~~~~~~~~

The gating sees a mask in three ways, which the RTL sets. A lane group's
region clock runs through the dHidden and dWeight phases as soon as one of
its four tokens is active, and its lane clock follows its own tokens'
operations, so the split of active tokens between lane group A (tokens 0 to
3) and B (tokens 4 to 7) sets the lane groups' cost, and the output stage
clocks group B's sum registers unless group B has no active token. In the
dHidden phase the sequencer walks the token pairs t and t + 4, one token of
each group, reads each pair's weight words once for both tokens and keeps
the dot-product region on for the pair's 256 cycles when either token is
active, so the number of pairs with an active token sets the cost there.
Which dHidden buffer a token uses (buffer k serves tokens 2k and 2k + 1)
changes only which macro is accessed. Within a class of split and buffers
the masks still differ in the number of token pairs that they touch, and
beyond that only in their data. Every mask, grouped by its split and its
dHidden buffers:

.. list-table::
   :header-rows: 1

   * - Tokens in A-B
     - dHidden buffers
     - Masks
     - Share of full load, highest first
   * - 4-0
     - 0, 1
     - 1
     - 0x0F 59.9%
   * - 3-1
     - 0, 1, 2
     - 8
     - 0x1E 65.1%, 0x2D 64.8%, 0x2E 64.7%, 0x2B 64.5%, 0x27 64.2%, 0x1B 64.1%, 0x17 63.8%, 0x1D 63.8%
   * - 3-1
     - 0, 1, 3
     - 8
     - 0x4B 64.9%, 0x87 64.6%, 0x4E 64.3%, 0x8E 64.1%, 0x8B 63.9%, 0x4D 63.7%, 0x47 63.7%, 0x8D 63.6%
   * - 2-2
     - 0, 2
     - 1
     - 0x33 62.9%
   * - 2-2
     - 0, 3
     - 1
     - 0xC3 64.4%
   * - 2-2
     - 1, 2
     - 1
     - 0x3C 64.4%
   * - 2-2
     - 1, 3
     - 1
     - 0xCC 62.6%
   * - 2-2
     - 0, 1, 2
     - 4
     - 0x36 63.9%, 0x3A 63.9%, 0x39 63.6%, 0x35 62.9%
   * - 2-2
     - 0, 1, 3
     - 4
     - 0xC6 63.6%, 0xCA 63.5%, 0xC9 63.5%, 0xC5 62.9%
   * - 2-2
     - 0, 2, 3
     - 4
     - 0xA3 63.9%, 0x63 63.8%, 0x93 63.6%, 0x53 63.5%
   * - 2-2
     - 1, 2, 3
     - 4
     - 0xAC 63.8%, 0x6C 63.7%, 0x9C 63.6%, 0x5C 63.6%
   * - 2-2
     - 0, 1, 2, 3
     - 16
     - 0x96 64.6%, 0x69 64.5%, 0x5A 64.4%, 0xA6 64.1%, 0xA5 64.0%, 0x6A 63.9%, 0xA9 63.7%, 0x9A 63.5%, 0x59 63.5%, 0x56 63.5%, 0xAA 63.1%, 0x95 63.0%, 0x66 63.0%, 0x65 62.8%, 0x99 62.7%, 0x55 61.8%
   * - 1-3
     - 0, 2, 3
     - 8
     - 0xD2 63.5%, 0xE1 63.3%, 0xE2 63.0%, 0xB2 62.9%, 0x72 62.6%, 0xB1 62.4%, 0xD1 62.4%, 0x71 62.0%
   * - 1-3
     - 1, 2, 3
     - 8
     - 0xB4 63.4%, 0x78 63.3%, 0xE8 62.7%, 0xB8 62.6%, 0xD8 62.6%, 0xE4 62.5%, 0xD4 62.4%, 0x74 62.1%
   * - 0-4
     - 2, 3
     - 1
     - 0xF0 58.5%

By split and token pairs the spread is plain. The masks that spread their
tokens over all four pairs are the worst of each split.

.. list-table::
   :header-rows: 1

   * - Tokens in A-B
     - Token pairs with an active token
     - Masks
     - Share of full load
   * - 4-0
     - 4
     - 1
     - 59.9%
   * - 3-1
     - 3
     - 12
     - 63.6% to 64.7%
   * - 3-1
     - 4
     - 4
     - 64.6% to 65.1%
   * - 2-2
     - 2
     - 6
     - 61.8% to 63.1%
   * - 2-2
     - 3
     - 24
     - 62.8% to 64.1%
   * - 2-2
     - 4
     - 6
     - 64.0% to 64.6%
   * - 1-3
     - 3
     - 12
     - 62.0% to 63.0%
   * - 1-3
     - 4
     - 4
     - 63.3% to 63.5%
   * - 0-4
     - 4
     - 1
     - 58.5%

Where half-load power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power table splits standard-cell power by unit. A register that
flattening names after a top-level net (a unit's output register, such as a
lane group's sums) is counted in the unit whose clock gate clocks it. The
last column is the power at the worst mask less the full-load power times
the share of active tokens (4 of 8, or k of 4 for a lane group with k active
tokens), which is the part that does not fall with the tokens.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Full load
     - 0xF0
     - 0x1E
     - Idle
     - Over token share at 0x1E
   * - Dot-product array ``u_dot``
     - 8.283
     - 4.595
     - 4.550
     - 0.072
     - 0.409
   * - Statistics ``u_stats``
     - 0.307
     - 0.169
     - 0.174
     - 0.030
     - 0.020
   * - Gradient ``u_grad``
     - 0.130
     - 0.071
     - 0.072
     - 0.012
     - 0.007
   * - Lane group A ``u_lane_group_a``
     - 2.877
     - 0.048
     - 2.536
     - 0.032
     - 0.379
   * - Lane group B ``u_lane_group_b``
     - 2.977
     - 3.045
     - 1.109
     - 0.031
     - 0.365
   * - Output stage ``u_grad_out``
     - 1.229
     - 0.807
     - 1.140
     - 0.067
     - 0.526
   * - Sequencer ``u_seq``
     - 0.135
     - 0.134
     - 0.137
     - 0.104
     - 0.069
   * - Top-level registers and clock gate enables
     - 0.167
     - 0.176
     - 0.173
     - 0.141
     - 0.089
   * - Staging and stream logic
     - 1.195
     - 0.502
     - 0.948
     - 0.161
     - 0.351
   * - of which the dHidden buffers' data and address logic
     - 0.947
     - 0.256
     - 0.705
     - 0.006
     - 0.231
   * - Clock tree and clock gates
     - 6.274
     - 4.237
     - 4.518
     - 1.598
     - 1.382

The clock tree splits by gate, each gate with the tree cells below it down
to the next gate, and each root with its ungated trunk. The duty is the
gate's rising output edges over core_clk's in the pass 2 row (3,072 cycles).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Full load (mW)
     - 0x1E (mW)
     - Duty, full load
     - Duty, 0x1E
   * - core_clk trunk (ungated)
     - 297
     - 1.467
     - 1.467
     - 100%
     - 100%
   * - fabric_clk trunk (ungated)
     - 157
     - 0.097
     - 0.097
     -
     -
   * - Lane group A region ``u_lane_a_gate``
     - 143
     - 0.108
     - 0.108
     - 66.93%
     - 66.93%
   * - Lane group B region ``u_lane_b_gate``
     - 143
     - 0.153
     - 0.153
     - 66.96%
     - 66.96%
   * - Lane clock A ``u_lane_group_a.u_lane_gate``
     - 1,068
     - 0.743
     - 0.650
     - 66.73%
     - 58.40%
   * - Lane clock B ``u_lane_group_b.u_lane_gate``
     - 1,068
     - 0.794
     - 0.299
     - 66.73%
     - 25.07%
   * - Dot-product region ``u_dot_gate`` and its six macro clocks
     - 76
     - 0.204
     - 0.164
     - 100%
     - 84.08%
   * - Operands, multipliers and word tree in ``u_dot`` (7 gates)
     - 2,123
     - 1.980
     - 1.014
     - 2.3% to 100%
     - 1.2% to 50%
   * - Output stage ``u_output_gate``, ``u_add_gate``, ``u_group_b_gate`` and 20 more
     - 2,247
     - 0.347
     - 0.347
     - 1.4% to 33.95%
     - 1.4% to 33.95%
   * - Statistics ``u_stats_gate`` and gradient ``u_grad_gate``
     - 2,654
     - 0.337
     - 0.175
     - 0% and 12.99%
     - 0% and 6.51%

At 0x1E the standard cells draw 3.570 mW more than half of full load, where
the limit allows 2.357 mW (10 points). The part over the token share falls
into six causes. Their sum, 3.621 mW, is a little more than 3.570 mW
because a lane group's share is counted from its own tokens.

.. list-table::
   :header-rows: 1

   * - Cause at 0x1E
     - Over token share (mW)
     - Against the power plan
   * - Ungated clock trunks, the sequencer, top-level registers, stream and
       staging logic
     - 1.060 (0.782 in the trunks)
     - As planned
   * - Lane groups' region and lane clocks with their registers
     - 1.095
     - Coarser
   * - Output stage, one beat a word whatever the mask
     - 0.700
     - As planned
   * - Dot-product array and region, per token pair in the dHidden phase
     - 0.495
     - As planned
   * - dHidden write data toggling in the dWeight phase
     - 0.231
     - Not covered
   * - Statistics, gradient and the rest
     - 0.040
     - As planned

RTL causes
~~~~~~~~~~

The counts below are per pass 2 row of 3,072 cycles, with its logit,
dHidden and dWeight phases of 1,024 cycles each, and come from the RTL. The
duties above confirm each of them.

#. Lane group region clock. ``fce_seq`` raises ``lane_issue`` for a group
   through the whole dHidden, dWeight and drain phases when any of the
   group's four tokens is active, and the top level adds the group's tags in
   flight. The region clock therefore runs 2,048 cycles a row at full load
   and at any mask with an active token in the group. A group's dHidden
   operations fall only in the 256-cycle periods of its active tokens'
   pairs, so a group with k active tokens is clocked (4 - k) x 256 cycles a
   row with nothing in flight (256 for group A and 768 for group B at 0x1E).
   These edges clock the 143 registers of the group's tag pipeline, dHidden
   read and write enables and addresses and feedback selects, and the
   clocks of the group's two dHidden macros, whose gates take the same
   enable. The power plan runs a lane group only while it has operations in
   flight, so this is coarser than the plan's region level.
#. Lane clock tail. Each operation holds the lane clock for four edges, at
   tags 5 to 8. In the dWeight phase a group with k active tokens issues k
   operations two cycles apart in each 8-cycle word, so its lane clock runs
   2k + 2 edges a word, two more than its operations fill, whenever k is 1
   to 3. That is 256 edges a row (lane clock A at 1,794 edges and B at 770
   under 0x1E, against 1,537 and 512 for their share). Those edges finish
   the last operation's second half in the adders and capture registers,
   but they clock all 1,068 registers on the lane clock, and the carry and
   old-word registers shift with no new operand, in the next term slot,
   which belongs to an inactive token. This is coarser than the plan's
   operand level, under which an inactive token's slot clocks no lane
   register.
#. dHidden write data. A lane group's sum word drives the data pins of both
   its dHidden macros directly, so its buffer trees to 512 data pins toggle
   at every lane edge, in the dWeight phase too, in which nothing is
   written. The power plan says nothing about data held at a memory's
   inputs.
#. Output stage. It forms one dWeight beat a word whatever the mask, so its
   region, adder and sum-register clocks run every dWeight word (duty
   33.4%). Group B's sum registers stop only in a tile without an active
   token in group B, as the plan asks, and group A's sum registers have no
   such gate.
#. Dot-product region in the dHidden phase. A pair's weight word is read
   and loaded into operand A once for both of its tokens, and the region
   clock runs the pair's 256 cycles, so with one active token in each of
   four pairs (0x1E) operand A loads as often as at full load and the
   region is on for the whole phase. The region also wakes for each weight
   beat taken, one in eight cycles of pass 1, in inactive slots too (duty
   64.1% at 0x1E against 50% for the tokens), and the clocks of all six
   weight and hidden macros follow it, a macro none of whose tokens is
   active included. All of this is as the plan's region level has it.
#. Ungated logic. The core_clk trunk feeds 297 ungated registers
   (sequencer position, stream handshakes, the gates' enable registers and
   the top level) and the 58 clock gates, and takes 1.467 mW at every mask.
   The plan keeps these on.

So the RTL's gating is coarser than the power plan in the lane group's
region clock (cause 1) and in the lane clock's last two edges a word
(cause 2). The ungated logic and the output stage, which the plan itself
keeps running whatever the mask (causes 4 and 6), take 1.76 mW of the
2.357 mW that the limit allows at 0x1E. That leaves 0.60 mW for the lane
groups, the dot-product array and the dHidden write data, which take
1.82 mW now. A gating change that meets the limit at every mask must
therefore reach further than the lane groups, for example the output
stage's work for an empty lane group or the weight reads of a half-empty
token pair, and it must not lower full-load power by the same amount, since
the limit is a ratio. These shares are arithmetic on this release's table,
not the result of a changed design.

Leakage
~~~~~~~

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
   * - Half load
     - 65.1% of full load at token mask 0x1E, the worst of the 70 masks with
       four active tokens, against the limit of 60% (see Power), held in
       ``signoff/pending`` as ``half_load_power``. The limit is met at 0x0F
       and 0xF0 only.
   * - IR drop at full load
     - Measured (see IR drop), within the block's 1% share by 0.013 points
       on VSS. The SRAM power in it rests on the abstract model.
   * - Physical checks
     - The sign-off DRC ran its deck on 143 of the die's 714 windows. It did
       not judge 64,896 markers in 16 rules that stock ASAP7 designs break
       as well. The kit has no antenna rules and no LVS deck, so antenna was
       not checked, and LVS traced the metal to the cells' pins without
       extracting devices. DRC and LVS took the SRAMs as their LEF pins.
