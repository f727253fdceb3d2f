r11: token compaction, judged before routing and stopped at global route
========================================================================

RTL 0575490 with the flow of 32b5a98, built in ``build/issime_fce`` from
synthesis with ``THREADS=8``. r11 is the release 1.1 power change: tiles with
at most four active tokens run in lane group B's slots, every weight and
hidden buffer is clocked for its own accesses, and the output stage keeps
each group's word in hold registers clocked once a word (Issime-FCE
specification, sections Token slots, dWeight sums and Power plan). The
pre-route power estimate passes its gate, but global route misses setup by
44 ps, so r11 was not detail-routed. There is no r11 layout picture.

Pre-route power estimate
------------------------

``make power-estimate`` runs check-power on the ``cts_repair`` database,
with its clock tree and with parasitics estimated from placement, at full
load, idle and all 70 masks with four active tokens. r10's RTL was taken to
the same stage by the same scripts (its own build folder), and
``scripts/power/estimate_gate.py`` adds r10's offset from that estimate to
its final figure, mask by mask, to the candidate's estimate. r10's estimate
reads 65.12% at 0x1E against 65.15% final, so the stage tracks the final
figure closely. The full tables are in ``r11_grt/``.

.. list-table::
   :header-rows: 1

   * - Estimate at ``cts_repair``
     - Full load
     - Idle
     - 0x1E
     - Worst mask
     - Worst, corrected
   * - r10 RTL e6edbe3
     - 23.021 mW
     - 9.6%
     - 65.12%
     - 0x1E 65.12%
     - 65.15%
   * - Compaction and buffer enables (dba418c)
     - 23.687 mW
     - 9.8%
     - 59.44%
     - 0xA9 59.69%
     - 59.60%, 5 masks above 59.5%
   * - Plus the output stage's hold registers (0575490)
     - 23.295 mW
     - 10.0%
     - 59.09%
     - 0x2E 59.19%
     - 59.23%, none above 59.5%

Each change is scored as its fall at half load less 0.6 times its fall at
full load, from the estimates:

.. list-table::
   :header-rows: 1

   * - Change
     - Fall at full load
     - Fall at 0x1E
     - Score at 0x1E
     - Score at the worst mask after it
   * - Compaction and buffer enables
     - -0.666 mW (a rise)
     - 0.911 mW
     - 1.311 mW
     - 0.968 mW (0xAC)
   * - Output stage hold registers
     - 0.392 mW
     - 0.316 mW
     - 0.081 mW
     - 0.084 mW (0xAC)

