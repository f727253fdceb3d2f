Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each worked concrete cases
through it and reported only faults that it could show. The plan was fixed as
below. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's fakeram model ORs a write into the old word. A pass-2
       write-back of 1.0 + 1.0 = 0x40000000 over 0x3F800000 reads back
       0x7F800000, and weight row 2 over row 0 reads 0x3F80 OR 0x4000 = 0x7F80.
     - high
     - The project's own overwrite models, still X after a cycle without
       ``ce_in``, are the macro models in every simulation and in sign-off.
     - ``small`` (case rewrite, V = 4) and every run with V of 3 or more,
       checked bit-exact
   * - 2
     - Tile 1 with mask 0xFF leaves token 4's dHidden sums. Tile 2 with mask
       0x0F never writes token 4, so its drain would send the old sums, or X
       after reset.
     - high
     - The drain sends zero beats for inactive tokens without reading the
       buffer.
     - ``masks``: 0xFF, 0x0F, 0xF0, 0xFE, 0x00 back to back
   * - 3
     - Mask 0x0F after a full tile leaves group B's lane registers unclocked,
       so each dWeight value adds a stale sum. Mask 0xFE adds token 1 onto the
       previous index's sum.
     - high
     - Every accumulation loads its first active term, and a group with no
       active token gives +0.
     - ``masks``
   * - 4
     - With ``grad_tready`` low in pass 2 the gates close. A core reset then
       reaches gated registers with no edge, so a stale beat stays queued and
       the next tile is one beat off.
     - high
     - Every gate enable is forced on while the reset register is asserted,
       and a reset lasts at least 4 cycles.
     - ``core_reset``: reset while outputs are backed up, then a full tile
       bit-exact
   * - 5
     - Row r+1 is at beat 100 of 128 when row r ends. The sequencer reads the
       same buffer in the cycle before a registered stall takes effect, so the
       single-port macro gets a read and a write in one cycle.
     - high
     - The stall is decided two cycles ahead from the row to be read, no read
       of an incomplete row is issued, and a buffer is filled only while free
       or filling. The wrapper asserts that a read and a write never meet.
     - ``starve`` with random gaps, bit-exact, and the wrapper assertion in
       every run
   * - 6
     - ``weight_tready`` comes from a synchronous-reset register, so a beat
       taken at the first edge after ``core_rst_n`` falls is dropped by the
       resetting logic.
     - high
     - Both resets are taken in at a clock edge, and the ports close one edge
       before the logic behind them enters reset.
     - ``core_reset`` and ``fabric_reset``: resets at random phase in
       mid-traffic, no handshake during reset, an access in the first cycle
       after
   * - 7
     - A write to ``HIDDEN_SIZE`` in the AHB cycle after ``START`` lands while
       the core samples the configuration. A status read right after start
       returns idle.
     - high
     - The start write sets ``BUSY`` at the end of its data phase,
       configuration writes while busy get ERROR and change nothing, and a
       second start is ignored.
     - ``ahb``: each register written in the cycle after start and during a
       tile, status read in the next transfer
   * - 8
     - V = 3 with buffers chosen by vocabulary parity makes pass-2 row 0 wait
       for buffer 0 and costs about 130 cycles a tile.
     - medium
     - Buffers alternate by delivered row.
     - ``workload`` (V = 3) row time
   * - 9
     - exp(z - lse) = 0x3EAE6000 and loss scale 0x3EAAAAAB: the exact product
       rounds to BF16 0x3DE9, but rounding through FP32 gives the tie
       0x3DE88000 and then 0x3DE8.
     - medium
     - The exact product and its sticky bit go to the BF16 rounder, in the RTL
       and in the model.
     - Model test, and long loss-scale significands in ``random``
   * - 10
     - The east leg less DH2, DH3 and channel C leaves a 14.45 um strip, and
       the 2 um row halo beside DH3 cuts its rows to 12.45 um, which get no
       taps.
     - medium
     - The output strip is a fixed 18 um and channel C takes the rest.
     - Floorplan check in CI (strip width, taps)
   * - 11
     - Every macro input needs 55 ps of derated hold plus 8 ps of uncertainty
       at FF, and a register gives about 54 ps, so about 1,900 inputs need a
       delay cell.
     - medium
     - The macro clock pins are clocked about 50 ps early (see case 6 of the
       second review), and the rest is mended by delay cells at the pins.
     - First full pass: hold at FF after the tree, hold cells counted
   * - 12
     - A stall register beside each region gate has its clock about 300 ps
       ahead of the leaf flops that launch its sources, and the weight-starve
       path misses.
     - medium
     - The stall now stops only the sequencer, so it drives no region gate.
     - Placed timing of the stall paths

