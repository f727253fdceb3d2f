Issime-FCE specification
========================

Issime-FCE is the loss head of a training core. It holds an 8-token tile of
hidden vectors and streams the output-projection weights past it twice. The
first pass finds each token's log-sum-exp and loss. The second pass recomputes
every logit, turns it into a BF16 logit gradient, and accumulates the gradients
of the hidden tile (dHidden) and of each weight row (dWeight). Full logits never
leave the block, so they never reach HBM. There is one block per compute core
and 64 per die.

The block is hardened as one flat ASAP7 macro, ``issime_fce``, closed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). What is seen at its ports and
registers is specified in the Issime-FCE interface specification. This
document is the plan behind it: arithmetic, schedule, units, memories,
clocking, floorplan and power.

Tile sequence
-------------

#. Software writes the configuration over AHB-Lite and sets ``START``.
#. The hidden stream delivers the tile. Two beats of targets (four 32-bit
   vocabulary indices each) come first, then 8 x W beats of BF16 hidden
   values, token-major, where W = H/8 is the number of 128-bit words in one
   hidden vector of size H. Between the targets and the hidden values the
   block forms the tile's slot map (see Token slots).
#. Pass 1. The weight stream delivers the V weight rows, W beats each. For
   each row we compute 8 logits and update each token's running maximum and
   sum of exponentials. After the last row we form log-sum-exp, the target
   logit and the loss, and send one loss word per token, in token order.
#. Pass 2. The weight stream delivers the same V rows again. For each row we
   recompute the 8 logits, form the 8 BF16 gradients, update dHidden by
   read-modify-write, and send one FP32 dWeight row (W beats of 256 bits).
#. After the last row the 8 dHidden rows are sent on the gradient stream, in
   token order. The next tile needs no clear, because its first pass-2 row
   writes dHidden instead of adding to it.

Token slots
-----------

A token is active when its mask bit is 1 and its target differs from the
ignore index (compared as unsigned 32-bit values, the ignore test first). An
inactive token reports a loss word of zero and contributes no gradient.

The datapath works on eight slots rather than on tokens. Slot p has its own
logit period, its own place in a hidden buffer and a dHidden buffer, and its
term in one of the two lane groups. Lane group A serves slots 0 to 3 and lane
group B slots 4 to 7. At the start of each tile the hidden input maps the
active tokens to slots:

- With five or more active tokens, token t takes slot t, as in release 1.0.
- With at most four active tokens (a compacted tile), the k active tokens take
  slots 4 to 3 + k in token order, and slots 0 to 3 stay empty.

Lane group B takes the compacted tile because its four-token mask measured
lower on r10 (see Half load). Some examples:

.. list-table::
   :header-rows: 1

   * - Token mask
     - Active tokens
     - Slots 0 to 3
     - Slots 4 to 7
   * - 0xFF
     - 0 to 7
     - 0, 1, 2, 3
     - 4, 5, 6, 7
   * - 0xFE
     - 1 to 7
     - empty, 1, 2, 3
     - 4, 5, 6, 7
   * - 0xF0
     - 4 to 7
     - empty
     - 4, 5, 6, 7
   * - 0x0F
     - 0 to 3
     - empty
     - 0, 1, 2, 3
   * - 0x1E
     - 1 to 4
     - empty
     - 1, 2, 3, 4
   * - 0x87
     - 0, 1, 2, 7
     - empty
     - 0, 1, 2, 7
   * - 0x10
     - 4
     - empty
     - 4, empty, empty, empty

Targets count as well as the mask. With mask 0xFF and the targets of tokens
0, 2, 5 and 6 equal to the ignore index, tokens 1, 3, 4 and 7 take slots 4 to
7.

The ignore test needs the targets, so the map is formed once both target
beats are in. The active flags are compared on a target beat as its targets
are loaded, and the map stands one cycle after the second target beat's
register. Counted from the edge e that takes the second target beat into the
beat register, the active flags and the map stand at e + 1, the first word
(which may be taken at e + 1) has its write select and its buffer's clock
enable registered at e + 2, and the buffer writes it at e + 3. A hidden word reaches its buffer one cycle later than in release
1.0, through a second register after the beat register, so even a first word
that follows the second target beat at once is written by the map.
``hidden_tready`` stays high through the load as before. The map stays fixed
until the tile's drain has ended, and the next tile forms its own.

The hidden input writes word g of token t into the place of the token's slot
s, which is hidden buffer s/2 (rounded down) at address 128 (s mod 2) + g. An
inactive token's beats are taken as usual, with ``hidden_tlast`` checked as
before, and are not written.

