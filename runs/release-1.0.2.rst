Release 1.0.2
=============

Release 1.0.2 of ``issime_fce`` is commit 0fd1f44. It keeps the layout of
releases 1.0 and 1.0.1, run r10 with RTL e6edbe3, and measures half-load
power at every one of the 70 token masks with four active tokens, with the
breakdown by unit and by clock gate that the next gating change starts
from. It changes no design. Between 9c00e72 (after release 1.0.1) and 0fd1f44
the RTL, the constraints, the flow scripts and ``design.json`` are unchanged,
and on r10's build folder the hash of every file named by the 25 input
records of the stages, extractions and view sessions matched its record, so
``make gds`` at this release rebuilds the same database. It was not rebuilt
for this release.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Testbench
     - A test name ``half_XX`` (two lowercase hex digits) runs the
       full-speed tile of the case folder of that name. The run fails unless
       the case's mask equals the digits and has four bits set. The four
       names of 1.0.1 now go through this rule, and ``half`` stays the 0x0F
       case.
   * - Cases
     - 65 new folders ``half_17`` to ``half_e8`` from ``tests/gen_cases.py``,
       each with its own ``config.hex``, ``loss.hex`` and ``grad.hex``. They
       take the hidden and weight streams of ``workload`` through
       ``operands.txt``, which the generator checks against the tile.
   * - RTL runs
     - ``make bench-masks`` runs all 70 masks, derived from the case
       folders, and fails if a mask has no case. It runs in CI and now in
       ``make signoff`` too.
   * - Power check
     - Scenarios come from the case folders, with each mask read from its
       ``config.hex``. The check fails if one of the 70 masks has no
       scenario, and each window checks that the bench loaded the listed
       mask. OpenROAD sessions are batched, eight at a time.
   * - Power table
     - Every mask's ratio by class, the units for full load and the best and
       worst masks with the part over the token share, and the clock tree by
       clock gate with each gate's duty from the window dumps. A register
       that flattening names after a top-level net now counts in the unit
       of its clock gate.

Testbench and cases
-------------------

The 65 new folders hold 5.97 MB of text (1.2 MB once packed by git), of
which ``grad.hex`` is most. Sharing the operands saves 3.0 MB of checkout.
Every earlier case file came out of the generator unchanged. ``make
bench-masks`` (Verilator build 168 s, 70 runs in 7.5 s at four jobs) gave::

   bench-masks: 70 of 70 half-load runs passed

``make bench-masks-fault`` showed all six broken runs failing, each with its
own text:

.. list-table::
   :header-rows: 1

   * - Broken run
     - Failure
   * - ``half_5g``, not of the half-load form
     - ``unknown test half_5g``
   * - ``half_0f``, well formed, no case folder
     - ``case half_0f: tests/cases/half_0f/config.hex not found``
   * - ``half_55`` with one expected dHidden beat changed
     - ``gradient beat 901 (dHidden token 4 word 5): expected``
   * - ``half_5a`` whose ``operands.txt`` names a missing folder
     - ``operands.txt names absent, which holds no hidden.hex``
   * - ``half_3c`` with mask 0xC3 in ``config.hex``
     - ``mask 0xc3 in config.hex, but the test name gives 0x3c``
   * - ``half_ff`` with mask 0xFF
     - ``mask 0xff has 8 bits set, not 4``

The sign-off command's function checks (lock, design, bench, coverage,
mutants) passed on the new testbench with the same five survivors as
before. The whole testbench did not build under Icarus 13, which stops on
constructs of the existing testbench (unpacked structs, ``case`` on a
string) and of the RTL. The operand file's read was therefore checked under
Icarus only in a scratch copy of the testbench with those constructs
rewritten and the block replaced by a stand-in. It loaded ``half_17`` with
``workload``'s operands and gave the same failures as Verilator on the
missing folder and the missing operand folder.

Power at every mask
-------------------

``make check-power`` on r10's final netlist with SPEF at TT, with the
testbench of commit b2dcdfd and the power scripts of commit ff7e26b, took
18 min 50 s at eight jobs: 132 s to build the power simulator, 617 s for the
215 bench runs (each scenario once to the verdict and once for each window),
27 s for the windows and 353 s for eight OpenROAD sessions. One such session,
measured alone, peaked at 2.14 GB. Every window annotated 99.5% of the pins. The head and
the foot of the report:

.. code-block:: text

   full load               23.573 mW
   half load at 70 token masks, highest first:
     mask 0x1E           15.357 mW   65.1% of full load  (half_1e)
     mask 0x4B           15.306 mW   64.9% of full load  (half_4b)
     mask 0x2D           15.265 mW   64.8% of full load  (half_2d)
     ...
     mask 0x55           14.579 mW   61.8% of full load  (half_55)
     mask 0x0F           14.120 mW   59.9% of full load  (half)
     mask 0xF0           13.785 mW   58.5% of full load  (half_f0)
   worst half load        15.357 mW   65.1% of full load (limit 60%) at mask 0x1E (half_1e)
   best half load         13.785 mW   58.5% of full load (limit 60%) at mask 0xF0 (half_f0)
   idle                     2.248 mW    9.5% of full load (limit 15%)
   FAIL: half-load power at mask 0x1E (half_1e) is 65.1% of full load, above the limit of 60%
   ...
   POWER CHECK FAIL

