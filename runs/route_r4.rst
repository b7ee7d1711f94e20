..
   ------------------------------------------------------------------
   route_r4.rst    Run R4, the first whole sign-off run
   ------------------------------------------------------------------

==============================
Run R4: First Sign-off Run
==============================

1. Run
======

Run R4 built the block with ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout, on a machine without earlier build results. The
stages up to the detailed route ran at commit b6258c7 (scan chains by clock
leaf, run T1). The ECO and final stages were then run again at commit
d7d21ac, whose only changes after b6258c7 are in those two stages and in
documents, so the build equals one of d7d21ac from scratch. The whole
sign-off command then ran on the result, followed by the project's own
checks.

2. Stages
=========

The table gives setup and hold at SS and hold at FF after each stage, in
ps, with the flow constraints (``scan_en`` and ``test_mode`` free).

================== ======== ======== ======== ======== ===============================
Stage              WNS SS   Hold SS  Hold FF  Cells    Other
================== ======== ======== ======== ======== ===============================
Placement          -117.9   -        -        -        ideal clocks, overflow 2
Clock tree, repair 60.4     10.2     1.2      53,069   5,782 hold buffers
Global route       57.0     -8.4     -21.9    53,087   overflow 0, 75 slews missed
Detailed route     -        -        -        -        0 violations, 1 h 51 min
Extracted          28.8     -21.8    -31.5    53,087   THS -0.92 ns at FF
================== ======== ======== ======== ======== ===============================

Detailed routing converged in six iterations::

    [INFO DRT-0199]   Number of violations = 16385.
    [INFO DRT-0199]   Number of violations = 2556.
    [INFO DRT-0199]   Number of violations = 2139.
    [INFO DRT-0199]   Number of violations = 115.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

3. Two Faults Found by Sign-off
===============================

The first sign-off attempt on this block found 14,364 minimum-area markers
on M2 and 3,337 corner-spacing markers on M3, where the detailed router had
left none, and four M2 shapes of the database missing from the GDS. The
ECO stage wrote its database after ``extract_parasitics``, which removes the
router's patches. With the database written before extraction, the routing
and LVS checks pass. Run R3's GDS also missed six shapes, and reading each
DEF wire as one path in KLayout did not change that.

4. Sign-off
===========

The whole run took 31 minutes on eight threads and ended in a fail on
three checks. Every other check passed, or had nothing to judge::

    PASS  lvs          7 of 7 items passed, 442 s
    PASS  routing      5 of 5 items passed, 1193 s
    PASS  gatesim      24 of 24 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1539 s
    PASS  mutants      2 of 2 items passed, 1564 s
    FAIL  slack        30 of 36 items passed, 277 s
        fail hold/func/FF: -0.031475 ns (at least 0), u_tie_resolver/g_sorted[1].slot_key[45]$_DFF_P_/QN
             to u_gather/u_reorder_buffer/gen_slot[11].stored[29]$_DFF_P_/SI; 260 of 18472 endpoints miss,
             by 0.9197 ns in all
    FAIL  clocks       14 of 16 items passed, 1073 s
        fail slew/func/TT: 66.36 ps (at most 60), u_merge_tree/g_leaf[0].u_leaf/pending$_SDFF_PP0_/CLK;
             39 of 8703 pins over
    FAIL  electrical   10 of 13 items passed, 273 s
        fail slew/func/SS: 183 pins over; worst u_gather/u_output/_1094_/Y 0.4394 ns (at most 0.32)
        fail port_buffers: 36 ports meet logic with no buffer or pad between: gather_ready,
             load_data[113], load_data[119], load_data[125], load_data[139] and 31 more
    SIGNOFF FAIL sort_slice (not signed off): 24 passed; failed: slack, clocks, electrical

Setup passes at SS, TT and FF in both modes, with 28.8 ps at SS. The
figures that the run recorded in runs/signoff.csv are listed below.

=================== ============
Figure              Value
=================== ============
setup_slack_ns      0.028776
hold_slack_ns       -0.031475
synth_cells         39,862
cell_area_um2       6,989.4
die_area_um2        38,635.8
core_area_um2       36,956.2
wire_length_um      420,953
power_mw            67.5
bench_batch_cycles  816
=================== ============

The die area is the outline's bounding box, 196.56 um square. The L
itself, with its 96.12 um notch, covers 29,396.8 um2.

5. Not Closed
=============

The project's own checks after the sign-off run gave the results below.
The clock tree check ran again by hand on the same extraction, because the
first attempt lost its parasitics file to a concurrent extraction.

==================== ======= ===================================================
Check                Result  Figure
==================== ======= ===================================================
X check              PASS    fails as planted on its faulty case
Scan shift           PASS    all eight chains of final.v; fails on both cases
SLVT share           PASS    0.1% of 47,553 instances
Floorplan and chains PASS    fails on its planted cases
Layer RC             FAIL    M7 capacitance +10.7% (0.6% of the wire)
Global-route slack   FAIL    21 of 500 endpoints beyond 40 ps
Stage margins        FAIL    placement -117.9 ps against 100 ps
Clock tree           FAIL    clk skew 128.4 ps at SS, 92.3 ps at FF
==================== ======= ===================================================

Every planted case of these checks failed as it must.

- Hold after routing is -31.5 ps at FF over 260 endpoints, because no
  stage after the tree repairs hold and the tree's branches differ by up
  to 130 ps at SS (run T1).
- 39 clock pins see 66.4 ps of slew at TT against 60 ps.
- 183 data pins on the gathered output's drivers see up to 0.439 ns of
  slew at SS against 0.32 ns.
- The flow buffers no port, and 36 inputs reach logic directly.
- The stage margins, the slack correlation and the clock tree check above.

6. Run R5
=========

After run R4, a ``make layer-rc`` aimed at run R4's build folder rebuilt
the flow of commit c236852 there, through the clock tree, because the
settings had changed. It replaced run R4's databases and reports before the
tree, but none of the routed block's. With a hold margin of 35 ps after
the tree, hold repair stopped at the buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14192 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The hold margin is back at 10 ps.
