r2: placement after the first timing changes
============================================

RTL at 85afff7, ``make place THREADS=8 LANES=8``, then the ``place_repair``
stage (``flow/place_repair.tcl``) on the placed database.

What changed since r1
---------------------

The gradient and loss queues became ring buffers with registered pointers, so
the ready inputs reach only the output register's load and a few pointer
bits. The lane groups got a registered copy of the operand select per lane,
and the products to the lane groups cross the die through a register stage.
The FP32 adder's stages were rebalanced (520 and 518 ps standalone at SS,
from 682 and 666), and the statistics unit, log, exp and multipliers were
split into shorter steps.

Synthesis gave 84,520 cells (10,543 um2 of standard cells), 15.0% LVT,
65.3% RVT and 19.7% SLVT. The outline grew to 350.6 x 196.6 um (1.78:1) with
a notch of 122.7 x 77.0 um, and placement ended at 54.5% of the L. The scan
chains hold 1,342 or 1,343 flip-flops on ``core_clk`` and 151 on
``fabric_clk``.

.. image:: r2_place/place.png

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2 placed
     - r2 repaired
   * - WNS (ps)
     - -924
     - -287
     - -2.9
   * - TNS (ns)
     - -1,321
     - -31.0
     - -0.010
   * - Violating endpoints
     - 3,881
     - 684
     - a few

Before repair the worst paths started at a state flip-flop of the
statistics unit (-287 ps into ``u_stats.add_b``, through twenty buffers that
``repair_design`` strung in series on its spread-out loads), the dHidden drain
select in the output stage (-106 ps, 320 endpoints) and the lane groups'
operand selects (-122 ps). ``repair_timing`` then sized 354 cells (290 of them
Vt swaps), inserted 161 buffers and cloned 14 cells, for 0.1% of area::

   final |  4 |  354 |  161 |  14 |  0 |  +0.1% |  0.363 | ... | u_lane_group_b.g_lane[2].u_add.mid_near_diff[8]
   worst slack max -2.91
   tns max -10.25

The 0.36 ps of slack left by the repair became -2.9 ps after detailed
placement. This is within the 5% of the period that the placement stage
aims at, so the next work is the clock tree and routing.

What was not checked
--------------------

The slack is with ideal clocks and placement parasitics. Hold, the shift
mode and the fast corner were not timed, and nothing was routed. The
statistics unit's state fan-out is still carried by buffers rather than by
registered replicas in the RTL.
