..
   ------------------------------------------------------------------
   place_p2.rst    Lane crossbar, fan-in trial and placement repair
   ------------------------------------------------------------------

===========================================================
Runs P2 to P4: Lane Crossbar, Fan-in 6 and Placement Repair
===========================================================

1. Run P2: Lane Crossbar
========================

Run P1 put 97% of the congestion estimate's overflow on the reorder buffer,
whose 32 slots each selected their data from all eight bank read registers.
The scheduler now grants at most one read per lane in each cycle, a lane
crossbar after the bank read registers selects one value per lane, and each
slot takes its data from its own lane alone. The change was placed at
``FAN_IN`` 4 without placement repair, on a copy of the tree at commit
04ae3f3 with the three gather files changed.

================================= ================== ==================
Figure                            Run P1             Run P2
================================= ================== ==================
Cells after synthesis             53,228             39,896
Batch interval (testbench)        768 cycles         820 cycles
Placed WNS / TNS                  -28.0 / -569 ps    -66.4 / -1,292 ps
Route overflow estimate           137,108 (46 / 24)  747 (4 / 1)
Overflow on reorder-buffer nets   97%                0%
================================= ================== ==================

The overflow is gone, and the interval stays well under 1,300 cycles. The
worst placed path moved to ``u_index_buffer/drain_half``, whose net had a slew
of 282 ps because Yosys leaves such nets unbuffered.

2. Run P3: Fan-in 6 with Placement Repair
=========================================

``repair_design`` and legalization were added to the placement stage, and
``FAN_IN`` was raised to 6 to bring the count near 48,000 (45,183 cells). The
placement missed badly.

::

    wns          -404.9 ps
    tns        -58875.2 ps
    route overflow 0 (0 horizontal, 0 vertical)

The worst paths run inside the gather scheduler, from the reorder buffer's
head pointer to the read address registers. The larger merge tree pushed
the scheduler to the east end, where its cells spread from 29 to 93 um in y,
across the bank row (10% to 90% of its cells). In run P2 they lay within
76 to 97 um, above the row. The same placement without repair gave -402.4
ps, so the repair was not the cause. A region that held the scheduler above
the bank row stopped the placer (GPL-0305, diverged) and was dropped.

3. Run P4: Fan-in 4 with Placement Repair
=========================================

``FAN_IN`` went back to 4 with the repair kept. The placed setup is within
the 62 ps allowed at this stage, and the congestion estimate is clean.

::

    wns           -53.4 ps
    tns          -981.3 ps
    route overflow 2 (1 horizontal, 0 vertical)

4. Not Checked
==============

The timing-driven mode of the global placer prints nothing in its log, so
it is not known whether it acted. The scheduler's placement at ``FAN_IN`` 6
was not pursued further.
