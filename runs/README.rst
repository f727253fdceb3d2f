Runs
====

Each run that decided something has a record beside this table. Setup figures
are at the slow corner (SS, 0.63 V, 100 C) in ``func`` mode with ideal clocks,
30 ps of uncertainty and 5% derates, after placement and before any
``repair_timing``. No run has yet built a clock tree, routed or checked hold.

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

Records
-------

- ``r1_place.rst``: first full-size synthesis and placement, cell count and
  LANES, and the paths that set the next RTL changes.
