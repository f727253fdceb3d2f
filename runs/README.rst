Runs
====

Each run that decided something has a record beside this table. Setup figures
are at the slow corner (SS, 0.63 V, 100 C) in ``func`` mode with ideal clocks,
30 ps of uncertainty and 5% derates, after placement. Rows marked "repaired"
are after the ``place_repair`` stage (``repair_timing -setup`` and detailed
placement on the placed database). No run has yet built a clock tree, routed
or checked hold.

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

Records
-------

- ``r1_place.rst``: first full-size synthesis and placement, cell count and
  LANES, and the paths that set the next RTL changes.
- ``r2_place.rst``: placement after the RTL changes that r1 called for, and
  setup repair at placement.