Compaction works as planned: every four-token mask now runs as a 4-0 mask
does, within 0.8 points of 0xF0. Its full-load rise of 0.666 mW is mostly
outside the RTL that changed (power table on the estimate, by unit against
r10's): the dHidden buffer wrappers +0.193 mW and the dot-product array
+0.176 mW, whose RTL is as in r10, the clock tree +0.072 mW, and the output
stage +0.126 mW, of which 0.025 mW is the first-sum register, whose inputs
toggle at full load with its clock off. The hold registers remove 17 shifting 32-bit registers
from the adder's clock and take back 0.392 mW at full load. The corrected
full load, 23.854 mW, is inside r10 plus 2% (24.04 mW). These are estimates
at a pre-route stage, not sign-off figures.

Global route
------------

Global route had no overflow (18.5% usage), but ended at -44.62 ps setup
and -20.47 ps hold (r10: +9.7 and +4.3 ps at the same stage). A session on
the global-route database lists 24 setup-failing endpoints, 22 of them on
lane group A's adders from the lane capture registers
(``dhidden_write_data``), and 4 hold-failing ones, at the dHidden macro's
write data and at the output stage's group A hold registers. The worst
path::

   dhidden_write_data[464]$_SDFF_PP0_/QN   550.3
   hold30406/Y (BUFx2)                     585.9
   hold29873/Y (BUFx2)                     625.2
   _081942_/Y (INVx3)                      650.4
   ...
   u_lane_group_a.g_lane[2].u_add.mid_near_diff[7]$_DFF_P_/D  1449.7
   data required 1405.1, slack -44.6

The capture registers have only a QN output, and one inverter and buffer
tree from it feeds the lane adders' feedback, the dHidden macro and the
output stage. Hold repair put its buffers at the root of that tree, so the
feedback path, which has the most setup pressure in the block, carries up
to three hold buffers (about 75 ps). Clock-tree synthesis on r11 added 2,584
hold buffers against r10's 1,970, and 442 of them sit at the capture
registers' outputs against r10's 308. The launching leaf of the worst path
also arrives about 78 ps after the capturing one at SS.

The extra hold delay comes from the output stage's new gate. On the
``sram_clocks`` database at FF, before any hold repair, the group A hold
registers clock at 285 ps through ``u_hold_a_gate``, which sits behind
three of ``tree_fix``'s delay buffers, a leaf and a further delay buffer,
while the lane capture registers that feed them clock at 214 ps and the
first-sum register at 217 ps. The worst such path misses hold by 35 ps
(``first_sum[230]`` to ``group_a[1][102]``), and hold repair then delays
the shared nets of lane group A's sum word, feedback paths included. In
r10 the group A registers were on the adder's gate and took the sums
directly.

``hold_split`` and ``hold_repair`` (new stages after global route) move a
setup-critical load behind a hold chain to the chain's root net, or to a
copy of the chain's first inverter when that inverter also feeds
hold-critical loads, and then repair hold again in a session of their own.
On r11 they moved 4 loads, none on the worst paths, because the inverter's
tree feeds the macro below the first buffer too. Setup stayed at -44.25 ps,
and hold came to -2.88 ps.

Second build: group A's hold registers on the adder's gate (d24a114)
--------------------------------------------------------------------

RTL d24a114 put group A's hold registers on the adder's gate with a load
select, and was built again from synthesis in an empty build folder with
the flow of 43036b4 (``THREADS=8``). Clock-tree repair added 1,520 hold
buffers (first build 2,584, r10 1,970), and global route met setup at
+4.53 ps with hold at -1.32 ps before the hold stages (first build -44.62
and -20.47). The clock fix worked.

The power estimate did not. ``make power-estimate`` and ``make
power-estimate-gate`` (``r11_grt/estimate_gate_d24a114.txt``):

.. list-table::
   :header-rows: 1

   * - Estimate at ``cts_repair``
     - Full load
     - Full load, corrected
     - Worst mask
     - Worst, corrected
   * - First build (0575490)
     - 23.295 mW
     - 23.854 mW
     - 0x2E 59.19%
     - 59.23%, none above 59.5%
   * - Second build (d24a114)
     - 23.813 mW
     - 24.384 mW
     - 0xAC 59.65%
     - 0x2E 59.55%, 3 masks above 59.5%

The adder's gate runs every cycle of the adder's window, and the hold
registers take a word once in each word, so the 256 group A registers on
it were clocked about twice as often as on their own gate. That is the
expected cause of the 0.518 mW rise at full load and 0.381 mW at 0x2E; no
power table was taken on the second build, so the split by unit is not
measured. The second build fails the pre-route gate and the full-load
target of 24.04 mW, and was not routed.

Third build: the hold gate's clock beside the first-sum gate
------------------------------------------------------------

The RTL goes back to 0575490's output stage (group A's hold registers on
their own gate, clocked once a word), and the flow moves the clock: in
``tree_fix``, the hold gate's clock pin moves onto the clock net of the
first-sum gate, whose 256 registers feed the hold registers and clock with
the lane capture registers, and the delay buffers that fed the hold gate
alone are removed. Both gates then sit at the same point of the tree, so
their branches match at every corner instead of at SS alone. This build is
the layout r11 (``runs/r11_route.rst``).

Not done
--------

Detailed routing was not started, because the flow routes only at timing
nearly met, so r11 has no routed database, sign-off run, power check with
SPEF, IR table or layout picture. The gate-enable timing report and the
hold-buffer count on a routed r11 were not taken in the first two builds.
