Release 1.0.1
=============

Release 1.0.1 of ``issime_fce`` is commit 0481ff8. It keeps the layout of
release 1.0 (commit 4080e6f), run r10 with RTL e6edbe3, and corrects the
hand-off: early timing models for chip hold, half-load power at five token
masks, the IR drop at full load and the header of the SDC views. The timing
models, the views checks and the IR drop at full load ran at commit 96ac2f2,
the power check at five masks and the power table at d2c036f, and ``make
signoff`` at 0481ff8, which added only the pending row to d2c036f. Between
96ac2f2 and d2c036f the views and the IR drop's scripts did not change.
Between 4080e6f and 96ac2f2 the RTL, the constraints and ``design.json`` are
unchanged, and of the flow scripts only ``flow/timing_model.tcl``, which
writes the views, changed. On r10's build folder the hash of every file
named by the 25 input records of the stages, extractions and view sessions
matched its record after the change. Only the records of the timing models,
whose scripts changed, and of the two extractions, which this release adds,
were written anew, so ``make gds`` at this release rebuilds the same
database. It was not rebuilt for this release.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Timing models
     - Each corner's session now writes a late model (``_max``, for max
       analysis) and an early one (``_min``, for min analysis) with the
       earliest derated clock-to-output. The tables are matched at the
       load plus the output pin's own capacitance, which a chip adds.
       ``make check-views`` compares both models with the block's STA at
       SS, TT and FF, and the clock-to-output that OpenSTA reads from each
       pair, and ``make check-views-fault`` adds an early model that holds a
       late arc.
   * - Half-load power
     - Full-size cases and bench runs ``half_55``, ``half_f0``, ``half_33``
       and ``half_99`` (token masks 0x55, 0xF0, 0x33 and 0x99) beside
       ``half`` (0x0F). ``make bench-masks`` runs them on the RTL, in CI as
       well. The power check and the power table take all five and judge
       the worst.
   * - IR drop at full load
     - ``make ir-full-load`` runs the sign-off command's power and ir checks
       alone, with the power of the heavier steady full-load window, through
       ``signoff/issime_fce_full_load.toml``.
   * - SDC views
     - The header now says that each budget counts from the register
       nearest the mean over all registers of its clock. The commands of
       every view are those of 1.0.
   * - Extraction
     - The extraction of ``drt`` and ``clock_split`` reruns when the
       database or the script changes in content, as the stages do, and no
       longer when a new checkout gives the script a newer date.

The comments of ``constraints/func.sdc`` and ``constraints/shift.sdc``
still say that the budgets count from the port registers' mean. They wait
for the next change of the constraints, since these files are inputs of
every stage.

Timing models
-------------

The three sessions took 151 to 154 s. The late models differ from those of
1.0 only in the clock-to-output tables, which the matching at the load plus
pin capacitance moved earlier: as a chip read them, the models of 1.0 gave
clock-to-output up to 3.3 ps late at SS, 2.2 ps at TT and 1.5 ps at FF
(``loss_data[28]``), which was pessimistic for setup and was not seen by
1.0's check, which read the tables at the load alone. ``make views``
passed:

.. code-block:: text

   compare_sdc_views: PASS, 6 modes and corners agree within 0.01 ps
   views: 694 signal pins and 2 supply pins alike in the LEF, 6 models (late and early at ss, tt, ff),
   the netlist, 6 SDC views and the interface specification; late delays at ss 1.55 to 1.94 times those
   at ff; 552 port arcs within 0.001 ps of 0.05 (setup_rising), 0.001 ps of 0.05 (hold_rising),
   0.000 ps of 0.05 (rising_edge); clock-to-output as a chip reads the pairs within 0.000 ps of 0.1

``make check-views-fault`` and ``make check-sdc-views-fault`` rejected
every broken view, the early model with ``grad_tdata[0]``'s late arc with:

.. code-block:: text

   FAIL late_in_early.lib: grad_tdata[0] cell_rise is not earlier than in issime_fce_ss_max.lib
   FAIL late_in_early.lib: grad_tdata[0] rising_edge rise 555.778 ps, the block's STA has 485.034 ps

The early and late clock-to-output of every output at every corner are in
the integration notes (Timing models).

A first check of the pair read the wrapper with ideal clocks, and OpenSTA
then took the block's insertion (430.7 ps at SS) off every clock-to-output.
With propagated clocks it gave the block's arrivals, and the notes now ask
the chip for them. On the first pair of models, matched at 5 fF alone, the
pair comparison (then at a 1 ps tolerance) failed with 63 faults: OpenSTA
read the chosen outputs up to 2.2 ps late (``grad_tlast`` 589.261 ps
against the block's 587.041 ps at SS), because the chip's net also carries
the output pin's own capacitance (0.79 fF there, up to 1.17 fF). For the early model that error is optimistic for chip hold. The
tables are now matched at the load plus that capacitance, in the late
models too, and the pair agrees within 0.001 ps.

Half-load power
---------------

The power check first ran at three token masks, 0x0F, 0x55 and 0xF0, at
commit 96ac2f2 (313 s once the power simulator was built). 0x55 failed at
61.8%, and 0x55 is only one way of keeping two active tokens in each lane
group, so commit d2c036f added 0x33 and 0x99, which put the two tokens one
and three slots apart where 0x55 puts them two. ``make check-power`` at
d2c036f on r10's final netlist with SPEF, at TT (7 min 9 s, with the
simulator built again for the new runs):

