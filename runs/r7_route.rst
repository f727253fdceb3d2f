r7: the 1.6:1 outline, output gates in slices, from synthesis to sign-off
=========================================================================

RTL e6edbe3 (the freeze at c1f44d3 and three changes after it), flow at
commit 1c5f9cd, ``make ... BUILD_DIR=build/r7 THREADS=8`` and
``DRT_THREADS=12`` for detailed routing. r7 puts every fix that r6 called for
into one run: the requirements' outline, the grad and loss output gates in
slices, shift-mode hold behind the input ports, and slew margins at global
route and in the ECO.

Outline
-------

The die is 331.776 x 207.360 um (1.600:1, 68,797.1 um2 against the 69,000
um2 goal), with the notch east of x = 215.676 um and above y = 123.930 um
(35.0% and 40.0% of the core). The core's L is 57,928.4 um2, the frozen
area; the stacked SRAMs stand 35.04 um apart, and channels A, B, S and C are
51.54, 50.73, 29.98 and 31.55 um wide (r6: 56.29, 55.42, 32.68, 38.08). The
floorplan check passes on ``place.odb`` and fails on the broken copy that
``tests/faults/break_floorplan.tcl`` makes, whose widened die it reports as
1.690:1 and 72,671.4 um2.

Synthesis and placement
-----------------------