Behind the hidden input the sequencer, the statistics and gradient units, the
dot-product array and the lane groups work by slot, with the schedule of
release 1.0. The target compared at each slot is the target of the slot's
token. Only the loss words, the dHidden rows and the dWeight order are
defined by token (see Token order at the outputs and dWeight sums). For the
dWeight order we call tokens 0 to 3 token group A and tokens 4 to 7 token
group B. Outside a compacted tile each token group sits in the lane group of
the same name.

Empty slots keep their cycles, so the schedule does not depend on the mask,
and they are clock-gated instead. An empty slot writes nothing, so the drain
sends zero beats for an inactive token without reading a buffer, and every
accumulation starts from its first active term rather than adding to a
register.

Arithmetic
----------

Number formats
~~~~~~~~~~~~~~

BF16 is 1 sign, 8 exponent and 7 fraction bits. FP32 is 1, 8 and 23. Both use
exponent bias 127. The rules below apply to every operation of the block, and
the reference model (``model/fce_model.py``) implements them with integer
arithmetic only.

- Rounding is round-to-nearest-even.
- An input with a zero exponent field (zero or subnormal) is taken as a zero of
  the same sign.
- A result is rounded as if the exponent range were unbounded. If its biased
  exponent is then below 1, it becomes a zero of the result's sign. If it is
  255 or more, it becomes an infinity of that sign.
- Every NaN result is the canonical quiet NaN, 0x7FC00000 in FP32 and 0x7FC0 in
  BF16. A NaN input gives a NaN result.
- An exact zero sum is +0, except that (-0) + (-0) is -0.
- Infinity minus infinity is NaN. Infinity plus a finite value is that
  infinity.

Products
~~~~~~~~

A BF16 x BF16 product has a significand of at most 16 bits, so it is exact in
FP32 except for overflow and underflow. A product with a zero operand (an
exponent field of zero) is a zero whose sign is the XOR of the operand signs,
whatever the other operand is. This is the zero-operand rule of the power plan,
and it also applies when the other operand is an infinity or NaN.

Other products (the statistics unit's and the gradient unit's) follow IEEE 754
with the rules above, so there an infinity times a zero is NaN. For the gradient the exact product is rounded once,
straight to BF16.

Fixed orders
~~~~~~~~~~~~

The orders below are part of the specification, because FP32 addition is not
associative.

Word sum
   The 8 products p0 to p7 of one 128-bit word are added as
   ((p0+p1)+(p2+p3))+((p4+p5)+(p6+p7)).

Logit
   The word sums of one token go round-robin into 4 partial sums: word g is
   added into partial g mod 4, and each partial starts from +0, so the first
   term is added to +0. The logit is (P0+P1)+(P2+P3).

