Release 1.1.1
=============

Release 1.1.1 of ``issime_fce`` mends the output stage for the 4-lane
configuration and corrects the specification and the interface
specification. The layout is r11, rebuilt from an empty build folder. The
8-lane netlist is release 1.1's, so the layout, its figures and the
locked limits are those of 1.1 (``release-1.1.rst``).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - RTL
     - The output stage takes a split compacted tile's first sum
       split_terms x 16/LANES edges before the final sum. Built with
       LANES = 4, every compacted tile with active tokens in both token
       groups gave wrong dWeight words, because the first-sum register
       was enabled 2 x split_terms edges before the final sum, which is
       right only at 8 lanes. RTL of commit 1c1f382.
   * - Testbench
     - The compaction testbench takes ``LANES`` as a parameter and checks
       it against ``INFO``. A new run, ``both_groups``, covers every
       compacted mask with tokens in both token groups (132) and five
       tiles whose activity the ignore index sets. ``make bench-lanes``
       builds the testbench at 4 lanes and runs its eleven compaction
       runs, in CI and in ``make signoff``.
   * - Documents
     - Specification: the dHidden drain rate and the exact row time at
       every legal H. Interface specification: the reference of the port
       budgets, the ERROR, BUSY and START timing, and the outcomes and
       figures of core and fabric resets. The locked limits' comment on
       the port budgets was copied in again.

The 4-lane fault, before and after
----------------------------------

``make bench-lanes`` with release 1.1's ``fce_grad_out.sv`` in a scratch
copy of the RTL (``BENCH_LANES_RTL``) failed all eleven runs, each on the
first dWeight beat of its first tile with tokens in both groups. The
first line of ``both_groups``:

.. code-block:: text

   5820.500 ns: tile compact_split_11, gradient beat 0 (dWeight row 0 word 0):
   expected 3c7ff0003e981480be1c5900bf808a40c0528e80bcf294003f14200040897100,
   got      3e8133003e8ad2c03f9ae84040afa3703e0949003dcdf5003fb1d0a04098ee00

With the error limit lifted, all 2,192 dWeight beats of its 137 tiles with
tokens in both groups were wrong, while loss words and dHidden rows were
right. On the mended RTL:

.. code-block:: text

   bench-lanes build 230 s
   bench-lanes: 11 of 11 runs passed at LANES = 4

The same runs pass with the testbench built at 8 lanes.

The 8-lane netlist
------------------

``make module-equiv EQUIV_REF=efe9dcd EQUIV_MODULE=fce_grad_out`` proves
the mended output stage equal to release 1.1's at LANES = 8 with Yosys:

.. code-block:: text

   module-equiv: fce_grad_out at LANES = 8 equals efe9dcd's: 6345 are proven and 0 are unproven

At LANES = 4 the same command fails, as it must. Synthesis of release
1.1's RTL (commit efe9dcd) and of the mended RTL gave byte-identical
netlists (``synth.v``, sha256 724a2b35...f37f57). The sign-off command's
``equiv`` check then proves the final netlist equal to that synthesized
netlist.

Layout and how it was built
---------------------------

r11 was rebuilt by ``make gds`` at commit 1c1f382 in an empty build
folder, with ``THREADS=8`` and ``DRT_THREADS=12``, from 17:27 to 21:03 UTC
(3 h 36 min). The longest stages were detailed route (3,747 s), global
route (1,599 s), the ECO (1,688 s), ``shift_eco`` (1,358 s) and
``clock_split`` (1,295 s). No later commit changed a stage input, so the
release commit rebuilds the same stages. Every stage report that r11's
record keeps came out the same, line for line where the record holds the
whole report:

