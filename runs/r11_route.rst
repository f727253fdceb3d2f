r11: token compaction on a new layout
=====================================

r11 is the layout of release 1.1. Its RTL is that of commit 950ecbe, whose
output stage is 0575490's again: tiles with at most four active tokens run
in lane group B's slots, every weight and hidden buffer is clocked for its
own accesses, and the output stage keeps each group's word in hold
registers on gates of their own, clocked once a word (Issime-FCE
specification, sections Token slots, dWeight sums and Power plan). The flow
is r10's from the same floorplan, with two changes: ``hold_split`` and
``hold_repair`` after global route, and ``tree_fix``'s clock peer, which
hangs the group A hold gate beside the first-sum gate. Two earlier builds
of the release stopped before detailed route (``runs/r11_grt.rst``): the
first missed setup by 44 ps at global route, and the second, with the hold
registers on the adder's gate, met it but failed the pre-route power gate.

r11 was built by ``make gds`` with the default thread counts
(``THREADS=8``, ``DRT_THREADS=12``) from synthesis in an empty build folder.
While it ran, a second make in the same folder (a report target that then
listed a stage database as a prerequisite) started the stages again beside
it at ``THREADS=2``; it was stopped, the report target no longer names a
stage, and the stages from ``pdn`` on were built again by one make. Its
``sram_clocks`` database was identical to the byte with the one that
``cts_repair`` had read in the first pass, so ``cts_repair`` was current
and was not run again, and ``tree_fix`` gave the same clock arrivals to the
0.1 ps. Every stage record was written by make.

r11 was finished later, at commits 8ba0fe6 to d923351, from the
``drt`` database that the build folder kept: the clock split routed once
``route_eco`` lifted the clock nets' non-default rule, ``eco`` closed
timing, and a new stage, ``shift_eco``, closed the shift-mode hold that
the first sign-off run found. ``signoff run signoff/issime_fce.toml -j 8
--record`` on the final database, with an empty pending list, gave
**SIGNOFF PASS** with 28 checks passed (``r11_route/signoff_record.txt``).
Every stage record was written by make. The picture of the detail-routed
database (``r11_route/route_drt.png``) is kept beside the final one below.

.. image:: r11_route/route_drt.png

Pre-route power estimate
------------------------

``make power-estimate`` and ``make power-estimate-gate`` on the
``cts_repair`` database, with r10's offsets from its own estimate to its
final figures (``r11_route/estimate_gate.txt``):

.. list-table::
   :header-rows: 1

   * - Estimate at ``cts_repair``
     - Full load
     - Full load, corrected
     - Idle
     - Worst mask
     - Worst, corrected
   * - r10 (RTL e6edbe3)
     - 23.021 mW
     - 23.573 mW (final)
     - 9.6%
     - 0x1E 65.12%
     - 65.15% (final)
   * - r11
     - 23.289 mW
     - 23.847 mW
     - 10.0%
     - 0xA9 59.29%
     - 0x2E 59.22%, none above 59.5%

The gate passed, so r11 was routed. Its estimate lies within 0.01 points
of the first build's (same RTL, 59.23%), as it should: the clock peer moves
one gate's clock pin.

Clock tree
----------

``tree_fix`` moved the group A hold gate's clock pin onto the first-sum
gate's clock net, 0.7 um away; the hold gate's old net had other loads, so
no buffer was removed (``r11_route/tree_fix_peer.txt``). ``make
gate-arrivals`` on the ``tree_fix`` database, mean clock arrival with
parasitics estimated from placement (``r11_route/arrivals_tree_fix_*.txt``):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - Group A hold registers (256)
     - 406.5 ps (456.1 before the move)
     - 228.5 ps
   * - First-sum registers (256)
     - 410.2 ps
     - 230.0 ps
   * - Lane capture, bits 0 to 255
     - 415.1 ps
     - 241.5 ps
   * - Lane capture, bits 256 to 511
     - 409.5 ps
     - 230.1 ps
   * - Group B hold registers (226)
     - 414.5 ps
     - 234.8 ps