Second review
-------------

A second reading of the plan and the requirements found the cases below.
Nothing was run for them at the time.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A starved row freezes the pipeline before the operand register has
       captured the last word of the previous row, while that buffer is
       already being refilled. The single-port buffer must both repeat the
       read and take the write.
     - high
     - No freeze. A buffer becomes free only after the operand registers have
       captured its last word.
     - ``starve``: a row starved at its start, then resumed with back-to-back
       beats across the row boundary
   * - 2
     - An AHB address phase taken while the register file is still in reset
       is acknowledged with OKAY once reset ends, but nothing was written.
     - high
     - Address phases are recorded by registers that the reset does not
       clear, the data phase is held until reset ends and answered with
       ERROR.
     - ``fabric_reset``
   * - 3
     - The asynchronous assertion of reset pulls ``weight_tready`` low in
       mid-cycle, inside the neighbour's setup window.
     - high
     - Reset assertion is synchronized too, so ports change only on clock
       edges.
     - ``core_reset`` (port timing only at clock edges); structure of the
       reset synchronizer
   * - 4
     - A core reset during a tile leaves ``BUSY`` set for ever. A fabric reset
       during a tile lets the old tile's completion end the next one.
     - high
     - Four-phase handshake with ``lost`` and ``idle`` levels from the core.
       A core reset ends the tile with ``ABORTED``, and a new start waits until
       the core is idle.
     - ``core_reset`` and ``fabric_reset``
   * - 5
     - A user that waits for a dWeight row before sending the next weight row
       deadlocks a block that freezes every stage on a starved row. So does a
       user that waits for the losses before pass 2.
     - high
     - Only the sequencer waits, and issued work drains to the output
       queues. The losses do not depend on the weight stream.
     - ``starve`` with such a source
   * - 6
     - Clocking the macros 50 ps late raises their input hold requirement by
       50 ps, so every delay cell must supply more.
     - medium
     - The macros are clocked about 50 ps early, which eases input hold and
       gives the read path the same time.
     - First full pass: hold at FF after the tree

Review of the revised plan
--------------------------

