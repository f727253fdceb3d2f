Release 1.0
===========

Release 1.0 of ``issime_fce`` is run r10: RTL e6edbe3 (LANES = 8), the
flow at commit 098e9cf, signed off with ``signoff/pending`` empty. The tag
``v1.0`` stands on the commit that lands this record. Between 098e9cf and
that commit only documents, the Makefile's ``SIGNOFF_FLAGS`` and the
``hold-buffers`` report changed, and no stage input, so the tagged commit
rebuilds the same database.

The release run
---------------

The run started from an empty build folder in a fresh checkout on this
machine (15 cores, 47 GB), at the default thread counts (``THREADS=8``,
``DRT_THREADS=12``), on 2026-12-22:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Start and end (UTC)
     - Time
   * - ``make gds``
     - 96ba1b3
     - 17:42:21 to 20:15:50
     - 2 h 33 min
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 4927123
     - 20:21:40 to 21:27:31
     - 1 h 6 min

``make signoff`` found the GDS current and ran the sign-off command
(1,833 s at ``-j 8``), the views with their SDC comparison and check, and
the own checks. It ended with "make signoff: every step passed". The stages
of ``make gds`` took:

.. list-table::
   :header-rows: 1

   * - Stages
     - Time (s)
   * - ``synth``
     - 161
   * - ``floorplan`` to ``place_repair`` (8 stages)
     - 405
   * - ``cts``, ``tree_fix``, ``sram_clocks``, ``cts_repair``
     - 1,487
   * - ``grt``
     - 887
   * - ``drt``
     - 2,556
   * - ``clock_split`` (its detailed route runs twice, see r10's record)
     - 3,052
   * - ``clock_eco``, ``eco``, ``final``
     - 567
   * - GDS
     - 112

Detailed routing in ``drt`` and again in ``clock_split`` is 61% of the
time. The README gave "hours" for ``make signoff`` before this run, and now
gives these times.

Last, ``signoff run signoff/issime_fce.toml -j 8 --release`` (the release
bars, with nothing open) ran on the same database at commit 5093746, from
21:59 to 22:27 UTC:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS issime_fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared every measured figure with
``runs/signoff.csv`` and found them within their tolerances. Like the
recorded run, its DRC ran the deck on 143 of the die's 714 windows (the
command's sample for ASAP7) and did not judge 64,896 markers in the 16
rules that stock blocks break too.

CI, the README's test command, passed from a fresh clone of 9bbeb68 with
an empty HOME and build folder in 10 min 22 s.

Figures against the README
--------------------------

Every figure of the README's targets table was read from this run's
reports, and they equal those of the first r10 build in a clean clone of
098e9cf wherever both exist (setup +1.653 ps, hold +1.008 ps, port skew
45.065 ps, clock slew 50.773 ps, IR drop 0.663% and 0.687%, 76.728 mW at
the sign-off's TT workload, 83,179 cells at synthesis). The recorded
figures are in ``runs/signoff.csv``.

Hand-off
--------

``make views`` writes the hand-off views into ``build/issime_fce/views``:
the GDS, the abstract LEF, Liberty models at SS, TT and FF (each written in
a session with its own corner alone), the netlist, the SPEF and six
stand-alone SDC files (``func`` and ``shift`` at each corner). They are
built, not committed. ``doc/integration.rst`` describes them and gives the
block's power, IR drop, clock insertion, port timing and scan chains.

Not in this release
-------------------

- The kit's own LVS flow (``make lvs`` of the OpenROAD flow scripts) fails
  as installed and was not run. LVS is the sign-off command's.
- The SRAMs are the kit's abstract models with a typical view only, so their
  power and their part of each path are estimates.
- The comments of ``constraints/func.sdc``, ``constraints/shift.sdc`` and
  the SDC views' header say that the port budgets count from the port
  registers' mean arrival. They count from the mean over all registers
  (404.0 ps at SS, against 429.4 ps for the port registers), as the
  integration notes say. The constraints are an input of every stage, so
  the comments stay as they were built until the constraints change again.
- Known limits stand in the README (thin margins, the whole-die reroute of
  a routing ECO, the late clock-to-output of the timing models, IR drop
  taken at the workload's average power).
