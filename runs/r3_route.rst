r3: first full pass, clock tree to GDS
======================================

RTL at 3f80f19, ``make`` stage by stage with ``THREADS=8`` (detailed routing
with 12), on the floorplan that synthesis derived at 52%. This is the first
run with a clock tree, routing, a GDS and a whole sign-off run.

Synthesis and placement
-----------------------

Synthesis gave 84,610 cells (15.1% LVT, 67.3% RVT, 17.6% SLVT). The outline
came out at 350.784 x 196.560 um with the notch above y = 117.450 um and east
of x = 227.988 um, and an L of 57,985.6 um2. Placement ended at 91,059 cells
and 54.5% of the L, at -213 ps before and -4.4 ps after the setup repair at
placement (the r2 figures were -287 and -2.9 ps on the RTL before). The
picture shows the placed database, with the notch at the northeast.

.. image:: r3_route/place.png

Clock tree
----------

The tree was built without the SRAMs. Before any repair it gave -94 ps of
setup and -139 ps of hold at SS. Insertion delay at SS is 450 to 615 ps,
and each gated branch is tight (a few ps inside), but the branches' means
spread over about 170 ps::

   u_dot.u_tree_gate.u_icg reg       984 mean   491.2 min   478.8 max   506.8
   u_dot.u_final_gate.u_icg reg      187 mean   614.4 min   612.3 max   616.7
   u_stats_gate.u_icg reg           1949 mean   562.3 min   529.4 max   571.1

The worst setup paths run from the multipliers' product registers
(``u_multiply_out_gate``, 553 ps) into the pair adders (``u_tree_gate``,
491 ps), so about 60 ps of the 94 are skew between gated branches.

SRAM clocks
-----------

Three ways of hanging the SRAM clock pins on the tree were tried, each judged
by the arrival at the macro's pin against the mean arrival at the registers
that drive its inputs (the specification wants the macro about 50 ps early):

.. list-table::
   :header-rows: 1

   * - Attempt
     - SRAM clock against its drivers at SS
   * - The pin on the nearest tree net whose driver is about 50 ps ahead
     - 24 ps early to 356 ps late
   * - A buffer pair from a tap on the SRAM's own gated branch
     - 26 ps early to 258 ps late
   * - An own copy of the region gate beside the pin, fed from a tap on the
       ungated tree by a buffer that drives the long wire
     - 49 to 54 ps early

The first put long wires on upper tree nets and slowed them. The second
showed the cause: even a tap at the region gate's output reaches the macros
later than the registers that drive them, because those registers sit on
other branches that the tree builder balanced later, and the macro pins lie
on the macros' far edges, up to 190 um from the logic (about 150 ps of M5
wire). The third is the ``sram_clocks`` stage. It picks each tap by trial
(five for each macro, 757 s in all)::

   macro                    tap                      drivers   arrival     early      wire
   u_dhidden_buf0.u_macro   delaynet_10_core_clk       546.4     495.8      50.6     100.0
   u_hidden_buf3.u_macro    delaynet_17_core_clk       562.2     507.8      54.4     129.3
   u_weight_buf0.u_macro    delaynet_11_core_clk       510.9     458.4      52.6     175.7

Repair after the tree
---------------------

``cts_repair`` met setup (286 endpoints, worst -293 ps at the enable of one
of the new SRAM gates) by sizing 65 cells, 62 buffers and 14 clones, and
fixed 2,731 hold endpoints (worst -139 ps) with 2,264 hold buffers. Only
**20 cells** were added on the way to the SRAM inputs (review finding 11
expected about 1,900 inputs to need one). After legalization setup was
+0.4 ps and hold -5.2 ps at placement estimates.

Global route
------------

Global routing ended with no overflow (20.2% of the resources, 942 mm of
wire). On its parasitics setup was -147 ps and hold -66 ps: the routed clock
and the long SRAM wires came out slower than the M5 estimate. Repair inserted
433 buffers for 200 slew and 12 capacitance misses, and met setup at 479
endpoints (-88 ps to +0.07 ps, 227 buffers and 128 resizes). Hold repair on
global-route parasitics found 1,174 endpoints, most of them SI pins between
scan flip-flops of different gated branches (worst -74 ps at
``u_grad.add_a[4]/SI``). It reroutes each net it touches and ran for over 20
minutes on one thread without an end, so it was stopped and moved out of
this stage. Lifting the case analysis on ``scan_en`` for that repair changed
nothing, because the SDFH Liberty times SI whatever SE holds.

Detailed route
--------------

Detailed routing (M2 to M7, 12 threads) is the longest stage by far. It
converged to no violations in six passes and 2 h 05 min (20 h 48 min of
CPU, 36 GB at its peak), with 780 mm of wire and 1,040,885 vias::

   [INFO DRT-0199]   Number of violations = 32756.
   [INFO DRT-0199]   Number of violations = 4610.
   [INFO DRT-0199]   Number of violations = 3258.
   [INFO DRT-0199]   Number of violations = 148.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0001] Found 0 pin violations.
   Error: drt.tcl, 19 invalid command name "ord::design_is_routed"

The stage then stopped at its last check, on a command name that does not
exist (the command is ``design_is_routed``), before it saved its checkpoint,
so the routed database was lost. The check is mended, and the stage now
writes ``drt_unchecked.odb`` right after routing, outside make's targets, so
that a failing check can no longer cost the routing. The fill, extraction,
GDS and the whole sign-off run come after the stage has run again from
``grt.odb``. Only global-route figures exist so far for timing.

Not run yet
-----------

The ECO stage (``flow/eco.tcl``, repair on extracted parasitics and reroute
of the touched nets) has not run. The own checks (scan shift, four-state
reset, utilization, SLVT share, port clocks, power) have run only on
development databases of this RTL, and the whole sign-off has not run.

Next
----

- Route faster: the first pass (55 minutes, 32,756 violations) dominates.
  Its violations should be read by layer and rule before the next attempt,
  and the layer adjustments of global routing and the placement density
  judged against them at global route.
- Hold on global-route parasitics is 74 ps short on SI pins between gated
  branches: either stitch the chains within a branch, or repair hold on
  estimated parasitics with a margin that covers the difference.
- The comment in ``flow/cts_repair.tcl`` that says the case analysis on
  ``scan_en`` keeps SI out of hold repair is wrong (the lift changed nothing),
  and goes with the next change to that stage, so that the r3 checkpoints
  stay valid for the stages after it until then.
- The SRAM gate copies' enables are the worst setup path after the tree
  (-293 ps before repair): their enable registers should sit beside them.
