Loss queue across an abort: checks of commits b4c28d8 and e7ac64e
=================================================================

The compaction testbench's twelfth run, ``loss_abort``, on the tree of
commit b4c28d8, with the RTL of release 1.1.1 unchanged. What it covers is
in the verification notes (``doc/verification.rst``, Loss queue across an
abort). The function checks below ran on the RTL alone. The last section
is the sign-off command's release run on r11 rebuilt at e7ac64e, whose
flow inputs are those of release 1.1.1.

Sign-off command, function checks
---------------------------------

``make ci-function`` (``signoff run signoff/issime_fce.toml --only
lock,design,bench,coverage,mutants -j 6``)::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 114 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.7% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 310 s
           note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The mutant survivors are 26, 96, 97 and 106, as at release 1.1.1, and the
notes give 93.3% (all) and 85.0% (control) for the top-level testbench
alone: 28 of 30 and 17 of 20.

At 4 lanes
----------

``make bench-lanes``::

   bench_run: rows BENCH PASS in 0.3 s
   bench_run: rows_wide BENCH PASS in 0.8 s
   bench_run: sparse BENCH PASS in 0.6 s
   bench_run: ignored BENCH PASS in 0.3 s
   bench_run: sequence BENCH PASS in 0.9 s
   bench_run: both_groups BENCH PASS in 2.6 s
   bench_run: core_reset +seed=1 BENCH PASS in 0.3 s
   bench_run: core_reset +seed=2 BENCH PASS in 0.5 s
   bench_run: gaps +seed=1 BENCH PASS in 0.6 s
   bench_run: gaps +seed=2 BENCH PASS in 0.3 s
   bench_run: gaps +seed=3 BENCH PASS in 0.4 s
   bench_run: loss_abort BENCH PASS in 0.1 s
   bench-lanes: 12 of 12 runs passed at LANES = 4

Faults in the loss queue's abort
--------------------------------

``make -j3 bench-loss-fault BENCH_LOSS_FAULT_JOBS=2``::

   read_pointer: bench_run: loss_abort FAIL after 0.2 s: BENCH FAIL (19 errors) (log build/bench_loss_fault/read_pointer/loss_abort.log)
   drop_offer: bench_run: loss_abort FAIL after 0.2 s: BENCH FAIL (4 errors) (log build/bench_loss_fault/drop_offer/loss_abort.log)
   keep_ring: bench_run: loss_abort FAIL after 0.2 s: BENCH FAIL (1 errors) (log build/bench_loss_fault/keep_ring/loss_abort.log)
   bench-loss-fault: the loss_abort run failed on all 3 faults

The first error of each run:

- ``read_pointer``: ``tile compact_small_1e, loss word 1: expected 3f81cf663f8e22e9, got 3fa9c3fd3febe7f8``
- ``drop_offer``: ``loss stream: valid fell before the beat was taken``
- ``keep_ring``: ``tile compact_small_1e: timeout waiting for pass 2 with the loss queue full``

Each copy also ran the compaction testbench's other eleven runs and the
top-level testbench's twelve (the latter on a separate build of each
copy), and all of those passed.

Whole sign-off on r11 rebuilt
-----------------------------

``make gds`` in an empty build folder, with the flow inputs of e7ac64e
(the same as release 1.1.1's), ``THREADS=8``, from 22:50 to 02:29 UTC
(3 h 39 min; detailed route 3,665 s, global route 1,717 s, ``shift_eco``
1,434 s). ``synth.v`` is byte-identical to release 1.1.1's (sha256
724a2b35...). The ``clock_split``, ``clock_eco``, ECO timing and
``shift_eco`` reports are identical to ``r11_route/``'s, global route gives
-152.57 ps setup, -17.53 ps hold and -13,388.98 ps TNS, and the final
database +1.41 ps setup and +3.39 ps hold, as in r11's record.

``signoff run signoff/issime_fce.toml -j 12 --release`` on it at e7ac64e
(02:30 to 03:09 UTC)::

   PASS  bench        16 of 16 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 323 s
           note: survivor 8 (all): rtl/fce_hidden_in.sv:177: u_hidden_in.target[155] inverted (Yosys's $dff, pin Q, bit 27 of 32)
           note: survivor 26 (all): rtl/fce_fp32_add.sv:222: u_dot.g_pair[2].u_add.mid_near_diff[1] stuck at 0 in 'byte_zeros[index] = 3'(7 - bit_index);', in the logic of u_dot.g_pair[2].u_add.byte_zeros
           note: survivor 96 (control): rtl/fce_cdc.sv:203: u_cdc.running stuck at 1 in 'running && tile_done', in the logic of u_cdc.held_frame_error
           note: survivor 97 (control): rtl/fce_dot.sv:248: u_dot.tree_enable stuck at 1
           note: survivor 106 (control): rtl/fce_cdc.sv:183: 'confirm == 3'd3' inverted in 'idle && request_sync && confirm == 3'd3', in the logic of u_cdc.capture
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_row_cycles=4096 bench_idle_end_ns=4123 synth_cells=86272 die_area_um2=68797 core_area_um2=67364 cell_area_um2=12992 wire_length_um=7.8222e+05 power_mw=67.398 period_ns=1 setup_slack_ns=0.001406 hold_slack_ns=0.003391 timed_endpoints=51284 exceptions=17 excepted_endpoints=429 max_delays_ns=1
   SIGNOFF PASS issime_fce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as well (lines above are a selection). Mutants:
28 of 30 and 17 of 20, coverage 99.7% and 98.7%. The release run ran the
top-level testbench alone: its mutants folder holds one bench, and none of
its logs names ``loss_abort``. The views and the own checks of ``make
signoff`` were not run on this rebuild.
