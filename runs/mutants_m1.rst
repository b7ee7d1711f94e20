..
   ------------------------------------------------------------------
   mutants_m1.rst    First mutant run of the testbench
   ------------------------------------------------------------------

==============================
Runs M1 and M2: Mutant Runs
==============================

1. Run
======

``make test`` ran ``signoff run signoff/sort_slice.toml --only
lock,design,bench,mutants`` on eight threads at commit ee7ef46, and again in
the CI check of a clean checkout. Both gave the same draw and the same
verdict: the mutants check passed both bars, with six survivors.

::

    PASS  bench        14 of 14 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 196 s

2. Survivors
============

Each survivor and the reason it was not caught are listed below. Draw 102
was answered at once: the Sort Slice Interface now states that ``pslverr``
is low after a cycle with ``psel`` low, and the testbench holds it to that.
The next run (M2, after the RTL's assertions were rewritten without
``$onehot0`` for the four-state check) caught it, and its draw numbers the
reset mutant 9 instead of 8. The other five survive.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutant
     - Reason
   * - 8
     - ``u_apb_reset_to_core.stage1`` stuck at 1
     - The core side of the configuration handshake is not reset by an APB
       reset. The defaults still arrive after it, and a batch would have to
       start inside a window of a few cycles to see the stale value. No test
       reaches it yet.
   * - 15
     - ``refill_arbiter`` level select stuck at 1
     - Changes which leaf is refilled first, which moves timing inside the
       merge tree but not the output order.
   * - 93
     - Output skid clock-gate enable stuck at 1
     - The skid register loads every cycle, which costs power but holds the
       same value when the skid is not in use.
   * - 94
     - ``tie_resolver`` slot 7 compare stuck at 0
     - Slot 7 of the group's sorted list is never valid while a key is
       inserted, because the eighth key is inserted into seven slots. The
       compare is redundant logic.
   * - 102
     - ``pslverr`` term ``psel`` stuck at 1
     - Changed ``pslverr`` only outside a transfer, where the Sort Slice
       Interface did not define it. Caught in run M2.
   * - 104
     - ``tie_resolver`` slot 7 compare inverted
     - As draw 94.

3. Not Done
===========

Draw 8 needs a test that starts a batch in the     cycles between an APB
reset's release and the arrival of the defaults, and draw 102 needs the
interface to define ``pslverr`` outside a transfer before a test can hold it.
