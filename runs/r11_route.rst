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

r11 is **not finished**: detailed route met its rules, but the
``clock_split`` stage's route did not converge and was stopped, so r11 has
no final database, GDS, sign-off run or own checks on a final layout. The
picture is the detailed-route database (``r11_route/route_drt.png``, drawn
by ``flow/route_image.tcl`` with ``IMAGE_STAGE=drt``).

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

Clock split and stop
--------------------

``clock_split`` found clock pins over its 57 ps slew aim at TT and added
buffers (six cells legalized). Its first route stopped on DRT-1231 at
``u_loss_out.entry[3][36]/SE``, a pin that the split did not touch, as on
r7 and r10. The retry with that net's wires destroyed rerouted the whole die
and stalled at 1,047 violations from the seventh pass to the tenth (36,291,
6,339, 5,422, 1,300, 1,085, 1,065, 1,051, 1,047, 1,047, 1,047), as r7's
retry did at 1,069. The run was stopped there, 85 min after the stage
began. r10's retry had routed clean.

Not done, and next
------------------

- No final database: ``clock_eco``, ``eco``, ``final`` and the GDS were
  not run, and neither were the sign-off run, the views, the own checks on
  a final layout, ``make gate-enable-timing``, the IR table, the
  hold-buffer count on a routed r11 and ``make bench-masks`` for this
  release (the RTL runs of the 70 masks ran on 0575490's output stage).
- The next attempt starts from this ``drt`` database: route the clock split
  without rerouting the whole die (an incremental global route over the
  split nets only, or the split moved before detailed route, at
  ``hold_repair``, where the router places the new buffers' wires in its
  first pass), then the ECO for lane group B's read-modify-write path.
