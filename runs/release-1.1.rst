Release 1.1
===========

Release 1.1 of ``issime_fce`` is the power change of the token compaction on
a new layout, r11 (``runs/r11_route.rst``). The function, the die outline
with its notch and the locked limits are those of 1.0.2; the locked
testbench and its cases pass unchanged. Release 1.0.2 (commit 0fd1f44, layout
r10) still rebuilds from its own commit.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - RTL
     - A tile with at most four active tokens runs them in lane group B's
       four slots in token order, and lane group A stays off; dWeight sums
       restart at the first slot of token group B; loss words and dHidden
       rows stay in token order. Every weight and hidden buffer has its own
       clock enable, and the output stage keeps each group's word in hold
       registers loaded once a word (specification, sections Token slots,
       dWeight sums and Power plan). RTL of commit 950ecbe.
   * - Testbench
     - The locked testbench and cases are unchanged. An extra bench of the
       same top (``tb/compact/``, ten runs and 36 case folders from
       ``tests/compact_cases.py``) covers compacted tiles at H = 64 and
       1,024, one to seven active tokens, inactivity by ignore index,
       back-to-back tiles that compact differently and a core reset during
       a freeze; every weight and hidden buffer wrapper asserts that each
       access finds its clock on.
   * - Flow
     - ``hold_split`` and ``hold_repair`` after global route; ``tree_fix``
       hangs the group A hold gate beside the first-sum gate (clock peer);
       ``route_eco`` lifts the clock nets' non-default rule for an ECO's
       detailed route and puts it back after it, so that the clock split
       and the ECO route only what they changed; a new stage,
       ``shift_eco``, judges shift-mode hold behind the input ports with
       the fast corner alone and the mean clock arrival that sign-off
       takes, and routes the buffers that it adds.
   * - Tools
     - ``make power-estimate`` and ``make power-estimate-gate`` judge an
       RTL change after the clock tree, before routing; ``make
       gate-enable-timing``, ``make rmw-timing`` and ``make gate-arrivals``
       report the clock-gate enables, the read-modify-write paths with their
       common-path credit, and the output stage's clock arrivals. The
       clock-gate report times the input ports from the built tree.
   * - Constraints
     - The comment on the port budgets says that they count from the mean
       clock arrival over all registers. No constraint changed.

Layout and how it was built
---------------------------

r11 (``runs/r11_route.rst``) was built by ``make gds`` from synthesis in an
empty build folder, with ``THREADS=8`` and ``DRT_THREADS=12``, up to
detailed route at the flow of ee5bfd1, and finished from that build
folder's ``drt`` database at commits 8ba0fe6 (ECO routes with the clock
nets' non-default rule lifted) and 6501418 (``shift_eco``). Neither
changed an input of a stage up to ``drt``, so ``make gds`` at this
release's commit rebuilds the same stages from an empty folder. The
release commands, from a clean checkout of the release commit::

   make gds
   make signoff SIGNOFF_FLAGS=--release
   make power-table ir-table ir-full-load interface-timing hold-buffers

Sign-off
--------

``signoff run signoff/issime_fce.toml -j 8 --record`` on the final
database at d923351, with an empty pending list
(``r11_route/signoff_record.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 954 s
   PASS  clocks       16 of 16 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 1432 s
   SIGNOFF PASS issime_fce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first such run on the ECO's database, before ``shift_eco`` existed,
failed only ``slack``: shift-mode hold from ``scan_in[3]`` at -6.1 ps at
TT and -13.1 ps at FF (``scan_in[5]`` and ``[6]`` short at FF too). Its
cause and the stage that closed it are in ``doc/flow.rst`` and
``r11_route.rst``.

``make signoff SIGNOFF_FLAGS=--release`` on r11's build folder started at
03:41 UTC at d923351 (only documents changed after it). It started no
stage, since every stage record matched. The sign-off command gave:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS issime_fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the views and own checks:

.. code-block:: text

   compare_sdc_views: PASS, 6 modes and corners agree within 0.01 ps
   views: 694 signal pins and 2 supply pins alike in the LEF, 6 models (late and early at ss, tt, ff),
   the netlist, 6 SDC views and the interface specification; ... 552 port arcs within 0.001 ps ...
   check_utilization: PASS, utilization 56.6 % of the L, every instance inside it, in build/issime_fce/final.odb
   check_vt: PASS, SLVT 11.1% of 92846 cells (at most 35%) in build/issime_fce/final.odb
   check_port_clocks: PASS at SS, every port register core_clk within +-50.0 ps, fabric_clk within +-125.0 ps of both means in build/issime_fce/final.odb
   PASS scan shift: 9 chains, 11666 scan flops (117 s)
   PASS reset X: 6 control outputs known and idle after reset (38 s)
   bench-masks: 70 of 70 half-load runs passed
   worst half load        14.246 mW   59.0% of full load (limit 60%) at mask 0xAC (half_ac)
   best half load         14.017 mW   58.0% of full load (limit 60%) at mask 0x74 (half_74)
   idle                     2.377 mW    9.8% of full load (limit 15%)
   POWER CHECK PASS
   make signoff: every step passed

The port clock check passed at TT and FF in the same words. The run ended
at 04:50 UTC (70 min).

Before and after
----------------

r10 is release 1.0.2's layout (its sign-off run and its power check at
0fd1f44); r11 is this release's.

.. list-table::
   :header-rows: 1

   * - Item
     - r10 (1.0.2)
     - r11 (1.1)
   * - Half load, worst of 70 masks
     - 65.1% (0x1E), 68 masks over 60%
     - 59.0% (0xAC), none over
   * - Half load, best
     - 58.5% (0xF0)
     - 58.0% (0x74)
   * - Idle
     - 9.5%
     - 9.8%
   * - Full load, standard cells at TT
     - 23.573 mW
     - 24.162 mW (plan: at most 24.04)
   * - Clock tree at full load and at the worst mask
     - 6.274 and 4.518 mW
     - 6.147 and 4.157 mW
   * - Setup at SS
     - +1.65 ps
     - +1.41 ps
   * - Hold (worst corner, FF)
     - +1.0 ps
     - +3.4 ps
   * - IR drop at full load, VDD and VSS
     - 0.926% and 0.987%
     - 0.987% and 0.997%
   * - Hold buffers, behind the data inputs
     - 2,076, 1,341
     - 2,172, 877
   * - Cells at synthesis, SLVT share
     - 83,179, 10.9%
     - 86,272, 11.1%
   * - Utilization of the L
     - 55.6%
     - 56.6%

The power table by unit and by clock gate, and every mask by class, is in
the integration notes (section Power) and ``r11_route/power_final.txt``.

Open in this release
--------------------

- Full-load standard-cell power is 0.122 mW over the release plan's bound
  of r10 plus 2%. The specification sets no full-load limit; the rise by
  unit is in the integration notes. The dHidden buffers' wrappers' and
  lane group A's part (+0.349 mW together) was not traced to cells.
- Margins stay thin: setup +1.41 ps, half load 59.0% against 60%, full-load
  IR 0.997% of the 1% share.
- The integration notes' sections other than IR drop, clocks and power keep
  r10's figures; r11's tables are in ``r11_route/``.

CI
--

``.ci/run``, the README's test command, passed from a fresh clone of
efe9dcd, which holds the release and its record, with an empty HOME and
build folder, in 707 s (11 min 47 s), ``bench-masks: 70 of 70 half-load
runs passed`` among its checks.