On the first build the group A hold registers clocked at 285 ps at FF
against 214 to 217 ps for the registers that feed them. They now clock
within 2 ps of the first-sum registers at both corners, and
``cts_repair`` added 1,652 hold buffers (first build 2,584, second 1,520,
r10 1,970).

Global route
------------

No overflow (20.1% usage, 933,623 um). After global route's repairs setup
was +1.2 ps and hold -18.9 ps; ``hold_split`` moved no load, since no
setup-critical load sat behind a hold chain, and ``hold_repair`` brought
hold to +5.1 ps with setup at +3.2 ps (r10 +9.7 / +4.3 ps; first build
-44.3 / -2.9 ps). The worst setup path runs from ``tile_split`` through
the split select into ``u_grad_out.group_a[1][43]``
(``r11_route/grt_timing_excerpt.txt``).

Detailed route
--------------

Detailed route on M2 to M7 with 12 threads ended with no violation after
nine passes (35,199, 5,455, 4,417, 267, 119, 35, 33, 33, 0) in 70 min, with
1,044,334 vias and a peak of 37.2 GB (r10: about 45 min).

On the routed database with its extraction (``drt.spef``), before the
clock and ECO stages:

- ``make check-power`` with a netlist written from the database passes at
  every mask: full load 24.149 mW, worst 0xAC at 58.9%, best 0x74 at 58.0%,
  idle 9.8% (``r11_route/power_drt.txt``). The power table by unit and by
  gate is in the integration notes, section Power.
- ``make rmw-timing`` at SS (``r11_route/rmw_drt_ss.txt``): lane group B's
  operand select into its adders misses setup by 9.3 ps, with 12.0 ps of
  common-path credit; group A's meets it by 10.4 ps with 28.9 ps of credit.
  The other read-modify-write paths have 16 ps or more. r10's credit on its
  worst path (+1.65 ps) was not measured, since r10's database is not on
  this machine. This miss is for the ECO stage, which r11 did not reach.

Clock split
-----------

``clock_split`` found six clock nets with register clock pins over its
57 ps slew aim at TT on the routed extraction, the worst 134.8 ps on a
gradient-output region leaf, and gave each group a buffer beside it
(``r11_route/clock_split.txt``). Its first route on this database stopped
on DRT-1231 at ``u_loss_out.entry[3][36]/SE``, a pin that the split did not
touch, as on r7 and r10, and the retry rerouted the whole die and stalled
at 1,047 violations for four passes; that run was stopped after 85
minutes. Its router log gave the cause: 754 M1 and 286 M2 spacing
violations from the first pass, each between a clock net with the tree's
non-default rule (double spacing) and a supply rail or a neighbour pin
beside its pin-access vias, which the first detailed route had not
reported. ``route_eco`` now lifts the rule for the ECO route and puts it
back after it (``doc/flow.rst``, section on the ECO stages). The split then
routed clean in five passes (133, 4, 2, 2, 0 violations), and the stage
took 1,132 s. The routing estimate after it put the worst register clock
pin at 37.5 ps at TT.

Clock ECO, timing ECO and shift hold ECO
----------------------------------------

``clock_eco`` found nothing over its aims on the split's extraction (port
registers within 45 ps of the register mean at SS, TT and FF, SRAM clock
pins ahead of it, clock pins under 57 ps at TT) and made no swap
(``r11_route/clock_eco.txt``); the register means were 423.5, 312.8 and
250.3 ps at SS, TT and FF. Setup then stood at -16.48 ps and hold at
-10.48 ps.

``eco`` made 80 flavour swaps (23 for setup, 1 for slew, 56 for hold in
function and in shift), which closed setup (+1.40 ps) and left hold at
-3.82 ps; ``repair_timing`` added 36 hold buffers and the shift repair six
behind ``scan_in[3]``, ``[5]`` and ``[6]``, and the 42 cells were routed
clean in four passes (128, 9, 4, 0) with the rule lifted. The stage took
1,529 s (``r11_route/eco_timing.txt``). Lane group B's read-modify-write
path, -9.3 ps on the detail-routed database, is +2.05 ps on the final one
with the same 12.0 ps of common-path credit
(``r11_route/rmw_final_ss.txt``).

