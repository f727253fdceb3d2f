Issime-FCE implementation flow
==============================

The block is implemented by the project's own scripts: Yosys for synthesis
and OpenROAD Tcl for the physical stages, one script per stage, driven by
the top-level Makefile. Every stage reads the checkpoint of the stage before
it and writes its own under ``build/issime_fce``. The ASAP7 views are read
where the OpenROAD flow scripts install them (``$FLOW_HOME/platforms/asap7``),
and the Liberty files of the three corners are copied, unzipped, into
``build/issime_fce/lib``. Stages up to placement time setup at SS. From the
clock tree on, each stage loads SS and FF, and repairs setup at SS and hold
at both.

Running
-------

.. code-block:: sh

   make synth              # netlist and cell report
   make floorplan          # outline, macros, pins
   make place              # every stage up to the placed database
   make place_repair       # setup repair on the placed database
   make cts_repair         # clock tree, SRAM clocks and repair at SS and FF
   make grt                # global route and repair
   make hold_repair        # setup-critical loads off hold chains, hold again
   make final              # detailed route, fill, netlist, DEF and SPEF
   make gds                # GDS with the kit's cell layouts
   make views              # LEF, Liberty per corner and the other hand-off views
   make signoff            # everything to GDS, then the sign-off and own checks
   make check-floorplan    # floorplan and scan check of place.odb
   make ci-flow            # synthesis to stitched chains, then the check

``FLOW_HOME`` must point at the OpenROAD flow scripts. ``THREADS`` (default 8)
sets the thread count of every OpenROAD stage, so that runs repeat exactly.
Detailed routing uses ``DRT_THREADS`` (default 12).
``PLACE_DENSITY`` (default 0.62) is the target density of global placement.
The RTL file list comes from the ``files`` entry of ``design.json``.

A stage runs again only when the content of one of its inputs changes: the
RTL, its script, ``flow/common.tcl``, the constraints or the checkpoint
before it. Each stage keeps the SHA-256 sums of its inputs beside its
checkpoint (``STAGE.inputs``), and a new date alone does not start it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Reports
   * - ``synth``
     - ``flow/synth.tcl``
     - ``synth.v``, ``synth_no_scan.txt``
     - ``synth_stat.txt``, ``synth_vt.txt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - ``floorplan_outline.txt``
   * - ``tapcell``
     - ``flow/tapcell.tcl``
     - ``tapcell.odb``
     -
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     -
   * - ``scan``
     - ``flow/scan.tcl``
     - ``scan.odb``
     - ``scan_swap.txt``
   * - ``global_place``
     - ``flow/global_place.tcl``
     - ``global_place.odb``
     -
   * - ``stitch``
     - ``flow/stitch.tcl``
     - ``stitch.odb``
     - ``scan_chains.txt``, ``scan_stitch.txt``
   * - ``place``
     - ``flow/place.tcl``, ``flow/place_image.tcl``
     - ``place.odb``
     - ``place_timing.txt``, ``place_utilization.txt``, ``place.png``
   * - ``place_repair``
     - ``flow/place_repair.tcl``
     - ``place_repair.odb``
     - ``place_repair_timing.txt``
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts.odb``
     - ``cts_timing.txt``
   * - ``tree_fix``
     - ``flow/tree_fix.tcl``, ``scripts/port_registers.tcl``
     - ``tree_fix.odb``
     - ``tree_fix.txt``, ``tree_fix_timing.txt``
   * - ``sram_clocks``
     - ``flow/sram_clocks.tcl``
     - ``sram_clocks.odb``
     - ``sram_clocks.txt``
   * - ``cts_repair``
     - ``flow/cts_repair.tcl``
     - ``cts_repair.odb``
     - ``cts_repair_timing.txt``
   * - ``grt``
     - ``flow/grt.tcl``
     - ``grt.odb``
     - ``grt_timing.txt``, ``grt_congestion.rpt``
   * - ``hold_split``
     - ``flow/hold_split.tcl``
     - ``hold_split.odb``
     - ``hold_split.txt``
   * - ``hold_repair``
     - ``flow/hold_repair.tcl``
     - ``hold_repair.odb``
     - ``hold_repair_timing.txt``
   * - ``drt``
     - ``flow/drt.tcl``
     - ``drt.odb``
     - ``drt_drc.rpt``, ``drt_antennas.txt``
   * - ``clock_split``
     - ``flow/clock_split.tcl``
     - ``clock_split.odb``, ``clock_split.spef``
     - ``clock_split.txt``, ``clock_split_drc.rpt``
   * - ``clock_eco``
     - ``flow/clock_eco.tcl``
     - ``clock_eco.odb``
     - ``clock_eco.txt``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``eco.odb``
     - ``eco_vt.txt``, ``eco_timing.txt``
   * - ``shift_eco``
     - ``flow/shift_eco.tcl``
     - ``eco.spef``, ``shift_eco.odb``
     - ``shift_eco.txt``
   * - ``final``
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - ``final_timing.txt``
   * - ``gds``
     - ``Makefile``
     - ``final.gds``
     - ``logs/gds.log``

