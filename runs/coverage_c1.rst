..
   ------------------------------------------------------------------
   coverage_c1.rst    Line and branch coverage of the testbench
   ------------------------------------------------------------------

======================
Run C1: Coverage Run
======================

1. Run
======

``signoff run signoff/sort_slice.toml --only coverage -j 4`` ran at commit
8b3411c, with the RTL of commit 3137c7e and the testbench of the work tree,
twice. All eleven runs count together, and each module's instances count
as one. The bar is 90% of lines and 90% of branches.

2. Result
=========

The first run, with the new cases of the ``ties``, ``apb_reset``,
``reset_width`` and ``config`` runs, missed one branch. The figures of both
runs are listed below.

================================== ============== ==============
Figure                             First run      Second run
================================== ============== ==============
Lines                              938 of 938     938 of 938
Branches                           379 of 380     380 of 380
Coverage pragmas                   0              0
================================== ============== ==============

The branch missed was the test-mode arm of the reset synchronizer, which
passes the pin straight through::

    rtl/reset_sync.sv:24	reset_sync	cond_then	assign reset = test_mode ? !reset_n_in : !stage2;

``test_mode`` is a legal input (the ``shift`` mode of the Sort Slice
Specification, section 4.3), so the branch was covered by a test and not
excluded. The ``reset_width`` run now raises ``test_mode`` with ``scan_en``
low, pulses ``presetn`` for 40 ns, and checks that ``pready`` follows the pin
between two ``pclk`` edges (Sort Slice Specification, section 9). It then
checks that the next batch waits for a CONFIG write, as after any APB reset
alone. The second run reported::

    PASS  coverage     3 of 3 items passed, 64 s
    lines     100 % (at least 90), 938 of 938 covered
    branches  100 % (at least 90), 380 of 380 covered

3. Exclusions
=============

None. The second run left nothing uncovered, and an exclusion must match
code that was not reached, so the sign-off configuration has no Coverage
section.

4. Not Done
===========

Coverage counts lines and branches, not values. Bits 9 to 15 of the batch
number are reached only at zero on the request side, since no run has more
than 300 batches (run M3, section 5). Only the delivered ``FAN_IN`` of 4 is
simulated, so the unbalanced trees of the other fan-ins are not covered.
