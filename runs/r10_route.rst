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

``make signoff`` in the clean clone ran ``signoff run`` on r10's final
database with 098e9cf's ``signoff/pending``, which still held r8's two
clock rows: SIGNOFF FAIL, 27 passed, and the only failed items were those
two rows, because nothing fails under them any more ("remove the row").
Every clock item passed: port skew 45.1 ps at SS, 43.7 at TT and 44.5 at
FF (0 of 632 port registers over 50 ps, worst ``u_weight_in.accepted``),
clock slew at TT 50.8 ps at ``grad_tdata[53]`` (limit 60). Slack passed:
setup at SS +1.65 ps (lane group B, ``use_feedback[11]`` to
``g_lane[2].u_add.mid_addend_high[9]``), hold +1.0 ps; electrical
(slew 302 ps at SS, limit 320), DRC, LVS, routing, parasitics, IR drop
(VDD 0.66%, VSS 0.69%), power (76.73 mW at TT on the workload, 58.11 mW of
it in the SRAMs), equivalence, gate-level simulation, bench, coverage and
mutants passed. The rows are now removed and ``signoff/pending`` is empty;
a whole run with the empty list was started and had not finished when
this record was written, so r10 is not yet recorded as SIGNOFF PASS.

Own checks
----------

``make signoff`` went on to the views and the own checks after the
sign-off run; they had not finished when this record was written, and
their results are not given here.