Logs are in ``build/issime_fce/logs`` and reports in
``build/issime_fce/reports``, with the run time of each stage in
``STAGE.runtime``.

Synthesis reads the RTL with ``read_slang``, keeps the two SRAMs as black
boxes from their Liberty and flattens the design. Flip-flops keep the names
of their register bits for equivalence. They are mapped to the LVT DFFHQN
cells, and the logic is mapped by ABC for delay at 1,000 ps over LVT, RVT and
SLVT, with no adder cells. ``synth_vt.txt`` gives the share of each flavour,
and the plan holds SLVT under 35% of the cells. The registers of the reset
synchronizers and the first stages of the synchronizers are listed in
``synth_no_scan.txt``.

The floorplan derives the outline from the synthesized cell area, as the
specification describes (section Floorplan), and prints it. The settings of
the outline stand together under its label in ``flow/floorplan.tcl``, and at
RTL freeze the derived core width is written there as a number. The notch has
no rows, a hard placement blockage and routing obstructions on every layer.
The core stands 2.16 um inside the south and north die edges, so that the
outer rails of the first and last rows can take vias to the straps.

The scan stage replaces each DFFHQN that ``synth_no_scan.txt`` does not
list with the SDFH flip-flop of the same drive and flavour, under the same
name, with SE on ``scan_en``. Until
the chains are stitched, each SI takes the flip-flop's own QN. After global
placement the flip-flops are grouped by the clock gate that drives them,
and the flip-flops on an ungated clock form a group of their own. The groups
of ``core_clk`` stand in a row from west to east by their mean position, and
the row is cut into 8 chains whose lengths differ by at most one flip-flop.
The flip-flops of ``fabric_clk`` form chain 8. Within a chain each group is
one serpentine through columns of its flip-flops, and the groups are linked
in the order that needs the least wire from ``scan_in[i]`` to
``scan_out[i]``. That order is searched exactly for up to 12 groups; a chain
with more (r7: 25, with the 20 output register slices) takes the nearest
group end next, because the exact search grows as 2 to the number of groups
and ran the stage out of memory. We keep the chains within a gated branch because the
branches' insertion delays differ by up to 170 ps at SS, and every shift
path from one branch to another is a hold risk after the tree.
``scan_stitch.txt`` gives the hops between branches and the SI wire of each
chain.
SDFH has only an inverted output, so a chain with an odd number of
flip-flops inverts.

Global placement removes the synthesis buffers and places for timing at a
target density of 0.62. Its routability mode is off: on r3 it inflated 0.36%
of the cell area and reverted, and on r4 the placement diverged after that
revert. Its timing passes weight the nets by
a virtual repair and keep none of its buffers. The place stage then puts a
buffer at every port and a tie cell at every constant load, repairs slew,
capacitance and long wires with a 10% margin, and legalizes. Both modes hold
``scan_en`` and ``scan_mode`` constant, and the functional mode ``scan_in``,
so OpenSTA sees no slew on them and ``buffer_ports`` skips them. They are
buffered and repaired with the case analysis lifted, here and again after
global routing. The stage
reports setup at SS in functional mode, with the derates and uncertainty of
the constraints and ideal clocks.