Statistics
   At the first row a token loads m = z and s = 1.0. At every later row,
   m' = z if z > m (an IEEE comparison of the flushed values, false when
   either is NaN), else m, and
   s' = s x exp(m - m') + exp(z - m'). The product is rounded to FP32 before the
   sum. At the end of pass 1, lse = m + log(s) and loss = lse - t, where t is
   the logit of the token's target row. A target outside 0 to V-1 that is not
   the ignore index leaves t at +0.

Gradient
   d = exp(z - lse) - 1.0 at the target row and d = exp(z - lse) elsewhere,
   formed in FP32. The gradient is the exact product d x loss_scale rounded
   once to BF16, so the rounder sees the full product with its sticky bit.
   For example exp(z - lse) = 0x3EAE6000 and loss_scale = 0x3EAAAAAB give
   0x3DE9, while rounding through FP32 would give the tie 0x3DE88000 and then
   0x3DE8.

dHidden
   dH[t][i] is the sum over rows v of g[t][v] x w[v][i], added in vocabulary
   order and starting from the first row's product.

dWeight
   The products g[t] x h[t][i] of the active tokens of token group A
   (tokens 0 to 3) are summed in token order, starting from the first, and
   those of token group B (tokens 4 to 7) likewise. A token group with no
   active token gives +0. The row value is group A's sum plus group B's.
   This order holds whatever the slot map.

Exponential
~~~~~~~~~~~

exp(x) is computed from the FP32 bits of x with integers, as follows. All
shifts of negative numbers are arithmetic, so they round toward minus
infinity.

#. A NaN gives NaN. A zero exponent field gives 1.0 (0x3F800000).
#. If the biased exponent is 134 or more (\|x| >= 128), a negative x gives +0
   and a positive x gives +infinity.
#. X is \|x| x 2^16 truncated to an integer, negated when x is negative, so
   \|X| < 2^23.
#. Y = (X x 12102203) >> 23. The constant is log2(e) x 2^23 rounded.
#. n = Y >> 16 and f = Y mod 2^16 (0 <= f < 2^16).
#. i = f >> 10 and u = f mod 2^10.
#. P = 2^23 + ((u x 5814540) >> 16) + ((u x u x 2015166) >> 32). The constants
   are ln 2 x 2^23 and (ln 2)^2 / 2 x 2^23, rounded.
#. R = (T[i] x P) >> 23, where T[i] = round(2^(i/64) x 2^23).
#. If R >= 2^24, R = R >> 1 and n = n + 1.
#. If n + 127 >= 255 the result is +infinity. If n + 127 <= 0 it is +0.
   Otherwise it is the FP32 number with biased exponent n + 127 and fraction
   R mod 2^23.

The table T has 64 entries of 24 bits. Because X and Y keep 16 fraction bits,
the error against the true exponential reaches 2^-15 relative (exp(1.0) gives
0x402DF81B against the correctly rounded 0x402DF854). That is well inside the
BF16 gradient's precision, and the statistics only need the loss to about
five digits. Note that a zero or subnormal x gives exactly 1.0.

Logarithm
~~~~~~~~~

log(s) is used only at the end of pass 1, once per token, so it is computed by
a slow shift-and-add recurrence.

#. A NaN, or a negative s with a non-zero exponent field, gives NaN. A zero exponent field gives
   -infinity (0xFF800000). +infinity gives +infinity.
#. e = biased exponent - 127 and M = 2^23 + fraction.
#. If the fraction is zero, Lm = 0. Otherwise x = M and a = 0, and for k = 1 to
   24: if x + (x >> k) <= 2^24, then x = x + (x >> k) and a = a + C[k], where
   C[k] = round(ln(1 + 2^-k) x 2^30). Then
   Lm = 744261118 - a - ((2^24 - x) << 6). The constant is ln 2 x 2^30.
#. L = e x 744261118 + Lm is the logarithm in units of 2^-30. It is converted to
   FP32 with round-to-nearest-even. L = 0 gives +0.

The result is up to about 1,040 units of 2^-30 (1e-6) below ln(s). Near
s = 1 this can even change the sign, so lse can lie slightly below m and
exp(z - lse) can slightly exceed 1.0 for the largest logit. A negative zero or
negative subnormal s is a zero after the flush and gives -infinity.

Schedule and throughput
-----------------------

The multipliers of the dot-product array serve every phase. A row of pass 1
has one phase and a row of pass 2 has three:

.. list-table::
   :header-rows: 1

   * - Phase
     - Pass
     - Work
     - Cycles
   * - Logits
     - 1
     - 8 logit periods, one per slot, one weight and one hidden word a
       cycle
     - 8 L
   * - Recompute
     - 2
     - as in pass 1
     - 8 L
   * - dHidden
     - 2
     - 4 pair periods, each for W words, 16/LANES cycles a word
     - 64 W / LANES
   * - dWeight
     - 2
     - W words, 4 slots a lane group, 64/LANES cycles a word
     - 64 W / LANES

The logit period is L = max(W, 64) cycles, and slot p has period p. In its
period the sequencer reads the slot's W words in W cycles and then waits. The
floor of 64 gives the iterative statistics and gradient units time to finish
a slot before the next one arrives. In the dHidden phase, pair period p
serves slots p and p + 4, so slot p has its dHidden period in pair period
p mod 4. The periods belong to slots, not tokens, so the row time does not
depend on the mask or the slot map. Summed over both passes it is
16 L + 128 W / LANES cycles. At H = 1,024 (W = 128, L = 128) this is 4,096
cycles with 8 lanes and 6,144 with 4.

At every legal H a slot's gradient is ready when its dHidden period starts,
so the row time is exact. With the Pipeline figures below, the gradient of
slot p + 4 is ready (p + 4) L + W + 70 cycles into the pass-2 row, and pair
period p starts at 8 L + 16 p W / LANES. The closest case is H = 64 with
8 lanes, where the last pair's gradient is ready more than 30 cycles early.

Note that pairing active tokens instead of slots would break this. With mask
0x87 at H = 1,024, tokens 0 and 7 in the first dHidden period would need
token 7's gradient at about cycle 1,027 of the pass-2 row, while it is ready
at about cycle 1,093.

Pass 1 is followed by a finishing step of a few hundred cycles that forms the
8 losses. The tile ends with the dHidden drain of 8 W beats. Weight stalls are
not counted in the row time.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Top
     - ``issime_fce``
     - both
     - Ports, unit wiring, macros, clock gates, scan ports
   * - Register file
     - ``fce_regs``
     - fabric
     - AHB-Lite slave, configuration, start and status
   * - Clock crossing
     - ``fce_cdc``
     - both
     - Start request and its acknowledge, core state, configuration capture
   * - Sequencer
     - ``fce_seq``
     - core
     - Tile, pass, row, phase, slot and word counters, addresses, issue
       control
   * - Weight input
     - ``fce_weight_in``
     - core
     - Weight stream into the ping-pong buffers, row-ready flags
   * - Hidden input
     - ``fce_hidden_in``
     - core
     - Target registers, active flags and slot map, hidden stream into the
       hidden buffers
   * - Dot-product array
     - ``fce_dot``
     - core
     - Operand registers, 8 BF16 multipliers, word adder tree, 4 partial sums
   * - Statistics
     - ``fce_stats``
     - core
     - Running maximum and sum, log-sum-exp, target logit, loss
   * - Gradient
     - ``fce_grad``
     - core
     - Softmax minus one-hot, loss scale, BF16 rounding
   * - Lane group
     - ``fce_lane_group`` x 2
     - core
     - LANES/2 FP32 adder lanes each, dHidden read-modify-write, dWeight sums
   * - Output
     - ``fce_grad_out``, ``fce_loss_out``
     - core
     - Gradient and loss queues and streams
   * - Arithmetic
     - ``fce_bf16_mul``, ``fce_fp32_add``, ``fce_fp32_mul``, ``fce_exp``,
       ``fce_log``
     - core
     - Shared datapath blocks
   * - Wrappers
     - ``fce_sram_256x128``, ``fce_sram_256x256``, ``fce_clock_gate``,
       ``fce_sync``, ``fce_reset_sync``
     -
     - Macros, clock gates and synchronizers

LANES is the sizing parameter of the top, 4 or 8. A memory word holds 8
values and each lane group takes half of the lanes.

Issue control and the stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the sequencer ever waits. Every unit behind it runs each operation that
the sequencer issued to completion, one fixed latency later, and is told by a
valid bit that travels with the operation. We do not freeze the pipeline,
because a freeze must reach every register of the block within one cycle from
one place, and because it can hold finished results back from the user (a
user that waits for a dWeight row before sending the next weight row would
deadlock the block).

The sequencer stops issuing in three cases:

- The next row's weights are not yet complete in their buffer. This is decided
  two cycles ahead into the ``stall`` register, so the sequencer never issues a
  read of an incomplete row. Work already issued drains into the output queues
  while the sequencer waits.
- The gradient queue has no free entry for the beat that the next dWeight or
  drain operation will produce. Each issued beat takes a credit, and a credit
  returns when its beat leaves on the stream, so the queue never overflows.
- In the dHidden phase, the gradient of the next slot pair is not ready yet.
  At every legal H the gradients are ready in time (see Schedule and
  throughput), so this case does not arise. Were it to arise, the wait would
  end only in a cycle that keeps the dHidden reads on their slot of 16/LANES
  cycles, because a read issued one cycle off would meet a write of the
  previous pair on the same single-port buffer.

Weight buffers
~~~~~~~~~~~~~~

Weight rows alternate between the two buffers by delivered row (row k of the
tile's 2V rows goes to buffer k mod 2), so an odd V costs no wait at the pass
boundary. A buffer is free, filling, or full. It is filled only while free or
filling and read only while full. It becomes free again only after the operand
registers have captured the last word read from it, which is two cycles after
that read is issued. In pass 1 that is the last read of the logits phase, and
in pass 2 the last read of the dHidden phase, since the dWeight phase reads
only the hidden buffers. A buffer therefore never sees a read and a write in
the same cycle, and the wrapper asserts this.

dHidden read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~

In the dHidden phase both lane groups work on the same weight word, lane
group A on slot p of pair period p (0 to 3) and lane group B on slot p + 4. A
lane group multiplies the slot's gradient by the word's 8 weights and adds
them to the 8 FP32 values of the slot's dHidden word, LANES/2 values a cycle,
so a word takes 16/LANES cycles. In a compacted tile only lane group B has
work. Each dHidden buffer word is read once and written once in that time.
The distance from read to write is odd, so the single-port macro never gets a
read and a write in one cycle. At the first row of pass 2 the products are
written without a read.

dWeight sums
~~~~~~~~~~~~

In the dWeight phase each lane group reads its slots' hidden words from its
own two hidden buffers and sums g x h over its active slots, for LANES/2
indices a cycle. A lane group with k active slots issues them in term slots
4 - k to 3 of each word, in slot order, so its sums complete at the same time
in every word. Outside a compacted tile slot order is token order, and each
lane group forms the sum of its token group. The output stage adds group A's
sum and group B's and queues one 256-bit beat per word. It keeps each
group's word in hold registers loaded once a word, and an operand register
of each group takes one element a cycle for the adder, selected by the word
marker of that element's stage. Group B's element 0 goes to its operand
straight from the lane group.

In a compacted tile lane group B holds the tokens of both token groups, and it
forms both sums in one pass over its term slots. The first slot that holds a
token of group B starts a new sum from -0, as the first term of a word does,
instead of adding to the running sum, and the slot before it is marked as the
last term of the first sum. The first sum, that of group A's tokens, is
therefore complete 2 kB edges before the word's final sum at 8 lanes
(16 kB / LANES in general), where kB is the number of group B's tokens (1 to
3). The output stage captures it then into a first-sum register and moves it
into its group A sum registers at the usual take, and it takes the second sum
as group B's. From there the output adder works as in any other tile.

For example, with mask 0x1E tokens 1, 2, 3 and 4 sit in slots 4 to 7 and use
term slots 0 to 3. Slot 7 holds token 4 and starts the second sum, and slot 6
closes the first, which is (g[1] x h[1] + g[2] x h[2]) + g[3] x h[3]. The
first sum is complete 2 edges before the second at 8 lanes, and 4 edges
before it at 4 lanes.

Two kinds of compacted tile have one sum only. With no token of group B (0x0F
for example) the single sum is taken as group B's, and group A's part is +0.
The adder then forms (+0) + A, which has the bits of A + (+0) because the
adder is commutative (the NaN is canonical and the zero sign rule is
symmetric). With no token of group A (0xF0 for example) the tile is exactly
a release 1.0 tile with lane group A empty. Every tile therefore gives the
bits of the two-group sum, and the testbench and its expected results are
unchanged.

Put together, the output stage's group A part of a word is lane group A's sum
when lane group A has an active slot, the first-sum register in a compacted
tile with tokens of both groups, and +0 otherwise. Group B's part is lane
group B's final sum when lane group B has an active slot, and +0 otherwise.

Token order at the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Loss words and dHidden rows leave in token order, whatever the slot map. The
statistics unit's finishing step walks tokens 0 to 7 and reads the state of
each token's slot. An inactive token's loss word is zero. The drain walks
tokens 0 to 7 in the same way. An active token's rows come from its slot's
dHidden buffer through the lane group of that slot, and an inactive token's
rows are zero beats sent without a read.

Pipeline figures
~~~~~~~~~~~~~~~~

These follow from the RTL and are what the testbench and the schedule rely
on. Counted in clock edges from the edge at which the sequencer issues an
operation:

- A logit reaches the statistics or gradient unit 18 edges after its slot's
  last word is issued (read, operand register, 2 multiplier stages, 3 adder
  levels of 2 stages each, the partial-sum ring and the final sum).
- The statistics unit takes up to 53 cycles for a slot and the gradient unit
  sets a slot's gradient 52 cycles after its logit, both inside the 64-cycle
  floor of the logit period. The finishing step after pass 1 takes about
  600 cycles for 8 tokens, and pass 2 starts once the 8 loss words are in
  the loss queue.
- Pass 1 starts only after the whole hidden tile is in, while weight rows 0
  and 1 may already arrive.
- The gradient queue holds 4 beats, and the sequencer holds one credit per
  entry. dWeight beats leave one every 64/LANES cycles, and the dHidden drain
  sends 4 beats every 11 cycles. The loss queue holds 8 words.
- An abort stops issue at once. Work already issued completes, the queues
  keep only the beat on offer, and the core reports quiet 72 cycles after its
  units are idle.
- A target of 2^20 or more never matches a row, so its target logit stays
  +0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_weight_buf0``, ``u_weight_buf1``
     - fakeram_256x128
     - 16.72 x 84
     - One weight row each, word g at address g
   * - ``u_hidden_buf0`` to ``u_hidden_buf3``
     - fakeram_256x128
     - 16.72 x 84
     - Buffer k holds slot 2k at addresses 0 to W-1 and slot 2k+1 at 128 to
       127+W
   * - ``u_dhidden_buf0`` to ``u_dhidden_buf3``
     - fakeram7_256x256
     - 33.25 x 84
     - Buffer k holds dHidden of slots 2k and 2k+1, laid out as the hidden
       buffers, 8 FP32 a word

Element j of a word lies in bits 16j+15 to 16j (BF16) or 32j+31 to 32j (FP32).
The instances are wrappers (``fce_sram_256x128`` and ``fce_sram_256x256``),
each around one macro instance named ``u_macro``.

The macros are single-port, with a 218 ps clock-to-output, 50 ps setup and
50 ps hold. They have a typical view only, which we time with a 10% derate, and
all their pins lie on the left edge on M4. They have no write mask, so every
write is a whole word. The kit's Verilog models OR a write into the old word,
so the project has its own overwrite models (``tb/macros``), which are the
macro models in every simulation and in sign-off. Like the kit's, they drive X
on ``rd_out`` after a cycle without ``ce_in``, so every read is captured in the
next cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - Everything but the register file
   * - ``fabric_clk``
     - 2.5 ns
     - AHB-Lite register file, asynchronous to ``core_clk``

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. OCV derates
are 5% early and late on cells and nets, and 10% on the macros.

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is synchronized into
its own domain, assertion as well as release, by two flip-flops
(``fce_reset_sync``) followed by the domain's reset register. The ports close
on the synchronizer's output, one clock edge before the logic behind them
enters reset on the reset register, and open again only after the reset
register has released. A port therefore changes only on a clock edge of its own
domain, and no port accepts a transfer while the logic behind it is in reset.
Functional registers reset synchronously, so every clock gate in front of
registers with a reset is forced on while its domain's reset register is
asserted, and a reset must last at least 4 cycles of its clock. What a reset of one domain alone does is given in
the interface specification.

The configuration crosses from the fabric domain to the core as held data. It
may change only while the block is not busy, and the core samples it once it
has seen the synchronized start request high for 4 cycles, and it starts the
tile only if the request is still high 4 cycles later. A fabric reset right
after ``START`` drops the request and resets the configuration at the same
edge, so this keeps the core from starting a tile on a configuration that is
changing. The request and acknowledge are levels
(a four-phase handshake), and the core also reports, through synchronizers,
whether it is idle and whether it has lost a tile to a reset. So a reset of
either domain alone ends in a defined state on both sides.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - both at their periods
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - both at 10 ns (100 MHz)

Scan uses 8 chains on ``core_clk`` and 1 on ``fabric_clk``, stitched by
location. ASAP7 scan flip-flops have no asynchronous reset, which is why the
functional registers reset synchronously. Reset synchronizers and the first
stages of synchronizers stay off the chains, and ``scan_mode`` bypasses the
reset synchronizers. Clock gates take ``scan_en`` on their test enable. The
scan ports stand in the RTL, ``scan_out`` tied low until the chains are
stitched.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with the northeast corner notched,
35% of the width by 40% of the height, for the core's vector register file.
The starting utilization is 52%, counted as standard cells plus macros over
the L-shaped core. The macros take 19,600 um2. The area was fixed at RTL
freeze: synthesis of the frozen RTL needed an L of 57,935.7 um2 at 52%. The
die that holds that L at 1.6:1 with the notch's shares is 331.776 x 207.360
um (1.600:1, 68,797 um2, under the 69,000 um2 that the slot allows), with a
core of 331.776 x 203.040 um that stands 2.16 um inside the south and north
die edges. The notch takes x > 215.676 um and y > 123.930 um. The run records
give the other figures.

The planned size is about 84,000 cells at 8 lanes, under the ceiling of
96,000 at synthesis. The first estimate of about 48,000 did not count the
twenty FP32 adders and the about 10,000 pipeline registers that do not scale
with the lanes; the record of run r1 gives the count by unit.

The die is two macros tall and all macro pins lie on one vertical edge, so
the macros stand in columns with their pins facing vertical logic channels.
West to east:

- The weight buffers stand on the west edge, mirrored so that their pins face
  channel A. The weight input pins use M4 in the gap between the buffers and
  M6 over them.
- Channel A holds the weight write path, the operand registers next to the
  macro pins, the multipliers, the word tree and the partial sums. Hidden
  buffers 0 and 1 face it. Buffers 2 and 3 face channel B, and their words
  cross the macro pair on M6.
- Channel B holds lane group A facing dHidden buffers 0 and 1. Channel S holds
  the sequencer, statistics, gradient, register file and clock crossing, and
  the pipeline registers that carry products east.
- The east leg holds lane group B between dHidden buffers 2 and 3 and in the
  band above them, and the output stage in that band. The output strip on the
  east edge is a fixed 18 um wide, so its rows stay over 14 um after the 2 um
  row halo beside dHidden buffer 3 and get taps. Channel C takes the rest.
- Macros sit flush with the core edges, and stacked pairs leave 35.04 um
  between them.

Weight pins are on the west edge. Hidden, AHB-Lite, clocks, resets and scan
pins are on the south edge. Gradient and loss pins are on the east edge below
the notch. No pin lies on the north edge or the notch edges. Signals use M1 to
M7.

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 and M8 straps at the
top. The block's supply pins are its M8 straps. Macros join the grid at M5 over
their M4 supply pins. IR drop is judged at full-load power with each
256x256 macro counted at 5 mW and each 256x128 at 3 mW, fed at the points that
the integration notes state.

Power plan
----------

Clock gating has three levels.

#. Region. Each region gate is on only while its region has work. The
   dot-product region runs while the sequencer issues a read or an operation
   there and until the last tag has left its pipeline. The weight and hidden
   buffers' clocks wake with it for reads, and for each stream beat written
   they wake on an enable of their own, in every phase, without waking the
   dot-product registers. A lane group's region, lane and dHidden macro
   clocks are enabled by the activity of its own slots. A lane group runs
   while it has operations in flight, and a lane group without an active
   slot gets no clock for the whole tile. The output stage runs while it has
   operations in flight. Stream handshakes, the sequencer's position and the
   crossings stay on.
#. Phase. Multipliers, tree, statistics, gradient and the output adder are
   enabled only in the phases and cycles that use them. Within the rows, the
   statistics and gradient units run only from the arrival of a logit until
   its result is stored. The configuration copy in the crossing is clocked
   only at its capture edge. The slot map and the sequencer's tile constants
   and term order are clocked only while the tile loads, and the sequencer's
   slot target and row registers only at the first two steps of each logit
   period.
#. Operand. An empty slot reads no memory, clocks no operand, multiplier or
   lane register, and wakes neither the statistics nor the gradient unit. A
   hidden or dHidden buffer without an active slot gets no clock and no
   access. In a compacted tile this leaves lane group A, its two dHidden
   buffers, hidden buffers 0 and 1, and the half of the multipliers that
   serves slots 0 to 3 idle for the whole tile. A zero BF16 operand (exponent
   field zero) holds that multiplier's operand register and forces a zero
   product. When lane group B has no active slot, which happens only in a
   tile without active tokens, the output stage leaves group B's sum
   registers unclocked and its adder takes +0 in their place.

Enables are computed one cycle early and registered beside their gate,
because the clock tree puts each gate ahead of the registers that launch its
enable. The enable registers, the reset synchronizers and the stream
handshake registers run on the ungated clock of their domain, so a reset
reaches every enable at once and turns every gate on. An enable register
placed behind its own gate would see no edge while the gate is off, and a
reset would then leave the gate off with stale valid bits and sums behind
it. The configuration copy is the exception. Its capture condition depends
on the request's next level, which is still inside the synchronizer, so its
gate takes the condition from the handshake registers through a single AND.
The copy has no reset, and its gate stays off during a reset.

The region, lane and dHidden macro gates of a lane group stay on one clock
branch, as in release 1.0. The dHidden read-modify-write path closed with
1.65 ps of setup slack on r10, and with the 5% early and 5% late derates every
16.5 ps of clock path that stops being common to launch and capture costs
1.65 ps. So we move a gate toward the root only where no path at the margin
shares its tree, and we do not gate the lanes stage by stage.

The zero test sits on the memory-to-operand-register path, which then
holds only the read, the wire and a short exponent test. The multiplier
starts from the register. The gating depths follow *An Information Aware
Power Management Bus* (section 3.3, the slave module's clock gating at several
depths), and the zero-operand test follows the zero-weight detection of the
ReGate article on NPU power gating (section 2.2).

The macro clock pins are clocked about 50 ps earlier than the registers that
drive them. For a register driving a macro input, an earlier capture clock
eases the macro's 55 ps derated hold, while the read path, launched earlier,
gains the same time. The setup loss falls on the short register-to-macro input
paths. At FF the tree's cells are about half as slow, so the offset shrinks
to about 25 ps while the macros' derated hold stays 55 ps. The hold budget at
the macro inputs is therefore made at FF, with delay cells planned there.

Idle power (clock running, no tile queued) must be at most 15% of full load,
and a tile with 4 of 8 tokens masked at most 60%. Both are standard-cell power
at the typical corner from testbench activity on the final netlist, over the
same steady-state window of rows. Half load is judged at the worst of the 70
token masks with four active tokens.

Half load
~~~~~~~~~

Release 1.0.2 met the half-load limit at two masks only, 0x0F (59.9%) and
0xF0 (58.5%), the two that leave a lane group without an active token. The
worst mask, 0x1E, drew 15.357 mW against 23.573 mW at full load (65.1%), at
TT on r10's final netlist with SPEF. Release 1.1 compacts every tile with at
most four active tokens into lane group B (see Token slots), so that every
four-token mask runs as a 4-0 mask does. Full load keeps slot equal to token.

The table takes the causes that the Integration notes find at 0x1E (section
Where half-load power goes, with the power over the token share) and gives
what each change of release 1.1 is expected to do to them. The figures are
arithmetic on r10's power table by unit, 0x1E against 0xF0, and not
measurements.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause at 0x1E in release 1.0.2 (over token share)
     - Expected at 0x1E
   * - Slot map, and gating by slot
     - Lane groups' region and lane clocks with their registers, 1.095 mW. A
       lane group's region clock runs (4 - k) x 256 idle cycles a pass-2
       row, and its lane clock runs 2k + 2 edges a dWeight word, 256 extra
       edges a row, for k of 1 to 3 active tokens.
     - Lane group B has four active slots, so neither applies, and lane
       group A gets no clock. The lane groups fall from 2.536 + 1.109 =
       3.645 mW to 0.048 + 3.045 = 3.093 mW (0.552 mW), and the clock tree
       from 4.518 to 4.237 mW (0.281 mW).
   * - Gating by slot of lane group A's dHidden buffers
     - dHidden write data toggling in the dWeight phase, 0.231 mW
     - Only lane group B's sum word drives dHidden data pins. The dHidden
       buffers' data and address logic falls from 0.705 to 0.256 mW
       (0.449 mW).
   * - dWeight restart and the output stage's two sums
     - Output stage, one beat a word whatever the mask, 0.700 mW
     - No saving at masks with tokens in both token groups. The output stage
       stays at 1.140 mW, 0.333 mW above 0xF0's 0.807 mW. At 0x0F the
       single sum makes it run as at 0xF0.
   * - Hidden input by slot, loss words and dHidden rows in token order
     - None, these keep the ports as they were
     - Nothing measurable. The last hidden word is written one cycle later.
   * - Slot schedule kept
     - Dot-product array and region per token pair, 0.495 mW
     - No saving. Four compacted slots still fill the four pair periods, and
       the array goes from 4.550 to 0xF0's 4.595 mW (0.045 mW more).
   * - Enable, reset and handshake registers on the ungated clock
     - Ungated trunk registers, 1.060 mW
     - Unchanged
   * - None
     - Statistics, gradient and the rest, 0.040 mW
     - Unchanged

At 0x1E this gives 15.357 - 0.552 - 0.281 - 0.449 + 0.045 = 14.120 mW, the
other units differing by a few microwatts. In general every four-token mask
is expected to draw 0xF0's 13.785 mW, plus about 0.333 mW for the second sum
where the tokens fall in both token groups, so about 14.118 mW or 59.9% of
full load. The limit is 0.6 x 23.573 = 14.144 mW, so that leaves only
0.026 mW.

Margin
~~~~~~

Because the limit is a ratio, we score a change by its fall at half load
less 0.6 times its fall at full load. The margin items must score at least
0.1 mW, for example 0.1 mW that falls at half load alone or about 0.25 mW
that falls at both loads. That brings the masks with tokens in both token
groups to about 59.5% of full load. The items are these:

- The weight and hidden buffers' write clocks wake for each beat on an
  enable of their own, in every phase, without waking the dot-product
  registers. In release 1.0.2 the dot-product region woke for every weight
  beat, one in eight cycles of pass 1, in empty slots too (duty 64.1% at
  0x1E against 50% for the tokens).
- A macro without an active slot gets no clock. In release 1.0.2 all six
  weight and hidden macro clocks followed the dot-product region.
- Clock-gate enable registers, reset synchronizers and stream handshake
  registers stay on the ungated clock, so that a reset reaches every enable
  at once. This item saves nothing, but it rules out saving trunk power by
  moving those registers behind their own gates.
- The output stage's group sums wait in hold registers and reach the adder
  through one operand register a group, in place of 17 registers that
  shifted every cycle of the adder's window. This answers part of the
  output stage's 0.700 mW at 0x1E, and it falls at both loads.

The first two items were built with compaction and are measured with it.
The pre-route estimate (Issime-FCE run records, r11) scores compaction and
the buffer enables together at 0.97 mW at the worst mask after them, which
left that mask at 59.60% of full load once corrected, and the hold
registers at 0.08 mW, which brought the worst mask to 59.23%.

The figures that decide are measured later. Because the clock tree draws
4.518 of the 15.357 mW at 0x1E and 6.274 of the 23.573 mW at full load, a
placed netlist without a tree would read r10 at 62.7% instead of 65.1%. We
therefore first take a pre-route estimate after clock-tree synthesis at all
70 masks, beside r10's RTL taken to the same stage and corrected by r10's
offset to its final figure. The power check at all 70 masks on the new
layout, r11, then gives the release figure.