.. code-block:: text

   full load               23.573 mW
   half load, mask 0x0F    14.120 mW   59.9% of full load  (half)
   half load, mask 0x55    14.579 mW   61.8% of full load  (half_55)
   half load, mask 0xF0    13.785 mW   58.5% of full load  (half_f0)
   half load, mask 0x33    14.816 mW   62.9% of full load  (half_33)
   half load, mask 0x99    14.775 mW   62.7% of full load  (half_99)
   worst half load         14.816 mW   62.9% of full load (limit 60%) at mask 0x33 (half_33)
   idle                     2.248 mW    9.5% of full load (limit 15%)
   FAIL: half-load power at mask 0x55 (half_55) is 61.8% of full load, above the limit of 60%
   FAIL: half-load power at mask 0x33 (half_33) is 62.9% of full load, above the limit of 60%
   FAIL: half-load power at mask 0x99 (half_99) is 62.7% of full load, above the limit of 60%
   POWER CHECK FAIL

The first three masks gave the same figures as at 96ac2f2. Every half-load
run gave BENCH PASS on the netlist, and its windows are as long as full
load's. ``make power-table`` (880 s of OpenROAD sessions) gave the same
ratios with the unit breakdown in the integration notes, and ``make
check-power-fault``, ``make power-table-fault``, ``make bench-masks`` and
``make bench-masks-fault`` passed. ``make bench-masks`` took 139 s from an
empty folder at 96ac2f2, most of it the Verilator build.

Under the three failing masks each lane group has two active tokens. Its
region clock then runs through the dHidden, dWeight and drain phases
(``lane_issue`` in the sequencer is set by any active token of the group),
each lane clock stays on for four edges after an operation, and the output
stage clocks lane group B's sum registers whenever any of tokens 4 to 7 is
active. Both lane groups together draw 2.220 to 2.263 mW against 1.775 mW
under 0x0F, and the clock tree 4.486 to 4.503 mW against 4.055 mW. The miss
stands in ``signoff/pending`` as ``half_load_power``, at 0x33. Gating by
token would need an RTL change and a new layout, which this release does
not make. The other 65 masks of four tokens were not run, among them the
masks with one or three active tokens in a lane group.

IR drop at full load
--------------------

``make ir-full-load`` counted the power from 10,039.5 to 13,111.5 ns of the
workload run (pass 2, whose standard cells draw 25.4 mW against 18.1 mW in
pass 1):

.. code-block:: text

   PASS  power        4 of 4 items passed, 296 s
   PASS  ir           2 of 2 items passed, 858 s
   Rail  drop (%)  limit (%)  drop (mV)  total power (mW)  worst node (um)   instances at the worst node
   VDD      0.926        3.0       6.48             88.50  (104.41, 85.59)   u_hidden_buf2.u_clock_gate.u_icg
   VSS      0.987        3.0       6.91             88.50  (150.09, 82.08)   clkload491

Against the sign-off run's 0.663% and 0.687% at 76.7 mW, the block's own 1%
share is met at full load too, by 0.013 points on VSS.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran at 0481ff8 on r10's build
folder, from 05:32:40 to 06:14:33 UTC on 2026-12-23 (41 min 53 s). It
found the GDS current, ran the sign-off command with the release bars, the
views and the own checks, and ended with "make signoff: not passed:
check-power":

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS issime_fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   compare_sdc_views: PASS, 6 modes and corners agree within 0.01 ps
   check_utilization: PASS, utilization 55.6 % of the L, every instance inside it
   check_vt: PASS, SLVT 10.9% of 88289 cells (at most 35%)
   PASS scan shift: 9 chains, 11206 scan flops (87 s)
   PASS reset X: 6 control outputs known and idle after reset (28 s)
   worst half load         14.816 mW   62.9% of full load (limit 60%) at mask 0x33 (half_33)
   make signoff: not passed: check-power

The views check and the port clock check at SS, TT and FF passed as well.
The sign-off command ran its bench, coverage and mutants with the bench of
this release and took ``half_load_power``, the project's own row in
``signoff/pending``, as none of its checks. Its record check found every
figure within its tolerance of ``runs/signoff.csv``, which was not written
again. The same command had run once before, at d826213 with three masks
(38 min 51 s), with the same sign-off verdict.

CI
--

``.ci/run``, the README's test command, passed from a fresh clone with an
empty HOME and build folder at 96ac2f2 in 698 s (11 min 38 s) and again at
a7b08ed, which holds the release and its record, in 665 s (11 min 5 s).
Its new part, ``make bench-masks``, built the RTL bench in 158 s beside the
other checks and ran the four masks to BENCH PASS.

How the build folder was kept
-----------------------------

The build folder of r10 was kept from the last session, while the checkout
was new. Before the extraction rule changed, the first ``make`` of a view
extracted ``drt`` again because ``flow/extract.tcl`` had a new date. The
new SPEF differed from the old one in its ``*DATE`` line only (the file
grew by the two bytes between "Tuesday" and "Wednesday"), which changed the
recorded input of ``clock_split``, and that stage started. It was stopped
before it wrote anything. Since the stage's input differed only in that
line, its database and the extraction after it were marked current again,
and every later stage's record matched. The content-hashed extraction
rule of this release keeps a new checkout from starting it again.
