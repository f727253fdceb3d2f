Loss queue across an abort: function checks of commit b4c28d8
==============================================================

The compaction testbench's twelfth run, ``loss_abort``, on the tree of
commit b4c28d8, with the RTL of release 1.1.1 unchanged. What it covers is
in the verification notes (``doc/verification.rst``, Loss queue across an
abort). No layout was built for these runs, and the gate-level simulations
were not run.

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
