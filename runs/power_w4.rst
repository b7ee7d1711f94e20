..
   ------------------------------------------------------------------
   power_w4.rst    Release 1.2 macro clock gating, runs W1 to W5
   ------------------------------------------------------------------

=================================================
Runs W1 to W5: Release 1.2 Macro Clock Gating
=================================================

1. Change
=========

Release 1.2 gates the clock of each gather bank and index buffer macro by
the macro's own enable (Sort Slice Release 1.2 Change Plan). The ECO
(``eco/macro_gates.tcl``) starts from release 1.1's final database as make
builds it, removes each of the ten macros' clock buffers (BUFx12f, LVT),
and places an ICGx8DC (LVT) whose clock pin takes the buffer's leaf net
and whose output drives the buffer's net to the macro pin. The gate reads
the macro's enable net and the ``scan_en`` copy with an SE pin nearest the
macro pin. The changed nets are routed by release 1.1's route session,
the block is extracted, and release 1.0's final stage fills it and writes
its GDS. The run buffer's four macros keep their buffers (section 2).

The runs are listed below. Each sign-off run is ``signoff run
signoff/sort_slice_power.toml`` on the ECO block.

===== ========== ============================================== ===================
Run   Commit     Change                                         Result
===== ========== ============================================== ===================
W1    work tree  14 gates, placed nearest the macro pin         SIGNOFF FAIL
W2    d7911c9    10 gates, gates in their wrappers' modules     stopped before
                                                                sign-off
W3    work tree  10 gates on sites clear of released M2         all checks but the
      (d7af1dc)                                                 record pass
W4    d7af1dc    ``make signoff`` from a clean checkout         SIGNOFF PASS, shift
                                                                check unmodelled
W5    546745f    ``make signoff`` under the release bars        SIGNOFF PASS
===== ========== ============================================== ===================

2. Run W1: All 14 Macros
========================

Run W1 gated all 14 macros. Its ECO route converged to 0 markers on 47
nets, and the sign-off run gave 52.24 mW, but it failed in five checks:

::

    FAIL  slack      hold_slack_ns = -0.0110 (func and shift, FF)
    FAIL  routing    rules/Short/M2: 56, shorts: 42, Lef58EolKeepOut/M2: 9,
                     Corner_Spacing/M2: 1
    FAIL  lvs        1 of 7 items
    FAIL  rtl        1121 of 9982 registers' next states differ from the RTL,
                     4 of 1048 macro inputs differ
    ERROR record     no row for sort_slice_power

Hold and the clock window. All five hold violations at FF were captured
under ``clknet_4_10``, the leaf that fed the run buffer's four macro
buffers. Routed again as a whole net for its four new pins, it reached
its leaf buffers up to 15.6 ps later and the run buffer macro pins up to
19 ps later than in release 1.1 (264.2 ps at FF for macro 2, against
245.2 ps and a window end of 247.0 ps), timed on the sign-off's
parasitics with derates removed. The other leaves moved their macro pins
by 3.5 ps or less. Release 1.2 therefore gates only the gather banks and
the index buffer (plan, section 4.1).

Parasitics of the new nets. The ECO's own timing and the clock check had
reported no such problem, because the gates were created at the top of
the database's module hierarchy with hierarchical names
(``u_gather/u_bank_0/u_clock_gate/u_cell``). A SPEF reader that walks the
hierarchy with the ``/`` divider does not find them and drops their nets'
parasitics (``STA-1650 ... not found``), while the sign-off reads its SPEF
with another divider. From run W2 on each gate is put into a module
instance ``u_clock_gate`` of its wrapper, and the ECO's timing, the clock
check and the sign-off agree.

Shorts. Every ICG cell of the kit draws M2 (the clock pin's strap across
the cell, and obstructions). Released M2 wires that crossed a gate's site
shorted with it. The ECO's route holds the released wires and reported
no marker. From run W3 on the gates go to sites clear of released M2
(section 4).

The ``rtl`` failure of run W1 was not traced. The same check passes on
runs W3 and W4, whose RTL and netlist differ from run W1's in the run
buffer's wrappers, the gates' hierarchy and their places.

3. Run W2: Ten Gates at the Macro Pins
======================================

Run W2 placed the ten gates on the free sites nearest each macro pin, in
their wrappers' modules. Its ECO routed 34 nets with 0 markers, and its
timing on the ECO's own extraction was met (FF hold +2.2 ps under the
flow's constraints). Its ``make signoff`` was stopped in the final stage,
once trial ``runs/trials/gate_m2_conflicts.tcl`` had counted the released
nets whose M2 shapes come within 0.018 um across or 0.09 um along of the
gates' M2 shapes: 33 nets at eight of the ten gates, which would have
shorted as in run W1, and 34 + 33 = 67 nets routed again if they had been
routed around the gates, over the goal of 60.

