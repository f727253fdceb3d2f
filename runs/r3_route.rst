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

Detailed routing (M2 to M7) is the longest stage by far. The first attempt,
on 12 threads, converged to no violations in six passes and 2 h 05 min, and
then stopped at its last check on a command name that does not exist
(``ord::design_is_routed``) before it saved its checkpoint. With the check
mended, the stage ran again from the same ``grt.odb`` on 10 threads and gave
the same passes, the same 779,927 um of wire and 1,040,885 vias in 2 h 25 min
(35.5 GB at its peak)::

   [INFO DRT-0199]   Number of violations = 32756.
   [INFO DRT-0199]   Number of violations = 4610.
   [INFO DRT-0199]   Number of violations = 3258.
   [INFO DRT-0199]   Number of violations = 148.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The picture shows the routed block from ``make final``.

.. image:: r3_route/route.png

Whole sign-off run
------------------

``make final gds ROUTED_STAGE=drt`` filled and extracted the routed database
without the ECO (final 334 s), and ``signoff run signoff/issime_fce.toml
--record`` then ran every check on it in 79 minutes (``runs/signoff.csv``
holds its figures). The verdict was SIGNOFF FAIL: 24 checks passed, and
equiv, clocks and electrical failed, with slack open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r3, before the ECO
   * - lock, design, size, structure, crossings, bench, coverage, gatesim,
       rtl, placement, macros, grid, routing, corners, parasitics,
       constrained, exceptions, sdc, goals
     - pass
   * - drc, lvs
     - pass (DRC on 144 of 720 windows; ASAP7 has no LVS deck, so the GDS's
       metal and vias were traced to the cells' pins)
   * - power, ir
     - pass, 87.5 mW at the workload with the SRAMs' stated power
   * - slack
     - setup -13.8 ps at SS (17 endpoints), hold -66 ps at FF (681
       endpoints, most on SI pins)
   * - electrical
     - 76 SE pins over the 320 ps slew limit at SS, worst 871 ps at the SRAM
       gate copies; scan_in[0..8] without a port buffer
   * - clocks
     - one port register, ``u_weight_in.accepted_last``, 70 ps after the
       port mean (limit 50); 47 clock pins over 60 ps of slew at TT, worst
       236 ps at ``u_dot.final_enable``, which sits on an upper tree net
   * - equiv
     - the ten SRAM clock pins differ: the gate copies that
       ``sram_clocks`` adds have no partner in the synthesized netlist

The SE slew and the missing scan_in buffers come from the case analysis on
the scan ports, which made repair and ``buffer_ports`` skip them after
placement; ``place`` and ``grt`` now lift it for scan_in, scan_en and
scan_mode. The equivalence miss needs the SRAM gates in the RTL, inside
the SRAM wrappers, so that both netlists carry them.

Own checks
----------

On the same final database and SPEF (``make check-*``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization of the L
     - 56.1%, every instance inside the L: pass
   * - SLVT share
     - 10.9% of 92,461 cells: pass
   * - Scan shift
     - 9 chains, 11,194 flip-flops, all as shifted in: pass
   * - Four-state reset
     - 6 control outputs known and idle after reset: pass
   * - Power at TT
     - full 26.7 mW, half load 66.4% (limit 60%): fail; idle 9.2%: pass
   * - Port clocks at SS
     - ``u_weight_in.accepted_last`` +70 ps, the grad and loss output clock
       gates -107 and -82 ps from the tree mean (limit 50): fail

ECO
---

``flow/eco.tcl`` ran on the routed database with its extracted SPEF. Setup
repair first stopped with RSZ-0074, because rebuffering builds its trees from
global routes, which a database read from disk lacks; the stage now repairs
setup by sizing and Vt swaps only. It then met setup with 11 Vt swaps
(-13.8 to +0.5 ps) and hold with 1,240 hold buffers at 853 endpoints (-66 to
+3.0 ps, 0.3% of the area). Its detailed route was killed by the kernel at
31 GB while the sign-off run held the rest of the memory, and was run again
alone on 8 threads. That route is a pass over the whole die, not over the
touched nets: its first iteration took 52 minutes and 37 GB and left 4,802
violations where the 1,240 hold buffers had gone into routed rows::

   [INFO DRT-0199]   Number of violations = 4802.
   [INFO DRT-0195] Start 1st optimization iteration.

It was stopped there for time, so the ECO has no routed result. Hold
buffers by the thousand are too many for an ECO on this block: hold has to
be met before detailed routing, at global route with a margin that covers
the step to extracted parasitics, so that the ECO is left with tens of
cells.

Next
----

- r4 carries the frozen RTL with the power gating, the stitching by clock
  branch and the scan port fixes. The SRAM gate copies move into the RTL
  for equivalence.
- The two stream output clock gates sit 80 to 110 ps ahead of the tree mean,
  since their enable comes from tready and their subtree drives 259 and 65
  registers. Either the gates are split so each drives its registers
  without buffers, or the limit is judged on the enable's slack.
