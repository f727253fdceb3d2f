r6: the frozen RTL with its SRAM gates, from synthesis to sign-off
===================================================================

RTL fad57b9 (the freeze at c1f44d3 and the two changes after it), flow at
commit 7154214, ``make ... BUILD_DIR=build/r6 THREADS=8`` and
``DRT_THREADS=12`` for detailed routing. The machine's build cache was empty
at the start, so r6 rebuilt every stage from the committed files. It repeats
r5 up to the clock tree (the same 83,822 cells at synthesis, and -5.0 ps with
90,137 cells at 54.3% after repair at placement), and adds the ``tree_fix``
stage after the tree.

Clock tree
----------

Before any move, seven port flip-flops stood 51 ps after the mean of the
port registers at SS (placement estimates, the port clock check on
``cts.odb``), among them ``u_weight_in.accepted_last``, which r3's sign-off
had found 70 ps late. They hung on two leaves far from the weight and
hidden ports. ``tree_fix`` moved each to the leaf of the same branch whose
arrival lay nearest the target, within 40 um (``tree_fix.txt``)::

   u_weight_in.accepted_last    487.7 -> 436.3 ps   (late arrival, target 420.9)
   weight_tready                487.2 -> 441.0
   u_weight_buf1.write          486.4 -> 442.6
   u_weight_buf0.write          485.9 -> 442.7
   u_dot_gate.enable            487.1 -> 440.9
   hidden_tready                485.5 -> 443.0
   grad_beat_taken              485.6 -> 443.9

and moved ``u_grad_out.stage_enable`` off an upper net of the ungated tree
onto its nearest leaf. The port clock check then put the port flip-flops of
every interface within -18 and +24 ps of the tree mean (placement
estimates). Two cells on port paths stay outside the limit, the clock gates of the grad and loss outputs
(-133 and -78 ps), whose enables come from ``grad_tready`` and
``loss_tready``: each drives a branch of 259 or 65 output registers, so it
stands one or two buffer levels above them. No move of registers can close
that; it needs the gate split in the RTL (see the README's open items).

The SRAM clocks came out 33 to 53 ps ahead of the registers that drive them,
as in r5 (``sram_clocks.txt``). ``cts_repair`` met hold (+4.7 ps) with 751
hold buffers at 649 endpoints, 21 cells on the way to SRAM inputs, and left
setup at -0.5 ps (TNS -0.6 ps).

Global route
------------

No overflow, 18.5% of the resources, 874 mm of wire before repair. On its
parasitics setup was -58.8 ps and hold -32.3 ps. Repair inserted 287
buffers for slew, met setup but for -4.3 ps (TNS -14 ps; the log unit's
``add_multiply`` into its accumulator) with 216 buffers, 184 resizes (121 Vt
swaps) and 29 clones, and hold (+4.0 ps) with 167 hold buffers at 428
endpoints. The stage took 19 minutes on eight threads.

Detailed route
--------------

Detailed routing on M2 to M7 with 12 threads converged to no violations in
eight passes (32,576, 4,756, 3,715, 143, 25, 8, 8, 0) in 1 h 08 min, with
717,951 um of wire and 983,555 vias and a peak of 35.6 GB. r3 needed
2 h 05 min on the same threads for 779,927 um and 1,040,885 vias.

ECO
---

On the extracted parasitics of the routed database, setup was -9.9 ps (TNS
-44 ps, 11 endpoints, the adders of lane group B) and hold -5.4 ps (73
endpoints). The ECO stage met both in OpenROAD with 10 resizes (6 Vt swaps)
and 14 hold buffers (+0.2 ps and +3.0 ps), 77 cells added or resized in
all. Its detailed route then ran whole-die passes again (632 violations
after the first, 12.7 minutes; 288 after the second) and stopped in the
third with DRT-1231 on a pin that the ECO had not touched::

   [ERROR DRT-1231] Pin u_lane_group_a.g_lane\[2\].u_add.mid_exp\[4\]$_DFF_P_/SE does not have access point

The routed database without the ECO (``ROUTED_STAGE=drt``) went on to
final, GDS and the sign-off run.

After the sign-off run the ECO was tried again with the wires of every net
on the cells within 2 um of each changed cell destroyed as well (4,071
cells). Its first pass took 15 minutes and left 9,463 violations, against
632 without the wider rip-up, so it was stopped and the change taken out
of ``flow/eco.tcl``. The next try is narrower: destroy only the wires of the
net whose pin the router names in DRT-1231, and route again.

Final and sign-off
------------------

``make final gds views ROUTED_STAGE=drt`` wrote the final database, netlist,
SPEF, GDS and the hand-off views (``check_views.py`` passed: 696 pins in
the LEF and in every Liberty model). ``signoff run signoff/issime_fce.toml
-j 12 --record`` then ran every check in 35 minutes (``runs/signoff.csv``
holds its figures)::

   SIGNOFF FAIL issime_fce (not signed off): 24 passed; failed: equiv, clocks,
   electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - r6
   * - equiv, clocks
     - pass but for the pending rows under which nothing fails any more
       (``equiv:macros``, ``clocks:port_skew*``, ``clocks:slew*``); those
       rows are removed. The SRAM gate copies in the RTL matched, no port
       register was beyond the skew limit after ``tree_fix``, and no clock
       pin was over 60 ps at TT
   * - electrical
     - 17 pins over the 320 ps slew limit at SS, worst 394 ps at the inputs
       of AO221x1 cells on routed data nets; the ``port_buffers`` row is
       removed, since every scan_in port now has its buffer
   * - slack (open)
     - setup -9.9 ps at SS (11 endpoints); func hold -5.4 ps at FF (30
       endpoints); shift hold -83 ps at SS from ``scan_in[3]`` to its first
       SI pin (8 endpoints at SS, 9 at TT, 40 at FF)
   * - passed
     - lock, size, structure, design, bench, placement, crossings,
       coverage, grid, gatesim, mutants, lvs, macros, rtl, parasitics, drc,
       corners, power (76.3 mW), exceptions, constrained, sdc, ir, routing,
       goals

The shift-mode hold misses are the input paths from the scan_in ports: the
flow repairs hold under the functional constraints, where scan_in is held
by case analysis, so those paths are never repaired. Hold repair at global
route needs the shift constraints loaded as well.

Own checks
----------

On ``final.odb`` with its SPEF (``make check-* ROUTED_STAGE=drt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization of the L
     - 55.5%, every instance inside it: pass
   * - SLVT share
     - 10.3% of 87,955 cells: pass
   * - Scan shift
     - 9 chains, 11,206 scan flops, every chain as shifted in: pass
   * - Reset X
     - 6 control outputs known and idle after reset: pass
   * - Power at TT
     - full load 23.134 mW; half load 13.637 mW, 59.0% (limit 60%): pass;
       idle 1.889 mW, 8.2% (limit 15%): pass
   * - Port clocks
     - every port flip-flop within 34 ps of the means at SS and 22 ps at
       FF; the grad and loss output clock gates at -131 and -76 ps at SS
       and -77 ps (grad) at FF (limit 50): fail

A probe on the ``tree_fix`` database put the SRAM gate copies at the end of
wires over 100 um at up to 116 ps of clock slew at TT, with placement
estimates. A variant of ``sram_clocks`` with a repeater every 70 um brought
them under 60 ps there, but the sign-off on extracted parasitics found no
clock pin over 60 ps without it, so the variant was not adopted.