The five masks of 1.0.1 gave exactly their 1.0.1 figures. ``make
power-table`` at ff7e26b (93 s of sessions, 32 s of report) gave:

.. code-block:: text

   half load at 70 masks: worst 0x1E 65.1%, best 0xF0 58.5% (limit 60%)
   largest rows at full load: dot-product array 8.28, clock tree 6.27, lane group B 2.98,
   lane group A 2.88, output stage 1.23 mW
   OVER: half-load power is above 60% of full load at 68 of 70 masks, the worst 0x1E at 65.1%

   Lanes  Pairs  Masks      min      max
   4-0        4      1    59.9%    59.9%
   3-1        3     12    63.6%    64.7%
   3-1        4      4    64.6%    65.1%
   2-2        2      6    61.8%    63.1%
   2-2        3     24    62.8%    64.1%
   2-2        4      6    64.0%    64.6%
   1-3        3     12    62.0%    63.0%
   1-3        4      4    63.3%    63.5%
   0-4        4      1    58.5%    58.5%

The masks of 1.0.1 were the mild ones. The worst masks put three tokens in
one lane group and one in the other, or two and two, and spread them over
all four token pairs t and t + 4. The classes, every mask's ratio, the units
and the clock gates, and the RTL causes are in the integration notes
(Power).

``make check-power-fault`` and ``make power-table-fault`` rejected every
broken input, the table now also a check folder without its report
(``power_report.txt is missing``).

The first table counted 3.179 mW at full load as top-level pipeline
registers. Most of it was unit registers that flattening had named after
the top-level nets that they drive: the lane groups' sum and old-word
registers (``dhidden_write_data``, ``drain_word``) and the dot-product
array's product registers (``lane_product``), with the logic that feeds
them. Counted by the unit of their clock gate, the top-level registers take
0.164 mW, and the lane groups 2.877 and 2.977 mW rather than 1.706 and
1.900.

.. list-table::
   :header-rows: 1

   * - Half load on r10
     - 1.0.1
     - 1.0.2
   * - Masks run
     - 5 of 70
     - 70 of 70
   * - Worst mask
     - 0x33, 62.9%
     - 0x1E, 65.1%
   * - Masks over the limit
     - 3 of 5
     - 68 of 70
   * - Best mask
     - 0xF0, 58.5%
     - 0xF0, 58.5%
   * - Idle
     - 9.5%
     - 9.5%

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` at 0fd1f44 on r10's build folder
ran from 08:26:40 to 09:33:39 (67 min). It started no stage, since every
stage record matched. The sign-off command gave:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS issime_fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views and every own check but the power check passed, ``make
bench-masks`` among them:

.. code-block:: text

   views: 694 signal pins and 2 supply pins alike in the LEF, 6 models (late and early at ss, tt, ff),
   the netlist, 6 SDC views and the interface specification; ... 552 port arcs within 0.001 ps ...
   check_utilization: PASS, utilization 55.6 % of the L, every instance inside it, in build/issime_fce/final.odb
   check_vt: PASS, SLVT 10.9% of 88289 cells (at most 35%) in build/issime_fce/final.odb
   check_port_clocks: PASS at SS, every port register core_clk within +-50.0 ps, fabric_clk within +-125.0 ps of both means in build/issime_fce/final.odb
   PASS scan shift: 9 chains, 11206 scan flops (81 s)
   PASS reset X: 6 control outputs known and idle after reset (28 s)
   bench-masks: 70 of 70 half-load runs passed
   worst half load        15.357 mW   65.1% of full load (limit 60%) at mask 0x1E (half_1e)
   POWER CHECK FAIL
   make signoff: not passed: check-power

The port clock check passed at TT and FF in the same words. The power check
gave the same figure at every mask as its first run above, in 611 s of bench
runs, 28 s of windows and 345 s of OpenROAD, since the power simulator
needed no new build. With ``bench-masks`` and all 70 masks, ``make signoff`` on a
built database now takes about 25 minutes more than at 1.0.1.

CI
--

``.ci/run``, the README's test command, passed from a fresh clone of
ed2c874, which holds the release and its record, with an empty HOME and
build folder, in 577 s (9 min 37 s). ``make bench-masks`` built the RTL
bench beside the other checks and gave ``bench-masks: 70 of 70 half-load
runs passed``.

Not run
-------

No design change was made, so nothing here shows that a gating change
meets the limit. The estimate in the integration notes of how much each
part must fall is arithmetic on this release's table. Each power scenario
still runs the bench three times, once to the verdict and once for each
window. The whole testbench was not run under Icarus.