4. Run W3: Sites Clear of Released M2
=====================================

The ECO now looks for each gate's site inside a window of 12 um round the
macro pin, nearest first, and takes the first with no released M2 shape
within that clearance. Where no such site exists, it takes the one with
the fewest and routes those nets again. The ECO's report:

::

    eco: u_gather/u_bank_0/u_macro  gate at 20.358,86.94 ... M2 crossed by 0 nets
    eco: u_gather/u_bank_1/u_macro  gate at 37.206,88.02 ... M2 crossed by 1 nets
    eco: u_gather/u_bank_6/u_macro  gate at 175.068,76.95 ... M2 crossed by 2 nets
    Change
      cells added             10
      cells removed           10  (and 243 filler cells)
      cells resized            0
      cells moved              0
      nets routed again       40, of which stuck 0
      other nets changed       0
    Route
      drc markers              0
      detailed route         427 s on 10 threads

Six released nets crossed the gates of banks 1, 4, 5, 6 and 7 and were
routed again. The gates lie 5 to 15 um from their macro pins. Run W3's
sign-off run passed every check but the record (29 passed), with 58.47 mW
and no hold or routing marker. Its figures are those of section 6.

5. Runs W4 and W5: Release Build
================================

Run W4 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit d7af1dc over the build folder of runs E4 and W3, with
the release 1.2 ECO's stamps removed so that its ECO and final stages ran
again from the committed scripts (ECO stage 861 s, final stage 164 s). Its ECO report and
change report equal run W3's line for line but the stage times, and its
final netlist equals run W3's byte for byte. Releases 1.0 and 1.1 came
unchanged by content.

=========== ============================ ===================================
Release     Sign-off run                 Own checks
=========== ============================ ===================================
1.0         SIGNOFF PASS, 27 checks      all pass but the listed slack check
1.1         SIGNOFF PASS, 28 checks      all pass
1.2         SIGNOFF PASS, 28 checks      all pass but the shift simulation
                                         and its planted cases
=========== ============================ ===================================

The shift simulation of release 1.2 stopped before it ran::

    scan_shift: no model for cell ICGx8DC_ASAP7_75t_L
    SCAN SHIFT FAIL

The script models the kit's clock gates from files of its own, and had
none for the ICGx8DC. Commit 546745f adds it. With it, the shift
simulation passes through all eight chains of run W4's netlist (1,420,
1,421, 1,416, 1,419, 1,420, 1,421, 1,420 and 119 flip-flops) and fails on
the cut chain and the swapped flip-flops as planted.

Run W5 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean
checkout of commit 546745f over the same build folder, in which every
stage of the three releases came unchanged by content, so that each
release's sign-off runs under the release bars beside the others, and
every own check runs again.

=========== ============================ ===================================
Release     Sign-off run, release bars   Own checks
=========== ============================ ===================================
1.0         SIGNOFF PASS, 28 checks      all pass but the listed slack check
1.1         SIGNOFF PASS, 29 checks      all pass
1.2         SIGNOFF PASS, 29 checks      all pass
=========== ============================ ===================================

Every figure of release 1.2's report equals run W4's but the RTL
simulation's time. ``make signoff`` exits with an error, as in runs R9 and
E4, because release 1.0's slack check stays open (signoff/pending).

6. Before and After
===================

The tables give release 1.1 (run E4, its release-bar sign-off run) and
release 1.2 (run W3, equal to runs W4 and W5).

Each macro's enable duty and clock-pin edge rate on the workload run, as
the sign-off's activity gives them (edges a second):

======================= ======= ============ ============
Macro                   Duty    Release 1.1  Release 1.2
======================= ======= ============ ============
Gather banks 0 to 7     0.5597  1.600e9      0.896e9
Index buffer 0 and 1    0.3498  1.600e9      0.560e9
Run buffer 0 to 3       0.2799  1.600e9      1.600e9
======================= ======= ============ ============

Power at TT, functional mode, workload run (mW). The macro figure is the
macros' Liberty power and the stated macro power together. The plan
predicted 58.5 mW.

=================== =========== ===========
Figure              Release 1.1 Release 1.2
=================== =========== ===========
Total               68.89       58.47
Internal            39.58       29.18
Switching           6.24        6.21
Leakage             1.88        1.88
Clock network       4.30        4.25
Sequential          5.56        5.56
Combinational       5.65        5.66
Macro               53.38       43.00
Workload energy     787.7 nJ    668.5 nJ
=================== =========== ===========

