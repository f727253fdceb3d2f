Runs
====

Each run that decided something has a record beside this table. Setup figures
are at the slow corner (SS, 0.63 V, 100 C) and hold figures at SS and FF, in
``func`` mode with 30 ps (setup) and 8 ps (hold) of uncertainty and 5%
derates. Up to placement the clocks are ideal. Rows marked "repaired" are
after the ``place_repair`` stage. r3 rows after the clock tree use propagated
clocks, placement estimates after the tree and global-route parasitics at
global route. Cells count standard cells with the 7,630 taps, and without
fill. r3 routed without violations, but its stage stopped before saving the
database, so no extracted figure exists yet.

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
     - detailed route, not saved
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0 router violations
     - 100,091
     - n/a
     - n/a

Records
-------

- ``r1_place.rst``: first full-size synthesis and placement, cell count and
  LANES, and the paths that set the next RTL changes.
- ``r2_place.rst``: placement after the RTL changes that r1 called for, and
  setup repair at placement.
- ``r3_route.rst``: the first pass from clock tree to routing, with the SRAM
  clock tries, hold after the tree and what stopped or slowed the stages.