The fixes above changed the architecture in three ways: only the sequencer
waits, both resets are taken in at clock edges with a four-phase handshake
between the domains, and the macros are clocked early. A reader with no part
in the plan reviewed the revised specification and interface against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 8 lanes a dHidden word takes 2 cycles and the write trails the
       read by an odd distance. A one-cycle wait for a token pair's gradient
       puts the next pair's first read on the cycle of the previous pair's
       last write, and tokens 2 and 3 share a buffer.
     - high
     - A wait ends only on the read slot of the 16/LANES-cycle pattern.
     - Wrapper assertion in every run, and ``small`` at H = 64
   * - 2
     - The core's state levels cross through separate synchronizers and can
       arrive one fabric cycle apart, so a reset in mid-tile could look like
       a completed tile.
     - high
     - The core's reset state shows ``lost`` without ``idle``, and the fabric
       raises a request only when ``idle``, ``lost`` and ``acknowledge`` agree.
       A completion is accepted only while the request is up.
     - ``core_reset`` with resets at random phase
   * - 3
     - A zero-wait write cannot give an ERROR that depends on the write data,
       because the response registers load before the data phase.
     - medium
     - Every transfer has one wait state, and the response is decided with
       the write data in hand.
     - ``ahb``: illegal ``HIDDEN_SIZE`` and ``VOCAB_COUNT`` writes
   * - 4
     - Accesses in the first cycles after ``fabric_rst_n`` rises are taken
       while the register file is still in reset, so answering them with
       ERROR fails the first access after reset.
     - medium
     - Such an access is held and then performed as usual.
     - ``fabric_reset``: access in the first cycle after the reset ends
   * - 5
     - Holding ``ahb_hreadyout`` low during a long reset can lock a bus whose
       master must release that reset.
     - medium
     - No fix in the block. The integration notes forbid a master to wait on
       this block for its own reset to end.
     - Integration notes
   * - 6
     - A fabric reset right after ``START`` drops the request and resets the
       configuration at the same edge, so the core could sample a changing
       configuration (H = 0) and start.
     - medium
     - The core starts only after the request has stayed high for 4 cycles
       before and 4 cycles after it samples the configuration.
     - ``fabric_reset``
   * - 7
     - After a reset of one domain the stream partners are left mid-frame,
       and the block does not resynchronize on ``tlast``.
     - medium
     - No fix in the block. The partners must be reset or flushed with the
       block, as the interface states.
     - Integration notes
   * - 8
     - The early macro clock is built from tree cells that are about twice as
       fast at FF, so the offset is about 25 ps there while the macros' hold
       stays 55 ps. Register-to-macro hold fails by 3 to 11 ps at FF.
     - low
     - The hold budget is made at FF, with delay cells at the macro inputs.
     - First full pass: hold at FF after the tree

Release 1.1 power plan
----------------------

