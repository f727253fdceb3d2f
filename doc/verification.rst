Issime-FCE verification
=======================

The top-level testbench (``tb/issime_fce_tb.sv``) drives the block's ports
from the specification and checks every result bit-exact against the
reference model's cases in ``tests/cases/``. It has twelve runs, chosen by
``+test``: workload (the sustained run that measures row time and gives the
activity for power), small, two random seeds, masks, starve, backpressure,
core_reset, fabric_reset, ahb, idle and half (4 of 8 tokens masked, token
mask 0x0F). The sign-off command runs them on the RTL, measures coverage and
draws the mutants. CI runs these checks on every change.

The bench also runs the workload tile under every other token mask with
four active tokens, for the power check. A test name of the form
``half_XX``, with two lowercase hex digits, runs the full-speed tile of the
case folder of that name, and the bench fails unless the case's mask equals
the digits and has four bits set. With ``half`` (mask 0x0F) these are the 70
masks of four tokens. The sign-off command takes at most twelve runs, so
``make bench-masks`` builds the RTL bench with Verilator and runs the 70, and
fails if a mask has no case. CI and ``make signoff`` run it. The power check
runs all 70 on the final netlist and needs BENCH PASS from each.
``make bench-masks-fault`` shows the runs failing on an unknown test name, on
a half-load name without a case folder, on a case whose operand file names a
missing folder, on a case whose mask differs from its name, on a mask of
eight tokens, and on a case with one expected dHidden beat changed.

Token compaction testbench
--------------------------

Release 1.1 runs tiles with at most four active tokens in lane group B's
slots (Issime-FCE specification, section Token slots). The top-level
testbench and its cases are frozen as they were at release 1.0.2, and the
change passes them unchanged: the twelve runs, and the 70 masks of
``make bench-masks``, all with ``row_cycles`` 4,096. A second testbench,
``tb/compact/issime_fce_compact_tb.sv``, covers what compaction adds. The
sign-off command runs it as an extra bench of the same top, with twelve
runs: compacted tiles of every split at H = 64 and at H = 1,024 with the row
time of full load, one to three and five to seven active tokens, inactivity
by ignore index, back-to-back tiles that compact differently, core reset in
a freeze with a compacted mask, gaps in the hidden stream around the target
beats, every compacted tile with tokens in both token groups at H = 64, and
the loss queue across a fabric reset (``loss_abort``).
Its runs, its cases and the broken RTL copies that each run was seen to fail
on are listed in ``tb/compact/README.rst``. The sign-off command builds it at
8 lanes, and ``make bench-lanes`` builds it at 4 lanes and runs all twelve
there, which must give the same bits.

Loss queue across an abort
--------------------------

