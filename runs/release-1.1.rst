Release 1.1
===========

Release 1.1 of ``issime_fce`` is the power change of the token compaction on
a new layout, r11 (``runs/r11_route.rst``). The function, the die outline
with its notch and the locked limits are those of 1.0.2; the locked
testbench and its cases pass unchanged. Release 1.0.2 (commit 0fd1f44, layout
r10) still rebuilds from its own commit.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - RTL
     - A tile with at most four active tokens runs them in lane group B's
       four slots in token order, and lane group A stays off; dWeight sums
       restart at the first slot of token group B; loss words and dHidden
       rows stay in token order. Every weight and hidden buffer has its own
       clock enable, and the output stage keeps each group's word in hold
       registers loaded once a word (specification, sections Token slots,
       dWeight sums and Power plan). RTL of commit 950ecbe.
   * - Testbench
     - The locked testbench and cases are unchanged. An extra bench of the
       same top (``tb/compact/``, ten runs and 36 case folders from
       ``tests/compact_cases.py``) covers compacted tiles at H = 64 and
       1,024, one to seven active tokens, inactivity by ignore index,
       back-to-back tiles that compact differently and a core reset during
       a freeze; every weight and hidden buffer wrapper asserts that each
       access finds its clock on.
   * - Flow
     - ``hold_split`` and ``hold_repair`` after global route; ``tree_fix``
       hangs the group A hold gate beside the first-sum gate (clock peer).
   * - Tools
     - ``make power-estimate`` and ``make power-estimate-gate`` judge an
       RTL change after the clock tree, before routing; ``make
       gate-enable-timing``, ``make rmw-timing`` and ``make gate-arrivals``
       report the clock-gate enables, the read-modify-write paths with their
       common-path credit, and the output stage's clock arrivals.
   * - Constraints
     - The comment on the port budgets says that they count from the mean
       clock arrival over all registers. No constraint changed.