The clock tree is built from the ``core_clk`` and ``fabric_clk`` ports
with LVT buffers, through the three levels of clock gates. Clock wires are
estimated on M5 (19 ohm/um), where the tree is routed, rather than with the
platform's 51 ohm/um. The tree builder would put the SRAMs on a tree of their
own, clocked well ahead of the registers, so their clock pins are taken off
before it runs. Each SRAM wrapper holds its own copy of its region's
clock gate, with the same enable, and synthesis keeps the copies apart from
the region gates. The copy and the pin come off the tree as well.

The ``tree_fix`` stage moves a few registers within the built tree, each
onto a leaf net of its own gating branch, so that no enable changes. A
register that the tree builder left on an upper tree net, whose long wire
gave r3 the worst clock slew (236 ps at TT against 60), goes to the nearest
leaf. A port flip-flop further than 40 ps from its clock's target, midway
between the mean of all registers and the mean of the port registers, goes
to the leaf whose arrival lies nearest the target, chosen by trial among the
leaves within 40 um; beyond 20 such flip-flops, each goes where the
estimate says without a trial, since a trial estimates the whole die's
parasitics again. The port registers are found as the port clock check
finds them (``scripts/port_registers.tcl``).

Before anything else, a gate named as the clock peer of another takes its
clock pin onto that gate's clock net, and tree buffers left driving nothing
are removed. The tree builder balances a gate's branch at SS with delay
buffers ahead of it, and that balance does not hold at FF. On r11's first
build the output stage's group A hold gate sat behind such buffers and
clocked its registers at 285 ps at FF against 214 to 217 ps for the lane
capture and first-sum registers that feed them; hold repair then delayed
the shared sum nets and lane group A's feedback paths, and global route
missed setup by 44 ps (``runs/r11_grt.rst``). The hold gate is the peer of
the first-sum gate, beside it and with as many registers, so both branches
start from one net. ``tree_fix.txt`` gives the registers' mean arrival at SS
before and after, and ``make gate-arrivals`` reports them at SS and FF
beside the registers that feed them.

Of the other moves, clock gates come first. A gate whose enable comes from a port (the
20 slices of the grad and loss output registers) captures from that port at
its clock pin, so the tree cells that the builder put under it (3 or 4 a
gate) are taken out, its registers hang on its output directly, and it
takes the smallest ICG that keeps their slew under 80 ps at SS. Every other
gate above port registers (the weight and hidden data gates) is moved to
the net of its parent branch, a leaf or an upper net within 40 um, that
sets the mean of its port registers nearest the target. One gate goes to a
net (on r7 all the slice gates, then still moved this way, chose one upper
net, whose delay rose by 160 ps), and a move that the estimate got wrong is
taken back after the parasitics are estimated again. A port gate instead
gets BUFx4 clock buffers ahead of its clock pin, one a round and up to
four, until the midpoint of the gate and its registers lies within 5 ps of
the tree mean, so that the gate's own delay (about 50 ps at SS) splits
about evenly on either side of it. Arrivals are read midway between the
early and late arrival, as the port clock check reads them.
``tree_fix.txt`` lists each move with its arrival before and after at SS.

The ``sram_clocks`` stage then places the copy beside the clock pin, resized to
ICGx4, and feeds it from the ungated tree by a buffer at a tap, which drives
the long wire to the gate. The tap is chosen by trial, so that the macro is clocked about
50 ps ahead of the registers that drive its inputs (specification, section
Power plan). ``sram_clocks.txt`` lists each macro's arrival against those
registers at SS.

The constraints are read again once the tree is built, so that the port
budgets count from its mean arrival. ``cts_repair`` then repairs setup at SS
and hold at SS and FF with a 5 ps margin, and counts the cells it added on
the way to the SRAM inputs. Global routing uses the platform's 0.25 layer
adjustment on M2 to M7, and is followed by slew and capacitance repair at a
20% margin, setup repair to a 5 ps margin, hold repair, and slew and
capacitance again, on its parasitics, with the moved cells routed again
after each. The margins come from r6, which met every slew limit at global
route with 10% and showed 17 pins over 320 ps after extraction, and lost 5
ps of setup.