A gated gather bank draws 1.347 mW of Liberty power (2.294 mW before) and
an index half 0.888 mW (2.287 mW). Each gate draws 5.7 to 9.2 uW.

Worst slack (ps), with 5% derates, in both modes:

====== ============ ============ ============ ============
Corner Setup, 1.1   Setup, 1.2   Hold, 1.1    Hold, 1.2
====== ============ ============ ============ ============
SS     +15.8        +15.8        +10.9        +11.3
TT     +235.7       +234.9       +11.1        +11.1
FF     +303.1       +302.7       +3.8         +3.2
shift  +2.333 ns SS +2.306 ns SS same as func same as func
====== ============ ============ ============ ============

The hold at FF is that of ``load_data[138]`` in both releases. The port
budgets count from the ``clk`` register nearest the mean mid arrival
(trial V2, eco_e4.rst, section 7). The ten macro pins arrive later in
release 1.2, the mean moves from 207.8361 to 207.8750 ps at FF, and the
register chosen becomes ``u_merge_tree/g_node[5].u_node/tail_entry[51]``,
whose early arrival is 191.28 ps against 191.62 ps for release 1.1's
(``runs/trials/reference_register.tcl`` on run W3's FF timing run).

Macro clock pin arrivals (ps, early and late, derates removed, the clock
check's extraction, ``runs/trials/macro_clock_arrival.tcl``):

============ ============= ============= ============= =============
Macro        SS, 1.1       SS, 1.2       FF, 1.1       FF, 1.2
============ ============= ============= ============= =============
Bank 0       331.8 / 348.9 337.4 / 358.3 208.9 / 218.5 213.1 / 226.5
Bank 1       330.8 / 347.9 335.2 / 355.3 208.0 / 217.4 210.9 / 223.5
Bank 2       317.6 / 333.5 323.9 / 341.8 196.6 / 205.2 200.7 / 211.3
Bank 3       317.1 / 333.0 324.1 / 341.7 196.1 / 204.6 201.5 / 211.8
Bank 4       329.0 / 344.7 332.2 / 348.9 204.2 / 212.8 202.1 / 211.3
Bank 5       322.4 / 337.3 331.8 / 348.0 196.9 / 204.6 201.7 / 210.5
Bank 6       316.8 / 331.3 323.9 / 339.9 195.4 / 203.3 197.9 / 206.7
Bank 7       315.1 / 329.4 323.4 / 339.7 193.7 / 201.4 197.5 / 206.7
Index 0      323.4 / 339.1 330.7 / 348.3 200.9 / 209.5 205.3 / 215.8
Index 1      322.8 / 338.6 328.2 / 346.0 200.5 / 209.1 202.8 / 213.4
Run 0 to 3   unchanged     unchanged     unchanged     unchanged
============ ============= ============= ============= =============

The gated pins arrive up to 9.4 ps later at SS and 8.0 ps later at FF,
more than the plan's 4 and 1 ps, because the gates sit 5 to 15 um from the
pins on clear sites. Every pin stays inside the window. The ``clk`` window
(clock check):

====== ======================= =======================
Corner Release 1.1             Release 1.2
====== ======================= =======================
SS     284.8 to 380.9, 96.1    286.2 to 380.7, 94.5
FF     177.0 to 246.4, 69.4    178.5 to 246.3, 67.8
====== ======================= =======================

The earliest sink at FF is now a payload loader register: the route of
leaf ``clknet_4_14`` made ``u_merge_tree/g_leaf[5].u_leaf/pending``, which
hangs on it, at least 1.5 ps later.

The netlist change and the physical checks:

====================== ============== ==============
Figure                 Goal           Release 1.2
====================== ============== ==============
Cells added            <= 20          10
Cells removed          <= 14          10
Cells resized          <= 6           0
Cells moved            0              0
Nets rerouted          <= 60          40
Routing markers        0              0
DRC, LVS               pass           pass
Static IR drop         <= 3%          1.06% (7.43 mV)
SLVT share             <= 28%         0.0%
====================== ============== ==============

.. image:: power_region.png

The picture shows the gather banks' row and the index buffer with a white
frame round each gate (``make power-picture`` on run W4's block).

7. Not Done
===========

- The run buffer's four macros are not gated. Gating them needs a route
  of their leaf that keeps the released tree (for example the released
  guides kept for the leaf), which was not tried. Run W1 gave 52.24 mW
  with them gated.
- Run W1's ``rtl`` failure was not traced (section 2).
- The gates lie up to 15 um from their macro pins, which moved the pins
  later than the plan predicted. A smaller gate with less M2 was not
  tried.
