r10: clock ECO stages on the routed database, from a clean checkout
===================================================================

RTL e6edbe3, flow at commit 098e9cf. r10 is r8's flow from synthesis to
detailed route with three stages after it: ``clock_split`` and
``clock_eco`` for the clock items that r8's sign-off left open, then the
ECO. It was built by ``make signoff`` in a fresh clone of 098e9cf with an
empty build folder and the default thread counts (``THREADS=8``,
``DRT_THREADS=12``). Every stage up to detailed route gave r8's figures
(global route +9.7 / +4.3 ps, 1,970 hold buffers, no overflow), as stages
at a fixed thread count do. An earlier build of the same stages on r8's
databases, with the flow of 71103ac and the ECO changes of 098e9cf, gave
the same clock split, the same 20 clock swaps and the same ECO result as
this one; its first sign-off try (before 098e9cf) failed on three nets
that ``repair_timing`` had left open, which is what 098e9cf fixes.

.. image:: r10_route/route.png

Causes read on r8's extracted database
--------------------------------------

- **Clock slew at TT (71.2 ps on 11 pins, limit 60).** Three gradient drain
  registers on an upper net of the ``u_grad_out`` region tree, eight lane
  group B registers at the far end of one leaf, and one register behind a
  delay buffer. Each sits at the end of a long wire from a BUFx12 whose
  other pins are near it; the wire, not the driver, sets the slew.
- **Port skew at SS (97 port registers up to 56.3 ps from the register
  mean) and TT (51.1 ps).** The gradient output slices that took a third
  delay buffer and the weight control registers moved late by ``tree_fix``.
  The offsets are a few tens of ps on buffers that feed 17 to 19 clock
  pins each, which a flavour swap of that buffer moves by the right amount
  without touching a wire.

Fixes
-----

``clock_split`` (``flow/clock_split.tcl``) reads the routed database with
its extraction, finds clock pins whose TT slew exceeds 57 ps, clusters them
within 15 um and gives each cluster a buffer of its driver's master beside
it, then routes through ``flow/route_eco.tcl``. ``clock_eco``
(``flow/clock_eco.tcl``) swaps the threshold-voltage flavour of clock
buffers and clock gates with at most 48 clock pins below them, one at a
time, against aims at SS, TT and FF: port registers within 45 ps of the
register mean and of the port registers' mean, SRAM clock pins at least
3 ps before the register mean, TT slew at most 57 ps. A swap stays only if
the total excess over the aims falls. The ECO then swaps data-cell flavours
for setup and hold and, where that leaves a class open, repairs it and
routes every net that the repair touched.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - ``clock_split``
     - 3 nets split: ``delaynet_11_core_clk`` (1 pin, 57.2 ps),
       ``clknet_3_2_0_u_grad_out.region_clk`` (3 pins, 71.2 ps) and
       ``clknet_4_12__leaf_u_lane_b_gate.gated_clk`` (8 pins, 63.3 ps),
       buffers legalized at (83.38, 103.95), (131.65, 75.33) and
       (255.69, 83.97) um; worst register clock pin slew after routing
       37.5 ps at TT (routing estimate)
     - 2,837 s
   * - ``clock_split`` route
     - the first detailed route stopped on DRT-1231 at
       ``u_grad_out.row_sum[213]/SE``, about 52 um from the nearest new buffer
       and on a net that the split did not touch;
       the retry, with that net's wires destroyed, rerouted the whole die
       clean (715,717 um and 974,907 vias after the first detailed route)
     - in the stage
   * - ``clock_eco``
     - 105 items over their aims at the start (577 ps of excess); after 20
       swaps 1 item, 0.1 ps over (``u_weight_in.accepted`` at +45.1 ps at
       SS, inside the 50 ps limit); setup -4.68 ps, hold -7.95 to -2.65 ps
     - 154 s
   * - ``eco``
     - 24 flavour swaps met setup and hold, no routing: setup +1.65 ps,
       hold +1.01 ps (SS, TT and FF, flow estimate with extraction)
     - 267 s
   * - ``final``, GDS
     - extraction, netlist, DEF and GDS
     - 134 s and about 2 min

The 20 clock swaps: four ``tree_fix`` delay buffers of the gradient slices
from LVT to SLVT (late ``grad_tdata`` registers), three to RVT on the early
slice gates (``g_group[0].g_slice[1]``, ``g_slice[2]``,
``g_group[3].g_slice[3]``), the dHidden buffer 1 and weight buffer 1 clock
gates (ICGx4) and ``sram_clock_repeater_1_2`` to SLVT (SRAM clock pins
late at FF and TT), and the rest listed in the stage's report (``reports/clock_eco.txt`` in
the build folder).

The DRT-1231 stop comes from pin access against the wires that are already
there, not from the new cells: the pin lies far from them, and the retry
with that net's wires destroyed routes it. OpenROAD's detailed route on a
database read from disk assigns tracks over every net, so any ECO route
takes about as long as the first detailed route (40 to 45 min here, 35 GB
peak).

Sign-off
--------