Release 1.0.2 drew 65.1% of full load at half load (Integration notes,
section Power), so release 1.1 changes the gating and the mapping of tokens.
Two readers with no part in the plan reviewed the release 1.1 power plan
against the requirements and the release 1.0.2 power figures, in the same way
as the first plan. Their findings are numbered on from the first review. The
plan that came out of them is token compaction, given in the Issime-FCE
specification, sections Token slots, dWeight sums and Power plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Mask 0x87 at H = 1,024. Pairing the active tokens puts tokens 0 and 7
       in the first dHidden period, which needs g[7] at about cycle 1,027 of
       the pass-2 row, but g[7] is ready only at about cycle 1,093. The row
       grows by about 70 cycles. Masks 0x8B, 0x8D and 0x8E do the same, and
       so does token 6 at H = 512.
     - high
     - Pairs of active tokens are dropped. Compacted tiles keep the slot
       schedule, and slot p runs in period p.
     - Every mask class at H = 1,024 and at a small H, with ``row_cycles``
       equal to full load's and every output bit-exact
   * - 14
     - Moving the lane groups' gates toward the root, or putting the carry
       and sum registers on two gates, takes common clock path away from
       the dHidden read-modify-write path, which has 1.65 ps of setup slack
       on r10. At 5% early and 5% late derate, 16.5 ps of lost common path
       takes all of it.
     - high
     - The region, lane and dHidden macro gates stay on one branch. A gate
       moves toward the root only where no path at the margin shares its
       tree, and gating the lanes stage by stage is dropped.
     - Setup of that path met on r11, with its common-path credit beside
       r10's
   * - 15
     - Holding the dHidden data pins in the dWeight phase needs a register
       in series, which makes the read-to-write distance even so that at 8
       lanes a write meets the next word's read, or in parallel, which loads
       the critical net. The toggling grows with the active tokens and is
       worth at most 0.14 mW, so holding it would raise the ratio at 0x0F and
       0xF0.
     - medium
     - Dropped. The dHidden path is unchanged.
     - Nothing to run
   * - 16
     - Mask 0x1E. The dHidden period left over keeps the dot-product region
       off, and that gate also clocks the six weight and hidden macros. About
       10 weight beats of the next row arrive in that time and are lost, or
       ``weight_tready`` is held low and the stall lengthens the row.
     - high
     - The weight and hidden buffers' write clocks wake for every beat on an
       enable of their own, in every phase.
     - The unchanged testbench at every mask, with weight beats arriving
       while the dot-product region is off, bit-exact. An assertion in the
       buffer wrapper that every write has its macro clock enabled, so every
       beat taken is written.
   * - 17
     - The go or no-go estimate on a placed netlist has no clock tree. The
       tree draws 4.518 of 15.357 mW at 0x1E and 6.274 of 23.573 mW at full
       load, so r10 without it reads 62.7% where 65.1% was measured.
     - high
     - The plan is judged after clock-tree synthesis, beside r10's RTL taken
       to the same stage and corrected by r10's offset to its final figure.
     - Pre-route estimate at all 70 masks beside r10, kept in the run
       record
   * - 18
     - The changes of the first version of the plan add up to about 60.3%
       at 0x1E (within 0.3 points either way) and to more than 60% at 0x2E.
       Removing the 1,341 input hold buffers saves under 0.1 mW.
     - high
     - Token compaction. The hold buffers are left as an area item.
     - Power check at all 70 masks on r11, and the hold-buffer count on r11
   * - 19
     - Mask 0x1E compacted. The output stage still forms two sums a word, at
       1.140 mW against 0.807 mW at 0xF0, so masks with tokens in both token
       groups sit near 13.785 + 0.333 = 14.118 mW, 59.9% of full load. That
       is 0.026 mW under the limit and above a 59.5% gate.
     - high
     - Split masks are scored as 0xF0 plus the second sum. The
       implementation must find at least 0.1 mW that falls at half load
       alone, or about 0.25 mW that falls at both loads.
     - Pre-route estimate at all 70 masks after clock-tree synthesis beside
       r10, then the power check at all 70 masks on r11
   * - 20
     - Removing the 1,341 input hold buffers. About 5.2 delay cells a bit
       cannot be replaced by a shift inside the 50 ps port window
       without a hold report at FF that shows it.
     - medium
     - Dropped from release 1.1 and kept as an area item.
     - Hold-buffer count recorded on r11
   * - 21
     - Core reset while a gate is off. An enable register moved behind its
       own gate sees no edge, so the gate stays off and its registers keep
       stale valid bits and sums after the reset.
     - medium
     - Clock-gate enable registers, reset synchronizers and stream handshake
       registers stay on the ungated clock.
     - Four-state reset simulation, and ``core_reset`` with a compacted mask
       while the outputs are backed up and the gates are off, bit-exact
       after the reset

A second reading of the compaction plan found no fault in the following:

- the dWeight bits at masks 0x1E, 0x0F, 0xF0, 0xE1, 0x01, 0x10 and 0x80, and
  with 5 to 8 active tokens
- the output stage holding the first sum until the second is taken
- single-port access in the dHidden pairs, the drain and the dWeight reads
- back-to-back tiles, since a start is ignored while the block is busy

It did not reach the slot map of the targets, the one-hot row, scan shift or
the other limit cases. The review of the specification covers them.

Review of the release 1.1 specification
---------------------------------------