.. list-table::
   :header-rows: 1

   * - Report
     - r11 (release 1.1)
     - Rebuild
   * - Global route, worst setup, hold and TNS
     - -152.57 ps, -17.53 ps, -13,388.98 ps
     - the same
   * - ``hold_repair``, setup and hold
     - +3.22 ps, +5.06 ps
     - the same
   * - ``clock_split``, ``clock_eco``, ECO timing and ``shift_eco``
       reports
     - ``r11_route/clock_split.txt``, ``clock_eco.txt``,
       ``eco_timing.txt``, ``shift_eco.txt``
     - identical
   * - Final, worst setup and hold (flow's figures on the final SPEF)
     - +1.41 ps, +3.39 ps
     - the same

The picture of the final database (``release-1.1.1/route.png``) differs
from ``r11_route/route.png`` in 4,047 of its 505,800 pixels, spread over
the die, and a picture of the ECO's database differs from it in 91. Two
pictures drawn from the same database are identical, so r11's committed
picture was not drawn from the final database. Which database it shows
was not traced, since the sign-off figures below compare the layouts.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` started at 21:11 UTC on the
rebuilt database at commit 1e8de6f (only records and documents changed
after it) and started no stage. The sign-off command ran for 36 min and
gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 395 s
   PASS  slack        36 of 36 items passed, 1198 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  clocks       16 of 16 items passed, 2153 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_row_cycles=4096 bench_idle_end_ns=4123 synth_cells=86272 die_area_um2=68797
   core_area_um2=67364 cell_area_um2=12992 wire_length_um=7.8222e+05 power_mw=67.398 period_ns=1
   setup_slack_ns=0.001406 hold_slack_ns=0.003391 timed_endpoints=51284 exceptions=17
   excepted_endpoints=429 max_delays_ns=1
   SIGNOFF PASS issime_fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r11's record in ``signoff.csv``. ``equiv`` proved the
final netlist equal to the synthesized one, which is byte-identical to
release 1.1's. At a release the coverage and mutant bars bind on the
top-level testbench alone, and its mutant survivors were 8
(``u_hidden_in.target`` bit inverted, which the compaction testbench's
ignored-target tiles catch), 26, 96, 97 and 106, so 28 of 30 and 17 of 20.

The views and own checks that followed:

.. code-block:: text

   compare_sdc_views: PASS, 6 modes and corners agree within 0.01 ps
   views: 694 signal pins and 2 supply pins alike in the LEF, 6 models (late and early at ss, tt, ff), ...
   check_utilization: PASS, utilization 56.6 % of the L, every instance inside it, in build/issime_fce/final.odb
   check_vt: PASS, SLVT 11.1% of 92846 cells (at most 35%) in build/issime_fce/final.odb
   check_port_clocks: PASS at SS, every port register core_clk within +-50.0 ps, fabric_clk within +-125.0 ps of both means
   PASS scan shift: 9 chains, 11666 scan flops (126 s)
   PASS reset X: 6 control outputs known and idle after reset (37 s)
   bench-masks: 70 of 70 half-load runs passed
   bench-lanes: 11 of 11 runs passed at LANES = 4
   full load               24.162 mW
   worst half load        14.246 mW   59.0% of full load (limit 60%) at mask 0xAC (half_ac)
   best half load         14.017 mW   58.0% of full load (limit 60%) at mask 0x74 (half_74)
   idle                     2.377 mW    9.8% of full load (limit 15%)
   POWER CHECK PASS
   make signoff: every step passed

The port clock check passed at TT and FF in the same words. The run ended
at 22:55 UTC (1 h 44 min, with CI running beside it from 21:37). Every
figure of the own checks equals release 1.1's.

Open in this release
--------------------

- Full-load standard-cell power stays 0.122 mW over release 1.1's plan
  bound of r10 plus 2% (``release-1.1.rst``). The layout did not change.
- Margins stay thin: setup +1.41 ps, hold +3.4 ps at FF, half load 59.0%
  against 60%, full-load IR 0.997% of the 1% share.
- The 4-lane configuration is checked on the RTL alone (``make
  bench-lanes``). Only 8 lanes are laid out and signed off.
- The latencies and reset outcomes that the interface specification now
  states (ERROR, BUSY and START timing, core and fabric reset figures)
  were not measured again by a testbench run in this release.
- The integration notes' sections other than IR drop, clocks and power
  keep r10's figures; r11's tables are in ``r11_route/``.

CI
--

``.ci/run``, the README's test command, passed from a fresh clone of
1e8de6f, whose code, tests and configuration are the release's, with an
empty HOME and build folder, in 757 s (12 min 37 s). It ran at lower
priority beside ``make signoff``, and printed ``bench-masks: 70 of 70
half-load runs passed`` and ``bench-lanes: 11 of 11 runs passed at LANES
= 4`` among its checks.
