r4: frozen RTL to global route
==============================

RTL fcc81ba (the freeze at c1f44d3 and one change after it), ``make grt``
with ``THREADS=4``. This run carries the power gating that r3's half-load
figure called for, the scan chains stitched by clock branch, global
placement without its routability mode and the repairs of the scan ports.
It stops at global route: its detailed route (about 2.5 hours) is the next
run's first step.

Synthesis and floorplan
-----------------------

Synthesis of c1f44d3 gave 84,471 cells and 10,526.6 um2 of standard cells,
which fixed the outline at 350.460 x 196.560 um with the notch above
117.450 um and east of 227.826 um (see the RTL freeze in ``README.rst``).
After the freeze, ``group_b_active`` moved from a select at the group-sum
adder's input into the enable of group B's gate (fcc81ba), because it set the
worst path after the tree (-130.8 ps). fcc81ba gives 84,446 cells (14.9% LVT,
68.5% RVT, 16.7% SLVT).

Placement
---------

The first global placement, with the routability mode on as in r3, reverted
its cell inflation at iteration 1,850 and then diverged::

        1940 |   0.2563 |  5.440716e+05 |   -1.30% |  3.25e-06 |
        1970 |   0.2615 |  1.589269e+06 | +106.61% |  9.59e-06 |
        2250 |   0.4991 |  1.896395e+07 |   +0.00% |  1.62e-03 |

On r3 the mode had inflated 0.36% of the cell area and reverted as well, so
it is now off. The next placement converged in 422 iterations to 0.544 m of
HPWL (r3: 0.545 m), and took 485 s in place of r3's 818. After repair at
placement, setup was -2.8 ps with 91,042 cells at 54.5% of the L.

Scan stitching by clock branch
------------------------------

Each chain now holds whole clock-gate branches, walked as loops of columns,
instead of x bands that crossed branches at random. On r3's placement the
hops between branches fell from 3,735 to 26 and the flop-to-flop SI wire
from 74.9 to 30.6 mm (``scan_stitch.txt``). On r4 the 9 chains pass
through 39 branch segments with 30 hops between branches, and 31.7 mm of SI
wire.

Clock tree and repair
---------------------

Before repair the tree gave -122 ps of setup (the multipliers' product
registers into the pair adders, as in r3) and -131 ps of hold. The SRAM
clocks came out 34 to 55 ps ahead of their driving registers::

   u_dhidden_buf0.u_macro   delaynet_40_core_clk      450.7     401.8      48.9      68.4
   u_weight_buf1.u_macro    delaynet_26_core_clk      519.5     485.3      34.3     208.0

``cts_repair`` met setup (+0.2 ps) and hold (+3.6 ps) with 1,801 hold
buffers at 1,049 endpoints, 3 of them on the way to SRAM inputs, in 368 s.
r3 needed 2,264 hold buffers there, ended at -5.2 ps of hold and took
53 minutes.

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - r3
     - r4
   * - Setup at SS
     - +0.4 ps
     - +0.2 ps
   * - Hold at SS and FF
     - -5.2 ps
     - +3.6 ps
   * - Hold buffers
     - 2,264
     - 1,801
   * - Stage time
     - 53 min
     - 6 min

Power
-----

The power check on the ``cts_repair`` database, with placement estimates
(``make check-power POWER_ESTIMATE=1``), gave::

   full load    23.152 mW
   half load    13.594 mW   58.7% of full load (limit 60%)
   idle          1.966 mW    8.5% of full load (limit 15%)

On r3 the same estimate after the tree read 65.6%, and the final database
with SPEF 66.4%, so the routed figure may come out near the limit.

Global route
------------

Global routing ended with no overflow (19.0% of the resources) and 892.7 mm
of wire (r3: 942 mm). On its parasitics setup was -78 ps and hold -29 ps
before repair. Repair inserted 259 buffers for 120 slew misses, with the
scan ports' case analysis lifted, and met setup but for -0.6 ps (TNS
-1.0 ps) with 184 buffers and 156 resizes, 111 of them Vt swaps. Hold is
left to the ECO on extracted parasitics, at -29 ps (``u_grad.sum[0]``,
a D pin) against r3's -74 ps on SI pins. The stage took 29 minutes on four
threads.

.. list-table::
   :header-rows: 1

   * - At global route, repaired
     - r3
     - r4
   * - Setup at SS
     - -1.7 ps
     - -0.6 ps
   * - Hold
     - -74 ps (SI pins)
     - -29 ps
   * - Wire
     - 942 mm
     - 893 mm
   * - Overflow
     - 0
     - 0

r5
--

r5 is the same flow on RTL fad57b9, whose SRAM wrappers hold their own gate
copies, with hold repair back in the global-route stage. Synthesis gave
83,822 cells. After the tree and ``cts_repair``, setup was -0.8 ps (TNS
-1.5 ps) and hold +4.7 ps with 743 hold buffers at 652 endpoints, 21 of them
on the way to SRAM inputs. The SRAM clocks came out 33 to 53 ps early, now
from the wrappers' gates::

   u_hidden_buf3.u_macro    delaynet_17_core_clk      432.3     379.0      53.3     132.0
   u_weight_buf0.u_macro    delaynet_22_core_clk      423.3     390.2      33.1     155.7

Not run
-------

Detailed route, ECO, final, the sign-off run and the own checks on a final
database. The SRAM gate copies have since moved into the RTL (fad57b9), so
the next full run starts from synthesis.