The specification as changed for release 1.1 went to one more reader with no
part in the plan, who was given the requirements, this specification and the
interface specification and no RTL. The reader walked every four-token mask
class, 0 to 8 active tokens, activity by ignore index, H from 64 to 1,024,
the weight stall, the freeze in pass 2 and in the drain, core reset during a
freeze, back-to-back tiles, abort and scan, and the power and setup budgets.
H below 64 was not reached, because the register refuses it. The findings
were checked against the RTL, and the table gives what each led to.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - At masks with tokens in both token groups the specification's own
       arithmetic leaves 0.026 mW under the limit, and the first-sum
       register (256 bits loaded once a word, only at half load) is not
       counted in it.
     - high
     - The register stays, because the output stage's group A registers
       still shift the last word's sums out while the first sum of the next
       word completes, and lane group A's registers lie on the far side of
       the block. Its cost is measured, not estimated, together with the
       buffer enables of its own (section Power plan).
     - Pre-route estimate at all 70 masks beside r10 after clock-tree
       synthesis, and the power check on r11 (Issime-FCE run records,
       r11).
   * - 23
     - The first hidden word can follow the second target beat at once. If
       the map stood only at the edge of that word's write select, the word
       would go to the last tile's slot, or its buffer clock would stay off.
     - medium
     - The active flags are compared on the beat register as the targets
       load, the map stands one cycle after it, and the word's write select
       and its buffer's clock enable are both registered one cycle later.
       The buffers assert that every access finds its clock on.
     - Back-to-back tiles that compact differently with no gap in the
       hidden stream, in the extra testbench, and the buffer assertion in
       every run.
   * - 24
     - The rule that gives group A's part of a dWeight sum was stated for
       the old lane groups only. Kept as it was, a split compacted tile
       would drop group A's sum, and an unclocked register would add a
       stale one.
     - medium
     - Group A's part comes from lane group A when one of its slots is
       active, from the first-sum register in a split compacted tile, and
       is +0 otherwise (section dWeight sums).
     - Every four-token mask on the RTL (bench-masks) and compacted tiles
       after full ones in the extra testbench.
   * - 25
     - A tile without an active token could hang if the weight buffers were
       freed by their last read, since no slot reads.
     - medium
     - No change. Buffers are freed at the sequencer's position for the
       phase's last word, whether a read was issued or not, and the
       dWeight beat marker comes from the sequencer, not the lane groups.
     - Mask 0x00 in the locked testbench (masks run) and in the extra
       testbench.
   * - 26
     - Idle power is not derived in the specification.
     - low
     - Idle is measured, 9.5% of full load on r10 against 15%.
     - Power check on r11.
   * - 27
     - The slot map and active flags have no reset value, and a stale
       target logit could stay in a slot across tiles.
     - low
     - No change. Every lane issue is qualified by the sequencer's phase,
       which resets, and a slot's target logit is loaded (or set to +0)
       with its maximum at the first row.
     - Four-state reset simulation, and back-to-back tiles in the extra
       testbench.
   * - 28
     - The dHidden phase's wait for a pair's gradients cannot occur at any
       legal H.
     - low
     - No change in release 1.1. The wait guards the schedule and costs
       nothing, and coverage meets its bar with it.
     - Coverage in the sign-off run.
   * - 29
     - A restart select added in front of the lane adders would sit on the
       read-modify-write path at +1.65 ps.
     - low
     - The restart sets the existing first-term flag, which loads -0 through
       the select that already serves the first term, so no cell is added.
     - Setup on the read-modify-write path on r11 beside r10's.

Outcomes on layout r11
----------------------

The rows whose cover is a figure of layout r11 were measured on its final
database (``runs/r11_route.rst``, sign-off run at commit d923351):

- Row 14: lane group B's read-modify-write path from ``use_feedback[7]``
  into the adders has +2.05 ps of setup at SS with 12.0 ps of common-path
  credit, and group A's +10.32 ps with 28.87 ps (``make rmw-timing``); on
  the detail-routed database before the ECO group B's was -9.3 ps. r10's
  credit on its worst path (+1.65 ps) was not measured, since r10's
  database is not on this machine.
- Rows 17 and 19: the estimate after clock-tree synthesis put the worst
  mask at 59.22% corrected (0x2E); the final check reads 59.0% at 0xAC and
  58.8% at 0x2E, full load 24.162 mW against the corrected 23.847 mW.
- Rows 18 and 22: the power check passes at all 70 masks (58.0% to 59.0%)
  and idle is 9.8% (row 26). The first-sum register's gate draws 0.012 mW
  of clock power at the worst mask and the output stage 1.093 mW in all.
- Rows 18 and 20: the final database has 2,172 hold buffers (r10 2,076),
  877 of them behind ``weight_tdata`` and ``hidden_tdata`` (r10 1,341).
- Row 29: as row 14; the first-term select added no cell on that path.
- Row 21: the four-state reset simulation passes on the final netlist
  (``make check-reset-x``).