After global route, ``hold_split`` takes setup-critical loads off the hold
buffer chains that repair puts at a driver for its other loads. A load whose
setup slack is under 15 ps and whose hold slack is over 100 ps moves to the
chain's root net, or, where the chain's first inverter or buffer also feeds
hold-critical loads, to a copy of that cell driven from the root.
``hold_repair`` then repairs hold again in a session of its own, because the
resizer does not take cells added outside it. On r11 the stages moved only 4
loads and left the worst paths as they were (``runs/r11_grt.rst``).

Shift-mode hold on the paths from ``scan_in`` and the reset ports is
repaired at ``cts_repair``, ``grt``, ``eco`` and ``shift_eco`` by
``flow/shift_hold.tcl``.
The functional constraints hold ``scan_in`` at 0 and take no hold check from
the reset ports, so functional repair never saw these paths, and r6 missed
hold there by 83 ps at SS. The script reads the shift constraints with
``scan_en`` left free (an ICG whose SE is held at 1 passes no clock edge in
OpenSTA, which left the chains behind a gate untimed), and adds BUFx2 cells
right behind each port until the worst hold slack from it meets the margin
(10 ps, 3 ps in the ECO) at SS and FF. In functional use ``scan_in`` is
unused and the reset ports only meet their synchronizers under a 1 ns max
delay, so the delay there costs no functional path. Detailed routing
uses M2 to M7. ASAP7's technology LEF has no antenna rules, so the antenna
check is a record only. The final stage adds fillers (no decaps, since their
M1 could break spacing to wires that are already routed), writes the
database, the DEF and the netlist, and then extracts parasitics with the
platform's rules. ASAP7 has one set of rules, so one SPEF serves every
corner. The GDS is streamed by KLayout from the DEF with the platform's layer
map and the three cell libraries' layouts. The SRAMs have no layout, so
their cells stay empty.

Two clock stages follow the router, because the tree is built and balanced
on placement estimates, which put clock arrivals about 30 ps late on
average, with about 9 ps of spread a gate, against the routed extraction
(r8). ``flow/clock_split.tcl`` reads the routed extraction at TT and gives
each group of register clock pins over 57 ps of slew (limit 60) a buffer of
its driver's kind beside them, fed from the old net; such pins hang at the
far end of a long wire, where a stronger or faster driver does not reach
them (r8: 71.2 ps at the pins, 23 ps at the driver). It then routes the two
nets again through ``route_eco`` (``flow/route_eco.tcl``); with nothing to
split it routes nothing. ``flow/clock_eco.tcl`` reads the new extraction
at SS, TT and FF and swaps the flavour of clock buffers and clock gates,
which changes no wire, until every port register lies within 45 ps of the
register mean and of the port registers' mean at every corner (limit 50),
every SRAM clock pin at least 3 ps ahead of the register mean, and every
clock pin under 57 ps at TT. Each swap is tried on the timer and kept only
if the total excess over these aims falls; a cell is tried only if at most
48 clock pins lie below it, so that the register means stay put. The
arrivals are read as the sign-off command reads them, midway between early
and late; on r8 they matched its figures to 0.1 ps.

Detailed routing on a routed database assigns tracks over the whole die
again and reads every existing wire. The tree's clock nets carry a
non-default rule (double spacing), and read back from the database their
wires break it against the supply rails and neighbour pins beside their
pin-access vias, which the first route had not reported: on r11's split
route the first pass found 754 M1 and 286 M2 spacing violations, each
between a clock net with the rule and a supply or a neighbour pin, and no
pass cleared them. Working round them the router ripped up the nets beside
and stopped on DRT-1231 at a pin that the split had not touched
(``u_loss_out.entry[3][36]/SE``), as on r7 and r10; the retry then
rerouted the whole die and stalled at 1,047 violations (r7: 1,069; r10's
retry routed clean in 43 minutes). ``route_eco`` therefore lifts the
non-default rule from every net for the route and puts it back after it:
the existing wires are judged by the layers' own rules, which sign-off
applies, and keep the spacing that the first route gave them, and the nets
routed again get the layers' own spacing. On r11 the split's route then
ended clean after five passes (133, 4, 2, 2, 0 violations) and the stage
took 19 minutes.