r10 was built twice from an empty build folder with the same thread
counts, first in a clean clone of 098e9cf and then in the main checkout at
96ba1b3 (``make gds``, 17:42 to 20:16 UTC, 2 h 34 min). The second build
repeated the first stage for stage: global route +9.71 / +4.34 ps, the
same split, the same 20 clock swaps and 24 ECO swaps, and a layout picture
identical to the byte. The sign-off of the clean clone ran with 098e9cf's
``signoff/pending``, which still held r8's two clock rows, and failed only
on those rows ("nothing fails under the row: remove the row").

With the rows removed and ``signoff/pending`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` at commit 4927123 ran ``signoff run
signoff/issime_fce.toml -j 8 --record`` on the second build's final
database in 1,833 s:

.. code-block:: text

   SIGNOFF PASS issime_fce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_row_cycles=4096 bench_idle_end_ns=4123 synth_cells=83179 die_area_um2=68797
     core_area_um2=67364 cell_area_um2=12370 wire_length_um=7.1564e+05 power_mw=76.728 period_ns=1
     setup_slack_ns=0.001653 hold_slack_ns=0.001008 timed_endpoints=49464 exceptions=17

.. list-table::
   :header-rows: 1

   * - Class
     - r8
     - r10
     - Worst item in r10
   * - Setup, func, SS
     - +1.3 ps
     - +1.65 ps
     - ``u_lane_group_b.use_feedback[11]`` to
       ``g_lane[2].u_add.mid_addend_high[9]``
   * - Hold, func and shift
     - +1.0 ps
     - +1.0 ps at FF, +6.8 at TT, +12.7 at SS
     - ``u_grad_out.g_stage[3].part[8]`` to ``grad_tdata[200]`` (FF)
   * - Port skew, func, ``core_clk``
     - 56.3 ps at SS, 97 registers over
     - 45.1 / 43.7 / 44.5 ps at SS / TT / FF, none over
     - ``u_weight_in.accepted`` (limit 50 ps)
   * - Clock slew at TT
     - 71.2 ps, 11 pins over
     - 50.8 ps, none over
     - ``grad_tdata[53]`` (limit 60 ps)
   * - Data slew and capacitance at SS
     - met
     - 302.1 ps, 15.3 fF
     - limits 320 ps and 23.04 fF
   * - Static IR drop
     - 0.663% / 0.687%
     - 0.663% / 0.687%
     - VDD at ``u_hidden_buf2.u_clock_gate.u_icg``, VSS at
       ``delaybuf_26_core_clk`` (limit 3%)
   * - DRC, LVS, routing
     - pass
     - pass
     - 258 deck rules, 0 opens of 89,358 nets, 0 nets above M7

The worst hold path at SS runs from ``grad_tdata[134]`` to the scan input
of ``grad_tuser`` (+12.7 ps, the same in shift mode), and the minimum period
of the SRAMs leaves 0.843 ns. The TT power of the workload is 76.73 mW, of
which 58.11 mW is the ten SRAMs as the sign-off command counts them (every
macro accessed every cycle).

Own checks
----------

``make signoff`` ran the views and the own checks after the sign-off run,
on the same database, and every step passed (20:21 to 21:27 UTC):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-utilization``
     - 55.6% of the L, every instance inside it
   * - ``check-vt``
     - SLVT 10.9% of 88,289 cells (limit 35%), 8.6% of the cell area
   * - ``check-port-clocks``
     - SS, TT and FF pass; port registers 45.1 / 43.7 / 44.5 ps after the
       tree mean at worst (``u_weight_in``), SRAM clock pins 13.2 to
       55.5 ps (SS), 10.1 to 42.5 ps (TT) and 5.1 to 34.6 ps (FF) before it
   * - ``check-scan``
     - 9 chains, 11,206 scan flip-flops, 1,638 core and 407 fabric shift
       cycles, every bit out as shifted in
   * - ``check-reset-x``
     - the 6 control outputs known and idle after reset
   * - ``check-power``
     - full load 23.573 mW, 4 of 8 masked 14.120 mW (59.9%, limit 60%),
       idle 2.248 mW (9.5%, limit 15%)
   * - ``check-sdc-views``
     - 6 modes and corners, every total, 696 ports and 25,785 (func) or
       25,795 (shift) endpoints agree within 0.01 ps
   * - ``check-views``
     - 694 signal and 2 supply pins alike in the LEF, the three models, the
       netlist, the six SDC views and the interface specification; 92 port
       arcs of the SS model within 0.001 ps of the block's own STA

The half-load ratio stays at 59.9%, as in r8 (full load 23.543 mW there).

Hold buffers
------------

``make hold-buffers`` traced the 2,076 hold buffers of the final database
(1,970 from ``cts_repair``, 106 from ``grt``) in 845 chains. 1,341 sit on the
paths from ``weight_tdata`` and ``hidden_tdata`` to their first registers,
about six BUFx2 a bit. Our STA at FF shows why on ``weight_tdata[71]``: the
input delay of 0 ps counts from the register mean at its early arrival
(218.1 ps), while the capturing register in the ``u_weight_in`` data branch
clocks at 269.9 ps late, and 8 ps of uncertainty and 5.5 ps of hold time
come on top. Of the rest, 265 end at the dHidden SRAMs' write-data pins or
at the logic beside them, 230 at the output stage (``u_grad_out`` and the
output registers) and 128 at scan inputs.