The top-level testbench aborts tiles by fabric reset only while the loss
queue is empty, and with the loss sink always ready the queue never holds a
word behind the one on offer. A fault in the queue's abort then shows at no
port in its runs: an abort that set the read pointer to 1 instead of 0 (in
``fce_loss_out``) passes all twelve. The compaction testbench's
``loss_abort`` run holds the loss sink not ready from ``START`` until pass 2,
which starts only once all 8 loss words are queued, aborts tiles by fabric
reset with the queue full and part-drained, and then queues the next tile's
8 words the same way: they must leave in token order, and after each reset
the word on offer must be the only one delivered.
``make bench-loss-fault`` builds the compaction testbench on three RTL
copies, each with one fault in the queue's abort
(``tests/faults/break_loss_queue.py``), and passes only when ``loss_abort``
fails on each with the message of the check meant to catch it. It is not in
CI, since each copy is a Verilator build of its own (about 5 minutes, three
side by side with ``make -j3``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Change in the abort
     - ``loss_abort`` fails on
   * - ``read_pointer``
     - Read pointer set to 1 instead of 0
     - Loss word 1 of the tile after the first abort, which is token 2's
   * - ``drop_offer``
     - The word on offer dropped
     - No loss word on offer after the reset (and the stream checker's
       valid falling before the word is taken)
   * - ``keep_ring``
     - The word count kept
     - A timeout before pass 2 of the next tile: the queue's count never
       falls, so the queue stays busy and the abort never ends

Every weight and hidden buffer wrapper asserts, on the ungated clock, that
each read or write finds its clock enable on. The assertion failed in the
workload run on a version of the compaction RTL whose buffer clocks still
followed the stream handshakes, because a hidden word was written a cycle
after its handshake (``u_hidden_buf3``, 1,162 ns), and it passes in every
run of both testbenches on RTL 0575490 and on d24a114. The current RTL's
output stage is 0575490's again (d24a114 moved group A's hold registers
onto the adder's gate, and that was taken back for its power). The
sign-off run of release 1.1 on RTL 950ecbe (layout r11) passed bench (16 of
16 items), coverage (99.7% of lines, 98.7% of branches) and mutants (29 of
30 and 17 of 20), the same figures as on 0575490, and ``make bench-masks``
passed all 70 masks. The bench check builds the top-level testbench alone.
The sign-off command runs the compaction testbench in the coverage and
mutants checks, and at a release the bars bind on the top-level testbench
alone. The release run of 1.1.1 (RTL 1c1f382, ``--release``) gave bench 16
of 16, coverage 99.7% and 98.7%, and mutants 28 of 30 and 17 of 20 on the
top-level testbench alone. Its survivors were 8 (a bit of
``u_hidden_in.target`` inverted, which the compaction testbench's
ignored-target tiles catch), 26, 96, 97 and 106. Its four survivors are mutants
26, 96, 97 and 106 of the table below.

With the extra bench, the mutants of the sign-off run on RTL 0575490, and
again on d24a114, were
caught at 29 of 30 in the full draw and 17 of 20 in the control draw. The
top-level testbench alone catches 27 and 17, over both bars. Two mutants
that the top-level testbench alone leaves are caught by the extra bench:
the output stage's first-sum take for two group-B tokens forced to the
three-token stage (a 2-2 split tile then gives wrong dWeight words), and
mutant 9 below, which the ignored-target tiles reach. The other four
survivors are those of the table below.

Surviving mutants
-----------------

On RTL c1f44d3, and again on fcc81ba and fad57b9, the bench caught 28 of 30 mutants of the full draw and 17 of
20 of the control draw, over both bars (26 and 14).
The sign-off command's proof gave up on the five survivors. Each was then
built by hand and run beside the design through the twelve runs and a sweep
of fabric resets across the accept edge and across tile completion, with
every output compared at every edge. No output differed, and the reason is
given below. None of these was checked with a formal tool.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port can see it
   * - 9
     - ``u_hidden_in.target`` bit 27 of token 3 inverted at the register
       output
     - The register holds through its own output, so the flipped bit is
       written back while it holds and read correctly once the next beat
       loads it. It is wrong only between the two target beats and after a
       reset or abort, and the sequencer reads targets only after the whole
       hidden tile is in.
   * - 26
     - Pair adder 2's near-path difference bit 1 stuck at 0
     - The pair adders add exact BF16 products, whose fraction bits 7 to 0
       are always zero, so that bit of the difference is never set.
   * - 96
     - ``u_cdc.running`` stuck at 1 in the frame error's update
     - The extra update happens only when a tile completes while the crossing
       recovers from an abort. The fabric reads the held flag only while
       acknowledge is high, and acknowledge rises only on the normal update's
       edge.
   * - 97
     - The word tree's clock gate enable stuck at 1
     - The extra edges move only data that nobody reads, so the mutant costs
       power alone. The bench observes ports only.
   * - 106
     - The configuration copy also taken at the other confirm counts
     - Between requests only a fabric reset changes the configuration, and it
       drops the request at the same edge. A tile started on a late copy is
       aborted before the configuration reaches a port, and the next tile
       takes a fresh copy.