The first sign-off run on that database (below) failed only shift-mode
hold from the scan inputs at TT and FF. The flow had read those ports too
well: the shift constraints hold ``scan_en`` at 1 before they measure the
mean clock arrival, and with SE held the kit's ICG passes no edge in
OpenSTA, so the flow's mean covered 306 ungated registers (270.5 ps at FF)
where sign-off takes all 11,519 (250.4 ps). The new ``shift_eco`` stage
reads the ECO's extraction with the fast corner alone and the shift
constraints with ``scan_en`` free; it reproduced sign-off's figures
(``scan_in[3]`` -13.1, ``[6]`` -10.3, ``[5]`` -8.5 ps at FF), added two
buffers behind each, routed them clean in two passes, and took 1,322 s
(``r11_route/shift_eco.txt``).

``final`` placed the fillers and extracted. On its SPEF the flow reads
setup +1.41 ps at SS and hold +3.39 ps over SS and FF
(``r11_route/final_timing_excerpt.txt``). The worst setup end points are
the output stage's group A hold registers from ``tile_split``
(+1.41 ps), the statistics adder (+1.99 ps) and lane group B's
read-modify-write registers (+2.05 ps).

.. image:: r11_route/route.png

Clock gates and hold buffers
----------------------------

``make gate-enable-timing`` on the final database with its SPEF
(``r11_route/gate_enable_final.txt``) lists the 60 clock gates. At SS the
worst gating setup is 47.9 ps (``u_weight_in.u_data_gate``, from the core
reset synchronizer) and the worst path into an enable register 23.5 ps
(``u_hidden_buf0``'s gate, from the slot active flags); at FF the worst
gating hold is 68.8 ps and the worst hold into an enable register 5.4 ps
(the dHidden buffers' gates, from ``tile_slot_active[2]``). The report
first timed the input ports from an ideal clock edge, since its script did
not mark the tree as built, and showed paths from ``loss_ready`` and
``hidden_tvalid`` 150 to 210 ps short of hold at FF; that was fixed in the
script, and the figures here are from the fixed one.

``make hold-buffers`` (``r11_route/hold_buffers_excerpt.txt``) counts
2,172 hold buffers in 1,212 chains (r10: 2,076 in 845), all BUFx2, and 35
shift port buffers. Of them 877 lie between ``weight_tdata`` or
``hidden_tdata`` and their first registers (r10: 1,341), and 325 more in
front of SRAM write data pins alone.

Sign-off
--------

``signoff run signoff/issime_fce.toml -j 8 --record`` on the final
database (``r11_route/signoff_record.txt``) gave SIGNOFF PASS with 28
checks passed and nothing pending: setup +1.41 ps at SS, hold +3.4 ps at
FF, +10.4 ps at TT and +8.8 ps at SS over both modes, port registers
within 39.7 ps of the register mean (limit 50), clock slew 56.7 ps at TT
(limit 60), data slew 306.6 ps at SS (limit 320), IR drop 0.694% and
0.729% (``r11_route/ir_table.txt``), DRC (258 rules) and LVS clean,
equivalence to the synthesized netlist, coverage 99.7% of lines and 98.7%
of branches, and mutants 29 of 30 and 17 of 20. ``make ir-full-load``
gave 0.987% and 0.997% at the full-load window's power
(``r11_route/ir_table_full_load.txt``), and ``make interface-timing`` no
negative port slack (``r11_route/interface_timing.txt``). The release run
with ``--release`` is in ``release-1.1.rst``.

The power check on the final netlist with the final SPEF
(``r11_route/power_final.txt``) passes at all 70 masks: full load 24.162
mW, worst 0xAC at 59.0%, best 0x74 at 58.0%, idle 9.8%.

Not done
--------

- r11 was not built a second time from an empty build folder at the
  release commit; the stages up to ``drt`` ran at their recorded inputs,
  and the later ones are scripted stages that make ran.
- The full-load power's rise in the dHidden buffers' wrappers and lane
  group A was not traced to cells.
