..
   ------------------------------------------------------------------
   mutants_m2.rst    Mutant run after the batch number and APB hold
   ------------------------------------------------------------------

====================
Run M3: Mutant Run
====================

1. Run
======

``signoff run signoff/sort_slice.toml --only mutants -j 4`` ran on four
threads at commit 8b3411c, with the RTL of commit 3137c7e (batch number on
suffix requests, CONFIG hold after an APB reset) and the testbench of the
work tree. That testbench has the eleven runs of the Sort Slice
Specification, section 11.1, with the new ``reset_width`` run. Every run
passed without a mutant, in 2.2 s of simulation for all eleven. The check
passed both bars with four survivors.

::

    PASS  mutants      2 of 2 items passed, 230 s
    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw is the default one. Draw 25, a constant bit in the scheduler's age
memory, was proved equivalent and replaced.

2. Changes Against M1
=====================

The mutants that survived run M1, and one in the new hold, are listed
below with their outcome in both runs. Three of them carry a draw number one
higher than in M1, as run M2 had already shown for the reset mutant.

============================================== ============== ===============================
Mutant                                         M1             M3
============================================== ============== ===============================
``u_apb_reset_to_core.stage1`` stuck at 1      Survived (8)   Caught by ``apb_reset`` (9)
``refill_arbiter`` level select stuck at 1     Survived (15)  Survived (15)
Output load term ``beat_pop`` stuck at 1       Survived (93)  Survived (93)
``tie_resolver`` slot 7 compare stuck at 0     Survived (94)  Survived (94)
``pslverr`` term ``psel`` stuck at 1           Survived (102) Caught by ``latency`` (103)
``tie_resolver`` slot 7 compare inverted       Survived (104) Survived (105)
``apb_reset_clk`` stuck at 0 in the hold       Not in RTL     Caught by ``apb_reset`` (96)
============================================== ============== ===============================

Draw 9 is caught because the core no longer sees the APB reset, so it sets
no hold, and the batch after the reset starts before software writes
CONFIG. The ``apb_reset`` run offers that batch's first record during the
reset and for 300 cycles after the defaults have arrived, and fails on its
acceptance.

3. Survivors
============

Each survivor and the reason that no test catches it are listed below.

===== ================================================ ==================================================
Draw  Mutant                                           Reason
===== ================================================ ==================================================
15    ``u_arbiter.at_level[0]`` stuck at 1, so         Only the leaves at the lowest level are refilled,
      ``level_used[0]`` is always set                  and an SRAM idles when none is there. Output order
                                                       and values do not change. The workload still
                                                       measured ``batch_cycles`` 816 with it, because the
                                                       gather sets the batch rate, and no interface
                                                       figure bounds the merge alone.
93    ``beat_pop`` stuck at 1 in ``output_load``       The output register also loads when no beat is
                                                       ready. It then changes ``gather_data`` and the
                                                       sideband only in cycles with ``gather_valid`` low,
                                                       which the Sort Slice Interface leaves undefined.
                                                       The proof that no output changes did not finish
                                                       in its time. Run M1 described this draw as the
                                                       skid register's enable.
94    Slot 7 lowest-slice compare stuck at 0           Slot 7 of the group's sorted list is never valid
                                                       while a key is inserted, because the eighth key
                                                       goes into seven slots, so the compare is
                                                       redundant.
105   Slot 7 lowest-slice compare inverted             As draw 94.
===== ================================================ ==================================================

4. New Checks on Faulty RTL
===========================

Each new check of the testbench was run once on a copy of the RTL with one
fault, and each failed as listed below. The copies were built apart from the
work tree, and the faults are not part of any run of the mutant check.

============================================ =============== =============================================
Fault                                        Run             First failure
============================================ =============== =============================================
Request names the batch after its own        ``ties``        ``batch 1 suffix request 0 for row 58 names
                                                             batch 2``
Response batch not compared                  ``ties``        Lane data of batch 6 in the wrong order
No hold at a first record after an APB reset ``apb_reset``   ``first record of batch 3 accepted after an
                                                             APB reset, before a CONFIG write``
COLUMNS applied 16 cycles after BATCH_SIZE   ``config``      Batch 17 took the new size with the old
                                                             column count, so the gathered data of
                                                             batch 18 is wrong
``rst_n`` low for 39 ns, in a testbench copy ``reset_width`` ``rst_n held low for 39.000 ns, below eight
                                                             clk and four pclk cycles (40.000 ns)``, once
============================================ =============== =============================================

5. Not Done
===========

No test catches draws 15 and 93 within the interface as written. Draw 15
would need a bound on merge time, and draw 93 a rule for ``gather_data``
while ``gather_valid`` is low. Batch numbers stay below 300 in every run,
so bits 9 to 15 of ``suffix_req_batch`` are only checked at zero, and the
wrap at 65,536 is not reached. The response side is checked at every bit,
by responses that flip one bit of the group's number.