``flow/eco.tcl`` is a timing ECO on the routed database: it reads the SPEF
that ``flow/extract.tcl`` writes in a session of its own (extraction drops
the router's patches from the database it runs on), repairs setup and hold,
mends each pin over its slew limit by the next drive strength of its
driver, repairs shift hold behind the input ports, legalizes only new and
resized cells, each a site clear of unchanged cells, and routes again the
nets on them. On r6 its detailed route stopped in the third pass with
DRT-1231 (no access point) on an SE pin of a flop that it had not touched;
the router computes pin access again beside each change, so changed cells
no longer abut unchanged ones. That did not prevent it: on r7 the router
stopped in its third pass with DRT-1231 on the SI pins of two untouched
flops although no changed cell abutted an unchanged one, so the cause is
not the abutment. When DRT-1231 comes, the nets that the log names lose
their wires as well and the route runs again, up to twice; on r7 that
route started over the whole die and stayed at 1,069 violations after 64
passes, so ``final`` took the router's database.
Routing again the nets of every cell within 2 um of each change made the
first pass worse on r6 (9,463 violations against 632) and was taken out.
Setup is repaired by sizing and Vt swaps only, because rebuffering builds its
trees from global routes, which a routed database read from disk lacks
(RSZ-0074).

``flow/shift_eco.tcl`` judges shift-mode hold behind the input ports once
more, on the ECO's own extraction and with the fast corner alone, as
sign-off times FF. The port budgets count from the register nearest the
mean clock arrival, and the shift constraints hold ``scan_en`` at 1 before
they measure it. With SE held at 1 the kit's ICG passes no clock edge in
OpenSTA, so in the flow that mean covered only the 306 ungated registers of
``core_clk`` (270.5 ps at FF on r11's ECO database), where sign-off, whose
ICG arcs carry no such condition, takes all 11,519 (250.4 ps). The flow's
reference register therefore clocked 20 ps late at FF, and its shift hold
from the ports read that much too well: the ECO saw ``scan_in[3]`` at +7.6
ps after its repair, and the sign-off run found -13.1 ps at FF and -6.1 ps
at TT, with ``scan_in[5]`` and ``scan_in[6]`` short at FF too. The stage
reads the shift constraints with ``scan_en`` = 1 dropped, which reproduced
sign-off's three FF figures to 0.1 ps, adds BUFx2 cells behind each port
under 5 ps and routes them through ``route_eco``. FF binds, since every
port's TT slack lay between its FF and SS figures. The shift hold repairs
at ``cts_repair``, ``grt`` and ``eco`` still read the constraints as they
are and so judge these ports about 20 ps too well at FF; their margins
(10 ps, 3 ps in the ECO) do not cover that, and this stage does. ``final``
takes this stage's database, or an earlier routed stage's with
``ROUTED_STAGE=`` (``drt`` for the routed design before the ECOs). The ECO's detailed route reads the whole design and
needs about as much memory as the first route (over 30 GB), so nothing
large may run beside it. ``drt`` also writes
``drt_unchecked.odb`` right after routing, outside make's targets, so that a
failing check at the end of the stage does not cost the routing.

``make signoff`` runs every stage to the GDS, then ``signoff run`` on the
whole configuration and the project's own checks (listed under Sign-off in
the README). Every step runs, and the target fails if any of them fails, or if
the sign-off verdict is not SIGNOFF PASS.

Hand-off views
--------------

``make views`` collects the views of the finished block for chip integration
in ``build/issime_fce/views``. The GDS, netlist and SPEF are copies of the
final stage's files. The LEF and the six Liberty models are written from
``final.odb`` in OpenROAD sessions of their own, each with its inputs hashed
like a stage, and so are the SDC views, one per mode and corner.

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``issime_fce.gds``
     - ``final.gds``
   * - ``issime_fce.lef``
     - ``flow/abstract.tcl``
   * - ``issime_fce_ss_max.lib`` to ``issime_fce_ff_min.lib``
     - ``flow/timing_model.tcl``
   * - ``issime_fce.v``
     - ``final.v``
   * - ``issime_fce.spef``
     - ``final.spef``
   * - ``issime_fce_func_ss.sdc`` to ``issime_fce_shift_ff.sdc``
     - ``scripts/write_sdc_views.tcl``

The LEF is written by ``write_abstract_lef -bloat_occupied_layers``, which
covers every layer the block uses with one obstruction over the whole
outline. Each of these is then cut back to the L (two rectangles), so the
notch stays free for the chip. The kit's technology LEF has no OVERLAP layer
that could state the L by itself. The chip router sees M1 to M8 as full
over the L and reaches the block only at its pins. The notch's obstructions on M9 and Pad are removed in the
session before the LEF is written (the database is not saved), because
nothing else of the block lies on those layers and the option would
otherwise take M9 away from the chip over the whole block. Before the LEF is
kept, the script checks that every port is a pin with the direction it has
in the database, that the signal pins lie on M1 to M7 and the supply pins
include their M8 straps, and that M1 to M8 are obstructed and nothing above.

Each corner's pair of Liberty models is written by ``write_timing_model``
in a session that loads one corner only: SS, TT or FF of the cell libraries, and the SRAMs'
single view. With several corners loaded, the fast model would take the
slow corner's clock-to-output, which hides hold problems at the chip level.
The sessions read ``final.spef`` (one extraction serves every corner) and a
copy of ``constraints/func.sdc`` without ``set_driving_cell``
(``func_model.sdc``), because ``write_timing_model`` counts the driving cell
of the clock port into every arc. On the global-route database it added 57
to 95 ps to each clock-to-output arc at SS. ``clock_tree_built`` is set,
so the clocks are propagated, and the script stops if one is not. The models
describe the functional mode with its derates. Outputs have clock-to-output
tables over load, inputs have scalar setup and hold against their clock, and
each clock pin carries the minimum and maximum insertion delay of its tree.
The scan ports held by case analysis have no arcs. ``write_timing_model``
leaves the derates out, so ``scripts/derate_timing_model.tcl`` redoes each
setup and hold with them and scales each clock-to-output table to the
derated arrival. It writes the result twice: the late model (``_max``) with
the latest arrival and the early model (``_min``) with the earliest, for
min analysis. The tables are matched at the SDC's load plus the output
pin's own capacitance, which a chip adds to the net.

The SDC views stand alone: an integrator reads them without the sign-off
command's ``sdc.tcl``. ``scripts/write_sdc_views.tcl`` loads one corner with
the SPEF, reads the project's SDC of one mode and rewrites each line that
takes a reference pin from ``at_mean_arrival``: an input delay becomes the
budget plus the reference register's clock arrival, an output delay the
budget less it, late for ``-max`` and early for ``-min``, as OpenSTA takes
them. The source of ``sdc.tcl`` becomes ``set_propagated_clock``, and every
other line, comments included, is kept. The delays hold for their corner
only. ``make check-sdc-views`` times the database at each mode and corner
once under the project's SDC and once under the view
(``scripts/sdc_view_timing.tcl``) and fails on any difference beyond
0.01 ps in worst slack, TNS, the slack of any port or endpoint, or in the
number of endpoints and violations (``scripts/compare_sdc_views.py``).
OpenSTA keeps the endpoints it finds at its first timing update, with the
case analysis of that moment, so the timing is updated before they are
counted. ``make check-sdc-views-fault`` gives the comparison a view whose
hidden stream input budget is 5 ps longer.

``make views`` ends with ``scripts/check_views.py``. It fails unless the LEF,
the six models, the netlist's top module and the interface specification's
port table have the same signal pins with the same directions, every pin lies
on the edge the specification gives, every port of each SDC view has a
minimum and maximum delay against the clock of its interface (or a case
analysis), no SDC view sources a file or names a reference pin, and the LEF
obstructs M1 to M8 and the implant layers over the L only, with the notch
free and nothing above M8. The late models of the three corners must have
the same timing arcs, and so must the early ones, and every clock-to-output
and insertion delay must be shorter at TT than at SS and shorter at FF than
at TT. Each early model must equal its late one but for clock-to-output,
which must be earlier in every entry. A fast model with the slow corner's
clock-to-output fails this rule. OpenSTA writes the supply ports as plain
inputs, so for ``VDD`` and ``VSS`` the check asks only that they have no
arcs. Then the setup and hold of chosen inputs and the early and late
clock-to-output of chosen outputs of every interface in both models are
compared with the block's own STA at SS, TT and FF
(``scripts/port_timing.tcl``, with each functional view read without
``set_driving_cell`` as the model was written). They must agree within
0.05 ps, clock-to-output read from the model's load table. Last, OpenSTA
reads each corner's pair with ``-max`` and ``-min`` under a wrapper of the
chosen outputs with propagated clocks (``scripts/model_pair_timing.tcl``),
and its clock-to-output must agree with the block's STA within 0.1 ps.
``make check-views-fault`` gives the check a LEF in which two pins on
opposite edges trade their shapes, a LEF without OVERLAP, a late model with
a setup 1 ps low and a clock-to-output without its derate, and an early
model with one output's late clock-to-output.

Checks
------

Every OpenROAD stage stops with an error when ``check_setup`` finds an
unconstrained endpoint, an unclocked register or a port without a delay,
when a constraint reports a warning (such as a pattern that matches
nothing), when a macro leaves the core, overlaps another or is not fixed,
or when a supply pin is unconnected. Tap cells are checked against the
30 um sign-off distance on both wells of every row, the power grid with
``check_power_grid`` on both nets, and the placed cells with
``check_placement``.

``scripts/check_floorplan.tcl`` checks a placed or globally placed database
against the floorplan and the scan targets:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Outline
     - Width over height 1.57 to 1.63, the die's bounding box at most
       69,000 um2, the notch 35% of the core's width and 40% of its height
       (within a point), the core spanning the die's width
   * - Utilization
     - 49% to 55% of the L at floorplan, with the current figure printed
   * - Notch
     - Hard placement blockage and routing obstructions on every layer,
       no row or supply wire inside, and no cell once legalized
   * - Macros
     - Orientation of each buffer, fixed, flush with a core edge, inside
       the die, no overlap
   * - Keep-outs
     - No row within 2 um of a macro, and no cell once legalized
   * - Output strip
     - 18 um between dHidden buffer 3 and the east core edge
   * - Pins
     - Each group on its edge, none on the north edge or a notch edge,
       none above M7
   * - Routing layers
     - Signal routing up to M7
   * - Scan
     - 9 chains from ``scan_in[i]`` to ``scan_out[i]``, together holding
       every scan flip-flop

The check fails on a broken copy of a placed database, which
``tests/faults/break_floorplan.tcl`` makes (a weight pin on the north edge, a
weight buffer turned to R0, signals allowed on M8, and the die and core
widened to r6's 350.460 um)::

   SOURCE_DB=build/issime_fce/place.odb BROKEN_DB=build/broken.odb \
     openroad -no_splash -exit tests/faults/break_floorplan.tcl
   make check-floorplan CHECK_DB=build/broken.odb

``make hold-buffers`` reports the hold buffers of a database
(``HOLD_ODB``, the final one by default) by the paths they serve. It
follows each chain of ``hold<n>`` buffers back to its launch pin and
forward to its capture pins, and groups the chains by unit and pin kind
(data, scan input, SRAM input). It reads no Liberty, so it takes seconds,
and it fails on a database without hold buffers (``cts.odb``). On r10's
final database it found 2,076 buffers, 1,341 of them behind
``weight_tdata`` and ``hidden_tdata``.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes of
the specification (section Clocks, resets and modes) in ps and fF. Both take
their port budgets from ``at_mean_arrival``, so they are read again after
the clock tree with ``clock_tree_built`` set to 1. OpenSTA passes no clock
edge through an ICG cell whose SE is held at 1, so in shift mode it leaves
the registers behind the clock gates untimed, and ``check_setup`` lists
their inputs. Sign-off times them.
