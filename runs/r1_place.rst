r1: first full-size placement
=============================

RTL at bdaa4b3, flow at 9918577, ``make place THREADS=8 LANES=8``.

Synthesis and LANES
-------------------

Synthesis gave 79,009 cells (29,034 um2 with the macros, 9,771 um2 of
standard cells) with 10,388 flip-flops. The Vt mix came out at 15.1% LVT,
70.3% RVT and 14.6% SLVT. A scratch synthesis of the same RTL at LANES = 4
counted about 57,000 cells against about 62,000 at LANES = 8 with the same
mapping, so four lanes save only about 5,000 cells: most of the area is in
the twenty FP32 adders (about 2,000 cells each), the statistics and gradient
units and the 10,000 pipeline registers, which do not scale with LANES.

Four lanes would come nearer the planned 48,000 cells, but they give a row
time of 6,144 cycles, over the specification's goal of 4,096. We keep
LANES = 8, and the block is about 65% over the planned cell count. The
locked ceiling of 96,000 cells holds.

Placement
---------

The outline came out 341.7 x 196.6 um (1.74:1) with a notch of
119.6 x 77.0 um, because the height is fixed by the two-macro stack and the
cells are about 45% larger than planned. Placement ended at 84,279 cells and
54.3% of the L.

.. image:: r1_place/place.png

Setup missed by 924 ps::

   worst slack max -924.42
   tns max -1320900.25

The violating endpoints, grouped by start point:

.. list-table::
   :header-rows: 1

   * - Start point
     - Endpoints
     - Worst slack (ps)
   * - ``grad_tready``
     - 1,038
     - -924
   * - ``loss_ready``
     - 518
     - -773
   * - ``u_lane_group_a.use_feedback``, ``u_lane_group_b.use_feedback``
     - 235, 243
     - -462, -456
   * - ``product[*]`` (products to the lane groups)
     - 158
     - -426
   * - FP32 adder second stages (``*.u_add.mid_*``)
     - about 900
     - -200 to -400
   * - Statistics state flip-flops into the log and adder
     - about 330
     - -372

Cause and fix
-------------

The output queues were shift registers whose every entry and fill index
depended on the ready input, so ``grad_tready`` reached about 1,000
flip-flops after its 450 ps budget, through a chain of ten BUFx16f that
``repair_design`` built because the loads were spread out. The same holds for
``loss_ready``. The queues become ring buffers with registered pointers, and
the ready input reaches only the output register's load and a few pointer
bits. The lane groups' operand select, the product hop to lane group B and
the statistics unit's state decoding get registered replicas next to their
loads, and the FP32 adder's two stages are rebalanced.

What was not checked
--------------------

No ``repair_timing`` ran, and no clock tree, routing or hold analysis. The
global placement took 12 minutes with the timing-driven passes kept virtual.
An earlier attempt that kept the placer's repair buffers had not converged
after 38 minutes (routing overflow stuck near 0.53) and was stopped.

The floorplan check was run on a deliberately broken copy of this database
(``tests/faults/break_floorplan.tcl``) and failed as it should::

   FAIL u_weight_buf0.u_macro is R0 at 0.000 2.160, expected MY
   FAIL weight_tvalid is on the north edge, expected west
   FAIL signal routing goes up to M8, above M7
   check_floorplan: 3 failures in /tmp/flow_work/broken_real/place.odb
