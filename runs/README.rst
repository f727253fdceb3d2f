Runs
====

Each run that decided something has a record beside this table. Setup figures
are at the slow corner (SS, 0.63 V, 100 C) and hold figures at SS and FF, in
``func`` mode with 30 ps (setup) and 8 ps (hold) of uncertainty and 5%
derates. Up to placement the clocks are ideal. Rows marked "repaired" are
after the ``place_repair`` stage. r3 rows after the clock tree use propagated
clocks, placement estimates after the tree and global-route parasitics at
global route, and so do r4 to r10. Cells count standard cells with the taps
(7,630 up to r6), and without fill, unless a row says otherwise. The r3, r6
and r7 final rows come from the whole sign-off run on the router's database
(before the ECO), and r8's and r10's from the sign-off run after their ECOs,
with extracted parasitics; their hold column is the worst of SS and FF. r7 to
r10 are on the 1.6:1 outline, the runs before them on 1.78:1.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - r1
     - bdaa4b3
     - placement
     - -924
     - -1,321
     - not run
     - not routed
     - not routed
     - 84,279
     - 11,078
     - 54.3%
   * - r2
     - 85afff7
     - placement
     - -287
     - -31.0
     - not run
     - not routed
     - not routed
     - 91,005
     - 11,964
     - 54.5%
   * - r2, repaired
     - 85afff7
     - placement
     - -2.9
     - -0.010
     - not run
     - not routed
     - not routed
     - 91,166
     - 11,976
     - 54.5%

   * - r3
     - 3f80f19
     - placement
     - -213
     - n/a
     - not run
     - not routed
     - not routed
     - 91,059
     - 12,001
     - 54.5%
   * - r3, repaired
     - 3f80f19
     - placement
     - -4.4
     - -0.007
     - not run
     - not routed
     - not routed
     - 91,059
     - 12,001
     - 54.5%
   * - r3
     - 3f80f19
     - clock tree, repaired
     - +0.4
     - 0
     - -5.2 ps
     - not routed
     - not routed
     - 99,410
     - n/a
     - n/a
   * - r3
     - 3f80f19
     - global route, repaired
     - -1.7
     - -0.002
     - -74 ps
     - 0
     - not routed
     - 100,091
     - n/a
     - n/a
   * - r3
     - 3f80f19
     - final, before the ECO, extracted (sign-off)
     - -13.8
     - -0.080
     - -66 ps
     - 0
     - 0 router violations, DRC pass
     - 92,461
     - 12,729
     - 56.1%
   * - r4
     - fcc81ba
     - placement, repaired
     - -2.8
     - -0.011
     - not run
     - not routed
     - not routed
     - 91,042
     - 11,992
     - 54.5%
   * - r4
     - fcc81ba
     - clock tree, repaired
     - +0.2
     - 0
     - +3.6 ps
     - not routed
     - not routed
     - n/a
     - n/a
     - n/a
   * - r5
     - fad57b9
     - placement, repaired
     - -5.0
     - -0.055
     - not run
     - not routed
     - not routed
     - 90,137
     - n/a
     - 54.3%
   * - r5
     - fad57b9
     - clock tree, repaired
     - -0.8
     - -0.002
     - +4.7 ps
     - not routed
     - not routed
     - n/a
     - n/a
     - n/a
   * - r4
     - fcc81ba
     - global route, repaired
     - -0.6
     - -0.001
     - -29 ps
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
   * - r6
     - fad57b9
     - placement, repaired
     - -5.0
     - -0.055
     - not run
     - not routed
     - not routed
     - 90,137
     - 11,877
     - 54.3%
   * - r6
     - fad57b9
     - clock tree, ``tree_fix``, repaired
     - -0.5
     - -0.001
     - +4.7 ps
     - not routed
     - not routed
     - n/a
     - n/a
     - n/a
   * - r6
     - fad57b9
     - global route, repaired
     - -4.3
     - -0.014
     - +4.0 ps
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
   * - r6
     - fad57b9
     - final from the router's database, extracted (sign-off)
     - -9.9
     - -0.044
     - -5.4 ps (func), -83 ps (shift, scan_in)
     - 0
     - 0 router violations, DRC pass
     - 87,955 without taps
     - 12,328
     - 55.5%
   * - r7
     - e6edbe3
     - placement
     - -164
     - -23.5
     - not run
     - not routed
     - not routed
     - n/a
     - n/a
     - n/a
   * - r7
     - e6edbe3
     - placement, repaired
     - -2.8
     - -0.008
     - not run
     - not routed
     - not routed
     - 89,127
     - 11,810
     - 54.2%
   * - r7
     - e6edbe3
     - clock tree, ``tree_fix``, repaired
     - +0.3
     - 0
     - -0.8 ps
     - not routed
     - not routed
     - n/a
     - n/a
     - n/a
   * - r7
     - e6edbe3
     - global route, repaired
     - +3.7
     - 0
     - +4.5 ps
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
   * - r7
     - e6edbe3
     - final from the router's database, extracted (sign-off)
     - -2.9
     - -0.008
     - -11.1 ps (func, FF), -16.1 ps (shift, FF)
     - 0
     - 0 router violations, DRC pass
     - 87,435 without taps
     - 12,285
     - 55.4%
   * - r8
     - e6edbe3
     - clock tree, ``tree_fix``, repaired (r7's placement)
     - -0.5
     - -0.0005
     - +4.8 ps
     - not routed
     - not routed
     - n/a
     - n/a
     - n/a
   * - r8
     - e6edbe3
     - global route, repaired
     - +9.7
     - 0
     - +4.3 ps
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
   * - r8
     - e6edbe3
     - routed, extracted, before the ECO
     - -6.3
     - -0.016
     - -8.6 ps
     - 0
     - 0 router violations
     - n/a
     - n/a
     - n/a
   * - r8
     - e6edbe3
     - final after the ECO (26 flavour swaps, no routing), extracted (sign-off)
     - +1.3
     - 0
     - +1.0 ps (all modes and corners)
     - 0
     - 0 router violations, DRC pass
     - 88,286 without taps
     - 12,369
     - 55.6%
   * - r9
     - e6edbe3
     - global route, repaired (r8's databases up to the tree)
     - -4.4
     - -0.008
     - +4.7 ps
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
   * - r9
     - e6edbe3
     - routed, extracted, before the ECO; the ECO's route stopped
     - -5.3
     - -0.011
     - -3.3 ps
     - 0
     - 0 router violations
     - n/a
     - n/a
     - n/a
   * - r10
     - e6edbe3
     - global route, repaired (from synthesis, empty build folder; as r8)
     - +9.7
     - 0
     - +4.3 ps
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
   * - r10
     - e6edbe3
     - final after ``clock_split``, ``clock_eco`` and the ECO (24 flavour
       swaps, no routing), extracted (sign-off, SIGNOFF PASS)
     - +1.65
     - 0
     - +1.0 ps (all modes and corners)
     - 0
     - 0 router violations, DRC pass
     - 88,289 without taps
     - 12,370
     - 55.6%
   * - r11
     - 0575490
     - global route, repaired, then ``hold_split`` and ``hold_repair``
       (token compaction; not detail-routed)
     - -44.25
     - -0.41
     - -2.9 ps
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
   * - r11, third build
     - 950ecbe
     - final, after ``clock_split``, ``clock_eco``, ``eco`` and
       ``shift_eco`` (release 1.1)
     - +1.41
     - 0
     - +3.4 ps (all modes and corners)
     - 0
     - 0 router violations, DRC pass; SIGNOFF PASS
     - 92,846 placed
     - 12,992
     - 56.6%
   * - r11, rebuilt
     - 1c1f382
     - final, from an empty build folder (release 1.1.1)
     - +1.41
     - 0
     - +3.4 ps (all modes and corners)
     - 0
     - 0 router violations, DRC pass; SIGNOFF PASS with ``--release``
     - 92,846 placed
     - 12,992
     - 56.6%

RTL freeze
----------

The RTL is frozen at commit c1f44d3 with LANES = 8. From here on, each RTL
change needs a reason from a report, a review or a failing test. Synthesis
of that commit (r4) gave 84,471 cells and 10,526.6 um2 of standard cells, and
with the SRAMs' 19,598.9 um2 at the starting utilization of 52% it fixed the
area of the L: 57,935.7 um2 of core. Up to r6 the die was two SRAMs tall
with a 24 um gap and its width followed that area, which made it 1.78:1
(350.460 x 196.560 um). From r7 on, the outline takes the requirements'
shape at the same area: ``flow/floorplan.tcl`` solves the core height for
1.6:1 with the notch's 35% and 40% shares, rounds it to 16 rows so that the
top SRAMs' pins stay on the M4 tracks, and the floorplan check asserts the
ratio (1.57 to 1.63), the die's bounding box (at most 69,000 um2) and the
shares.

.. list-table::
   :header-rows: 1

   * - Item
     - r1 to r6
     - From r7
   * - Die
     - 350.460 x 196.560 um (1.78:1), 68,886.4 um2
     - 331.776 x 207.360 um (1.600:1), 68,797.1 um2
   * - Notch (northeast)
     - x above 227.826 um, y above 117.450 um
     - x above 215.676 um, y above 123.930 um
   * - Core
     - 350.460 x 192.240 um at y = 2.160 um
     - 331.776 x 203.040 um at y = 2.160 um
   * - Core area of the L
     - 57,935.7 um2
     - 57,928.4 um2
   * - Gap between stacked SRAMs
     - 24.24 um
     - 35.04 um
   * - Channels A, B, S, C
     - 56.29, 55.42, 32.68, 38.08 um
     - 51.54, 50.73, 29.98, 31.55 um

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - fcc81ba
     - Output group B cleared once per tile instead of selected at the
       group-sum adder's input
     - r4 after the clock tree: worst setup -130.8 ps, from
       ``group_b_active`` through the select into the adder
   * - fad57b9
     - Each SRAM wrapper holds its own copy of its region's clock gate,
       which the layout places beside the macro's clock pin
     - r3 sign-off, equiv: the ten SRAM clock pins differed, because the
       flow added those gate copies after synthesis
   * - e6edbe3
     - The grad and loss output registers are gated in slices of 16
       registers (18 in the last grad slice), a gate each, instead of one
       gate per stream
     - r6's port clock check: the single gates, whose enables come from
       ``grad_tready`` and ``loss_ready``, sat 131 and 76 ps ahead of the
       tree mean at SS, one or two buffer levels above their 258 and 64
       registers (limit 50)

Records
-------

- ``r1_place.rst``: first full-size synthesis and placement, cell count and
  LANES, and the paths that set the next RTL changes.
- ``r2_place.rst``: placement after the RTL changes that r1 called for, and
  setup repair at placement.
- ``r3_route.rst``: the first pass from clock tree to GDS, with the SRAM
  clock tries, hold after the tree, the whole sign-off run, the own checks
  and the ECO.
- ``r4_grt.rst``: the frozen RTL with its power gating and the stitching by
  clock branch, to global route, and r5, whose SRAM gates come from the RTL.
- ``r6_route.rst``: RTL fad57b9 from synthesis to GDS with the ``tree_fix``
  stage, the ECO that the router stopped, and the whole sign-off run.
- ``r7_route.rst``: RTL e6edbe3 on the 1.6:1 outline, with the output gates
  in slices, shift hold behind the input ports and slew margins.
- ``r8_route.rst``: r7's placement with repeaters on the SRAM clock wires,
  split clock leaves, global-route margins from r7's extraction and an ECO
  of flavour swaps that needed no routing; slack and electrical pass at
  sign-off, clocks (port skew, clock slew at TT) do not.
- ``r9_route.rst``: ``tree_fix`` aimed at the register mean with lower
  split thresholds, for r8's clock misses; setup at global route fell to
  -4.4 ps, and the ECO's route stopped on DRT-1231 as in r7.
- ``r10_route.rst``: r8's flow with ``clock_split`` and ``clock_eco`` on
  the routed database, built twice from an empty build folder; SIGNOFF
  PASS with an empty pending list, and every own check passes.
- ``r11_grt.rst``: token compaction (RTL 0575490) judged by the power
  estimate after the clock tree, which passes at 59.23% worst, and stopped
  at global route at -44 ps setup on the lane feedback behind hold buffers;
  the second build (d24a114) met global route but failed the power gate.
- ``r11_route.rst``: the third build, with the hold gate hung beside the
  first-sum gate: power gate passed, timing met at global route, detailed
  route clean, the power check passing at all 70 masks; the clock split
  routed once the clock nets' non-default rule was lifted for ECO routes,
  the ECO closed timing, ``shift_eco`` closed the shift hold that the first
  sign-off run found, and the sign-off run gave SIGNOFF PASS with nothing
  pending (release 1.1).
- ``release-1.0.rst``: the release run of 1.0, its times and figures.
- ``release-1.0.1.rst``: release 1.0.1 on r10's layout, with early timing
  models, half-load power at five token masks (the three with two active
  tokens in each lane group miss the limit) and the IR drop at full load.
- ``release-1.0.2.rst``: release 1.0.2 on r10's layout, with half-load power
  at all 70 token masks with four active tokens (68 miss the limit, the
  worst 65.1% at 0x1E) and the power by unit and by clock gate.
- ``release-1.1.rst``: release 1.1 on r11, with its sign-off and release
  runs and the before-and-after table against r10.
- ``release-1.1.1.rst``: release 1.1.1, r11 rebuilt from an empty build
  folder after the 4-lane mend of the output stage, whose 8-lane netlist is
  unchanged, with the 4-lane fault before and after and the release run.
- ``loss_abort.rst``: the function checks of the sign-off command, ``make
  bench-lanes`` and ``make bench-loss-fault`` on commit b4c28d8, which adds
  the compaction testbench's run of the loss queue across an abort; no
  layout was built.
