..
   ------------------------------------------------------------------
   mutants_m4.rst    Mutant run with the merge rate and output hold
   ------------------------------------------------------------------

====================
Run M4: Mutant Run
====================

1. Run
======

``signoff run signoff/sort_slice.toml --only mutants -j 2`` ran on two
threads at commit 514a882, whose RTL takes ``pready`` from the APB reset
synchronizer's second stage. It ran first with the testbench of that commit
and then with the testbench of the work tree, which adds the ``merge`` run
and a hold check of the gathered output on every run, for twelve runs in
all. The draw is the default one, and it kept the numbers of run M3. Draw
25 was again proved equivalent and replaced.

The results before and after are listed below.

::

    PASS  mutants      2 of 2 items passed, 356 s
    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

    PASS  mutants      2 of 2 items passed, 412 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The second result is from ``signoff run signoff/sort_slice.toml --only
lock,design,bench,coverage,mutants -j 2`` on the same tree, which gave the
lines below. Every run passed without a mutant, in 2.1 s of simulation for
all twelve. The lock check had no locked limits to compare in that
checkout and reported N/A; its line is left out below.

::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 185 s
            pass lines: 100 % (at least 90), 938 of 938 covered
            pass branches: 100 % (at least 90), 380 of 380 covered
    PASS  mutants      2 of 2 items passed, 412 s
    figures: bench_batch_cycles=816 bench_min_batch_cycles=816 bench_max_batch_cycles=816 rtl_simulation_s=2.091
             lines_percent=100 branches_percent=100 mutants_percent=100 control_mutants_percent=90

2. Survivors
============

The survivors of run M3 are listed below with their outcome in this run.

===== ============================================== =============== ===========================
Draw  Mutant                                         M3              M4
===== ============================================== =============== ===========================
15    ``u_arbiter.at_level[0]`` stuck at 1 in the    Survived        Caught by ``merge``
      ``level_used`` term of SRAM 0
93    ``beat_pop`` stuck at 1 in ``output_load``     Survived        Caught by ``latency``, and
                                                                     fails every run
94    Slot 7 lowest-slice compare stuck at 0         Survived        Survived, equivalent
105   Slot 7 lowest-slice compare inverted           Survived        Survived, equivalent
===== ============================================== =============== ===========================

2.1 Refill arbiter
------------------

Draw 15 sets ``level_used[0]`` in the arbiter of SRAM 0, so that SRAM reads
only for a leaf whose queue is empty and idles otherwise. Order and values
are unchanged. The workload still measured ``batch_cycles`` 816 with it,
because the gather sets the rate at four columns.

The new ``merge`` run sends eight 512-record batches, each as one run with
one column, so the ingest and the merge set the batch interval. The Sort
Slice Specification, section 6, now gives the figure ``merge_cycles`` and
its limit of 600 cycles. The RTL measured 530 cycles (522 to 528 with eight
other seeds), and the mutant 1,025 cycles.

2.2 Gathered output hold
------------------------

Draw 93 lets the output register load whenever it is empty or being
emptied, so ``gather_data`` and the sideband take the reorder buffer's
oldest entry while ``gather_valid`` is low. A user of a 256-bit output
expects it to stay still between beats, which saves power in the wiring to
the egress, and the RTL already gates the output register's clock for
that. The Sort Slice Interface, section 2.5, now states that the data
and sideband change only on an edge after which ``gather_valid`` is high,
once the core has left reset. The testbench checks this in every cycle of
every run from the third edge after ``rst_n`` rises.

2.3 Tie resolver slot 7
-----------------------

Draws 94 and 105 change ``g_compare[7].slice_greater[0]``, which reaches
only ``sorted_above[7]``. That term is ANDed with ``sorted_valid[7]`` and is
read only by ``slot_new[7]``, which opens slot 7's clock gate together with
``insert_valid``. The data input of slot 7 does not depend on it.

``sorted_valid`` is cleared when a group enters the request state and gains
one bit at each insert. Each insert follows a match one cycle earlier, and
each match sets a bit of ``answered`` that was clear. ``answered`` is
cleared in the same cycle as ``sorted_valid``. Matches need the request state, which
is left only for the emit state, so no insert falls in the cycle of a
clear. There are therefore at most eight inserts between clears, and the
k-th sees k - 1 valid slots, never slot 7. ``sorted_above[7]`` is low in
every insert cycle whatever the compare gives, so no register can differ
and both mutants are equivalent. A core reset clears ``sorted_valid``,
``answered`` and ``insert_valid`` together, and ``test_enable`` only opens
the clock gate.

The check's own proof left both undecided within its time limit, and
``patience = 10`` in a separate configuration did not lengthen that limit.
A PDR proof of ``!(insert_valid & sorted_valid[7])`` on ``tie_resolver``
alone, from reset with its clock gates always open, passed in 2 s. The same
property on slot 6, which the eighth insert of a group must break, failed.

3. New Checks on Faulty RTL
===========================

Each new check was run on the mutant of its draw, through the mutant
check's own bench build with the draw selected, and failed as listed
below. Without a mutant every run passed (section 1).

===== ============= ================================================================
Draw  Run           First failure
===== ============= ================================================================
15    ``merge``     ``merge_cycles 1025 above 600``
93    ``latency``   ``gathered output changed while gather_valid was low: keep 1111
                    tie 1111 last 1 data ffffffffffffffff`` at 68 ns, and 19
                    more times before the error limit ended the run
93    Other runs    The same message in each of the eleven, between 69 and 116 ns
15    Other runs    None, and ``batch_cycles`` 816 as without the mutant
===== ============= ================================================================

4. Not Done
===========

Draws 94 and 105 still count as survivors, so the control score stays at
18 of 20. The slot 7 proof was run once and is not part of the project's
checks. The hold rule was checked on the RTL only, because gate-level
simulation needs the synthesized and final netlists, which this run did
not build. ``merge_cycles`` bounds only batches of one run at ``FAN_IN`` 4,
so a loss of refill rate that shows only with several runs, or only at
another fan-in, is not bounded.