Synthesis gave 83,189 cells (r6: 83,822; the output multiplexers of the
sliced registers came out smaller). One scan chain now holds 25 clock
branches, with the 20 output slices, and the exact search for its order ran
the stitch stage to 30 GB before it was stopped; chains of more than 12
branches are now linked greedily (SI wire 30,343 um against r6's 31,022).

.. list-table::
   :header-rows: 1

   * - Stage
     - r6
     - r7
   * - Placement, before repair: WNS / TNS
     - -388 ps / -50.5 ns
     - -164 ps / -23.5 ns
   * - Placement, repaired: WNS / TNS
     - -5.0 ps / -0.055 ns
     - -2.8 ps / -0.008 ns
   * - Cells, utilization after repair
     - 90,137, 54.3%
     - 89,127, 54.2%
   * - HPWL after legalization
     - 595.0 mm
     - 594.3 mm

Clock tree
----------

``tree_fix`` took out the 3 or 4 tree cells under each of the 20 output
slice gates, sized the gates to ICGx2 to ICGx4 (slew at their registers 57
to 76 ps at SS), and gave each two or three BUFx4 clock buffers ahead of
its clock pin. It moved the weight data gate to an earlier leaf, the
hidden data gate not at all, one port flip-flop and two flip-flops on upper
nets. Placement estimates at SS, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - Tree mean / port mean (core_clk)
     - 407.3 / 434.0 ps
     - 428.6 / 449.6 ps
   * - Output gates' clock pins against the tree mean
     - -131 and -76 ps (sign-off parasitics)
     - -27 to -12 ps
   * - Their registers against the tree mean
     - within 34 ps
     - +21 to +37 ps
   * - Furthest port flip-flop from its target
     - 37.0 ps
     - 40.0 ps

A first try that moved the port gates among the nets of their branch, by
the late arrival alone, put them 50 to 85 ps early by the check's measure,
and two of them 70 ps late; it was replaced before the run went on.

The SRAMs are clocked 33 to 55 ps ahead of the registers that drive them
(``sram_clocks.txt``). ``cts_repair`` added 1,662 cells (r6: 1,575), 3 of
them on the way to SRAM inputs, and 13 BUFx2 behind scan_in[1..3] and the
reset ports for shift hold, which stood at -38.4 ps from ``core_rst_n`` and
-27.0 ps from ``scan_in[2]`` before. It left setup at +0.3 ps and hold at
-0.8 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - Overflow, usage
     - none, 18.5%
     - none, 18.5%
   * - Wire before repair
     - 874 mm
     - 864 mm
   * - Before repair: setup / hold / TNS
     - -58.8 / -32.3 ps / n/a
     - -65.6 / -12.3 ps / -10.9 ns
   * - Slew buffers (margin)
     - 287 (10%)
     - 572 and 14 (20%, before setup and after hold)
   * - Setup repair
     - 216 buffers, 184 resizes, 29 clones
     - 228 buffers, 283 resizes (223 Vt), 36 clones
   * - Hold buffers
     - 167
     - 254, and one BUFx2 each behind scan_in[2] and scan_in[6]
   * - After repair: setup / hold / TNS
     - -4.3 / +4.0 ps / -0.014 ns
     - +3.7 / +4.5 ps / 0
   * - Time on 8 threads
     - 19 min
     - 20 min

The worst setup path after repair is lane group B's adder, the
read-modify-write path that the requirements name as a risk: from
``u_lane_group_b.use_feedback[11]`` through the feedback select into the
first stage of ``g_lane[2].u_add`` (``mid_run_start``). No slew or
capacitance limit was left open at global route.

Detailed route
--------------

Detailed routing on M2 to M7 with 12 threads converged to no violations in
eight passes (30,656, 4,462, 3,213, 106, 8, 4, 4, 0) in 43 min, with
715,036 um of wire, 969,247 vias and a peak of 34.8 GB (r6: eight passes,
1 h 08 min, 717,951 um, 983,555
vias, 35.6 GB).

ECO
---

On the extracted routed database the ECO stage read setup -2.9 ps (TNS
-8.3 ps, 5 endpoints) and hold -11.1 ps (99 endpoints) at SS and FF, and 8
pins over the slew limit. It met setup in OpenROAD with 4 Vt swaps, hold
with 95 hold buffers, slew with the next drive strength of 5 drivers
(AO221x1 to x2, AND2x2 to x4; none left after the second round), and shift
hold with one BUFx2 behind ``scan_in[3]`` (0.8 to 13.1 ps): 105 cells added
or resized, none of them abutting an unchanged cell after legalization.

Its detailed route stopped in the third pass (1,667 and 1,082 violations
after the first two) with DRT-1231 on the SI pins of two flops that it had
not touched, ``u_dot.u_word_add.mid_near_diff[15]`` and
``u_lane_group_b.tag[0][100]``. The keep-out of a site around the changed
cells therefore did not prevent it, and abutment is not its cause. The
stage's retry destroyed the wires of those two nets and routed again; that
route started over the whole die (31,706 violations after its first pass,
5,497 after the second) and stayed at 1,069 violations through its 64
passes (43 min, 37.3 GB). The stage then stopped with a Tcl error
(``Ambiguous command name "d"``, reported at line 265 of a 264-line script)
after its timing report, which was not traced. No ECO database was kept, and
``final`` and the GDS were built from the router's database
(``ROUTED_STAGE=drt``).

Sign-off
--------

``signoff run signoff/issime_fce.toml -j 12 --record`` on the final database
built from the router's database, with extracted parasitics, took 24 min:
**SIGNOFF FAIL**, 25 passed (among them DRC, LVS, equiv, gatesim,
crossings, routing, power, IR, corners, sdc, exceptions and goals, which
judges ``die_area_um2`` at 68,797 against 69,000); failed: clocks; open:
slack and electrical. Own checks on the same database, with
``THREADS=8 DRT_THREADS=12 ROUTED_STAGE=drt``:

.. list-table::
   :header-rows: 1

   * - Check
     - r6
     - r7
   * - Utilization of the L
     - 55.5%, pass
     - 55.4%, pass
   * - SLVT share
     - 10.3%, pass
     - 10.9% of 87,435 cells, pass
   * - Scan shift
     - 9 chains, 11,206 flops, pass
     - 9 chains, 11,206 flops, pass
   * - Reset X
     - pass
     - pass
   * - Port clocks
     - fail: output gates -131 and -76 ps at SS
     - fail at SS: one slice gate at -55.8 ps from the port mean; pass at FF
   * - Power: full, half, idle
     - 23.134 mW, 59.0%, 8.2%, pass
     - 23.311 mW, 59.6%, 9.0%, pass

By class, r6 against r7 (sign-off, extracted; the worst path of each):

.. list-table::
   :header-rows: 1

   * - Class
     - r6
     - r7
     - Cause and fix
   * - Setup, func, SS
     - -9.9 ps, 11 endpoints, lane group B adders
     - -2.9 ps, 5 endpoints (TNS -8.3 ps),
       ``u_dot.g_multiply[1].u_multiply.product[25]`` to
       ``u_dot.g_pair[0].u_add.far_propagate[7]``
     - Global route now repairs to a 5 ps margin (r7 left it at +3.7 ps),
       and the lane group B adder path no longer leads; extraction still
       took 6.6 ps. The ECO met it with 4 Vt swaps but did not route.
   * - Hold, func, FF
     - -5.4 ps, 30 endpoints
     - -11.1 ps, 39 endpoints, ``dhidden_write_data[123]`` into
       ``u_dhidden_buf3.u_macro/wd_in[123]``
     - Global route met hold at +4.5 ps on its parasitics; the SRAM inputs
       lose it after extraction. The ECO met it with 95 hold buffers but
       did not route.
   * - Hold, shift
     - -83 ps at SS from ``scan_in[3]``, 40 endpoints at FF
     - -3.2 ps (SS), -8.0 ps (TT), -16.1 ps (FF) from ``scan_in[1]`` and
       ``scan_in[3]``, 41 endpoints at FF
     - Hold repair behind the input ports under the shift constraints at
       cts_repair, grt and eco (13 and 2 BUFx2, and 1 in the ECO); the
       margin of 10 ps at global route was not enough at FF.
   * - Slew, SS
     - 17 pins, worst 394 ps
     - 8 pins, worst 347 ps at ``_147294_/C``
     - 20% margin at global route, twice; the rest are AO221x1 drivers on
       routed nets longer than their global routes. The ECO upsized all
       five drivers (none left in OpenROAD) but did not route.
   * - Clock slew, TT
     - pass
     - 17 pins over 60 ps, worst 82 ps at ``hidden_write_data[21]/CLK``
     - Leaves of the hidden data gate's tree, which ``tree_fix`` did not
       move; the cause is not traced.
   * - Port clocks (own)
     - -131 and -76 ps (gates)
     - -55.8 ps, one slice gate against the port mean
     - Slices in the RTL, gates collapsed onto their registers and
       delayed by clock buffers toward the tree mean; one gate short.
   * - DRC, LVS
     - pass
     - pass
     - 

Open after r7
-------------

- The ECO route: keeping changed cells a site clear did not prevent
  DRT-1231, and the retry rerouted the whole die without converging. The
  next run needs hold at FF and shift hold met with margin at global route,
  so that the routed database needs no ECO.
- ``cts_repair`` inserted 1,463 hold buffers (r6: 751). The output
  registers now clock after the ring that feeds them, which is the likely
  cause; it was not traced path by path.
- Clock slew at TT on the hidden data gate's leaves, new in r7, not traced.
- One output slice gate 5.8 ps beyond the port clock limit at SS.
