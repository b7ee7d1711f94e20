..
   ------------------------------------------------------------------
   route_r8.rst    Sign-off run with split clock leaves, run R8
   ------------------------------------------------------------------

==========================================
Run R8: Split Clock Leaves, SIGNOFF PASS
==========================================

1. Changes
==========

Run R8 carries two changes against run R7, each at the cause that R7's
records name:

- The clock stage splits every leaf of ten registers or more whose
  registers span more than the cluster diameter (50 um) by two-means
  clustering, each part with its own buffer at the leaf's depth (trial
  C5, cts_c5.rst). Seventeen leaves were split, each in two.
- Electrical repair at global route keeps 30% of the slew limit in hand
  (20% before), because the bank write data nets, each an ``INVx1``
  driving two banks' write registers, came out up to 1.43 times slower
  extracted than on R7's global route. The repair now runs whatever the
  counts, and replaced 195 ``INVx1`` drivers by ``INVx2`` and added 232
  buffers.

2. Build
========

Run R8 was built with ``make signoff THREADS=8`` (detailed route on 10
threads, ``route_threads``) in one fresh build folder, on a build machine
that stopped before its commits reached this history. It was started
from a clean checkout of the clock-split change with the median cut
(trial C5), stopped in the clock stage, and started again from clean
checkouts of the two-means cut and then of a commit that changed the
pending list and run records only. Each stage is redone only when the
content of its inputs changes, so the folder held what one ``make
signoff`` builds from nothing. The flow files of those commits, and every
input of every stage, are those of commit 8c92a80 of this history. The
build folder was lost with the machine; run R9 builds the same inputs
again from a clean checkout of commit 8c92a80 (route_r9.rst).

=========== ======== =========== ======== ===========================
Stage       Time     Stage       Time     Note
=========== ======== =========== ======== ===========================
synth       194 s    cts         561 s
floorplan   16 s     grt         953 s    hold repair 539 s of it
pdn         61 s     route       5,256 s  10 threads
scan        4 s      eco         217 s
place       108 s    final       245 s
stitch      7 s      sign-off    about 35 min, own checks about 30 min
=========== ======== =========== ======== ===========================

3. Stages
=========

The slack at SS in the functional mode and the hold at the worse corner
are listed below for each stage, from the stage reports.

=================== ======== ======== ========= ======== =========================================
Stage               WNS (ps) Margin   Hold (ps) Cells    Note
=================== ======== ======== ========= ======== =========================================
Placement           18.3     -50      -         -        ideal clocks, overflow 0
Clock tree, repair  61.3     50       9.5 FF    61,709   17 leaves split, 4,972 hold buffers
Global route        53.9     50       13.3 FF   63,431   1,490 hold buffers at 15 ps, overflow 0
Detailed route      -        -        -         -        0 violations in 5 iterations, 1 h 28 min
Extracted           15.8     -        -3.3 FF   63,431   7 hold misses, 0 slew misses
After the swaps     15.8     -        5.0 FF    63,431   69 hold swaps in 4 rounds
=================== ======== ======== ========= ======== =========================================

The global route's congestion after the hold repair and the incremental
route of the moved nets::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              560436        206164           36.79%             0 /  0 /  0
    M3              762469        270911           35.53%             0 /  0 /  0
    M4              585947        143652           24.52%             0 /  0 /  0
    M5              662839         80405           12.13%             0 /  0 /  0
    M6              510423        106543           20.87%             0 /  0 /  0
    M7              546603          4803            0.88%             0 /  0 /  0
    Total          3628717        812478           22.39%             0 /  0 /  0

Detailed routing converged on 10 threads in 1 h 28 min::

    [INFO DRT-0199]   Number of violations = 18977.
    [INFO DRT-0199]   Number of violations = 2712.
    [INFO DRT-0199]   Number of violations = 1963.
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 0.

The engineering change stage (flow constraints, extracted)::

    Routed, extracted, flow constraints, before the swaps
      slow  wns      15.8  tns         0.0  whs      12.8  ths         0.0 ps
      fast  wns     304.0  tns         0.0  whs      -3.3  ths       -10.7 ps
      limits missed: slew 0  capacitance 0
    Flavour swaps
      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R                  12
      SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R                27
      BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_R                 1
      OA221x2_ASAP7_75t_L -> OA221x2_ASAP7_75t_R              18
      AO22x2_ASAP7_75t_L -> AO22x2_ASAP7_75t_R                 8
      AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_R                 3
      69 cells in 4 rounds, 0 swaps undone, 0 endpoints left without a cell to swap
    Faster drivers on nets over their slew limit
      0 drivers, 0 swaps undone for hold, slew misses 0 before
    After the swaps
      slow  wns      15.8  tns         0.0  whs      12.8  ths         0.0 ps
      fast  wns     304.0  tns         0.0  whs       5.0  ths         0.0 ps

Setup at SS fell by 38.1 ps from the global route to the extraction (24.7
ps in run R7), within the 50 ps margin of the global route.

4. Sign-off
===========

The sign-off run ended in **SIGNOFF PASS**: 27 checks passed; lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (the
build folder is outside the project's parent, so no lock was read; the kit
has no antenna rules; no macro is a hardened block; no fault is listed;
the record was written with ``--record``). The figures of the run are
listed below, from its report, against run R7's pass B.

=============================== ===================== ==========================
Figure                          Run R8                Run R7, pass B
=============================== ===================== ==========================
synth_cells                     48,068                48,068
Setup, func, SS / TT / FF       +15.8 / +234.9 /      +25.4 / +236.4 / +305.3 ps
                                +304.2 ps
Setup, shift, SS                +2.33 ns              +2.39 ns
Hold, func and shift, SS        +11.2 ps              +16.9 ps
Hold, TT                        +11.1 ps              +10.6 ps
Hold, FF                        +4.9 ps               +5.0 ps
Clock slew at TT                53.4 ps, 0 pins over  81.9 ps, 6 pins
Data slew at SS                 0.275 ns, 0 pins over 0.337 ns, 3 pins
Port skew, clk, SS              35.0 ps               44.2 ps
Power, TT, workload             68.90 mW              68.85 mW
Static drop, VDD / VSS          1.31% / 1.18%         1.31% / 1.16%
die_area_um2                    41,225.2              41,225.2
cell_area_um2                   8,307.3               8,280.7
DRC, LVS, routing, gatesim,     pass                  pass
equivalence
=============================== ===================== ==========================

Worst paths, from the sign-off report::

    setup/func/SS   +0.015798 ns  u_gather/u_reorder_buffer/head_beat[2]$_SDFFE_PP0P_/QN
                                  to u_gather/u_scheduler/read_address[6]$_DFF_P_/D
    setup/func/TT   +0.23494 ns   gather_ready to u_gather/u_output/u_output_gate/u_cell/ENA
    setup/func/FF   +0.30423 ns   gather_ready to u_gather/u_output/u_output_gate/u_cell/ENA
    setup/shift/SS  +2.3337 ns    scan_en to u_gather/u_scheduler/group_address[9]$_DFF_P_/SE
    hold/func/SS    +0.011178 ns  load_data[117] to u_gather/u_payload_loader/input_data[117]$_DFF_P_/D
    hold/func/TT    +0.011054 ns  scan_in[7] to u_apb_registers/u_report_crossing/report_held[2]$_SDFFE_PP0P_/SI
    hold/func/FF    +0.004861 ns  load_data[138] to u_gather/u_payload_loader/input_data[138]$_DFF_P_/D
    hold/shift/FF   +0.004861 ns  (the same path)

The worst clock pin at TT is now a bank 5 write register, 53.4 ps, under
a buffer of the bank write clock's tree that stands 55 um from its nine
registers (55.7 ps at SS in run R7, estimated 63.4 ps at the clock stage).
The split leaves of the payload loader no longer lead. The worst data slew
at SS is 0.275 ns, at a payload loader input register.

5. Own Checks
=============

The project's own checks of run R8 are listed below.

==================== ======= =====================================================
Check                Result  Figure
==================== ======= =====================================================
X check              PASS    fails as planted
Scan shift           PASS    all eight chains of final.v, each entered through
                             its port buffer; fails on both cases
SLVT share           PASS    0.0% of 57,779 instances (27 SLVT cells)
Floorplan and chains PASS    fails on its planted cases
Layer RC             PASS    every layer within 7.2% (M6 C +7.2%)
Global-route slack   FAIL    6 of 500 endpoints beyond 40 ps (-45.0 to +42.3 ps)
Stage margins        PASS    placement 18.3, tree 61.3, global route 53.9 ps
Clock tree           PASS    clk skew 96.1 ps at SS (limit 100), 69.3 ps at FF
                             (limit 70); pclk 11.4 and 7.8 ps
Hand-off views       PASS    828 ports against the abstract, three models and both
                             SDCs, none failed; fails on its three planted cases
==================== ======= =====================================================

``make signoff`` exits with an error because one own check failed.

The ``clk`` tree's earliest register at SS and FF is a free merge leaf
register (``g_leaf[5]`` ``pending``), its latest a bank 0 write register;
the payload loader's split leaves no longer set it. The skew at FF, 69.3
ps against 70, leaves little room. The global-route slack check and its
causes are in correlation_r8.rst.

6. Sign-off Again (Pass B)
==========================

A second ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean
checkout of a later commit (records only) over run R8's build folder,
where every stage from synthesis to the hand-off views came unchanged by
content, so that the sign-off run and the own checks ran afresh. Beside
it, ``signoff run signoff/sort_slice.toml --release`` ran on the same
build from another clean checkout, into a folder of its own. That commit
was to be release 1.0; it did not reach this history, and release 1.0 is
declared on run R9 instead (route_r9.rst).

===================================== =====================================================
Run                                   Verdict
===================================== =====================================================
Pass B, sign-off with ``--record``    SIGNOFF PASS, 27 passed; the recorded figures equal
                                      run R8's (runs/signoff.csv unchanged)
Release bars (``--release``)          SIGNOFF PASS, 28 passed (record among them: the 16
                                      figures compared with runs/signoff.csv)
Pass B, own checks                    as in run R8: every check and its planted
                                      failure passes but the global-route slack
                                      check (6 of 500 beyond 40 ps), the one row of
                                      signoff/pending; ``make signoff`` exits with
                                      an error for it
===================================== =====================================================

Both runs noted what they left out, among other notes: the DRC deck ran
on 89 of the die's 441 windows and judged none of the 37,796 markers in
the 17 rules that stock blocks break too; nets with a non-default rule
were held to the LEF's spacing, not to the rule's; the kit has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted; equivalence was compared with ``scan_en`` and
``test_mode`` at 0, without the scan outputs; power leaves out glitches;
two control mutants of the tie resolver's slot 7 compare survive (draws
94 and 107), argued equivalent in run M4 (mutants_m4.rst) by a proof that
is not among the project's checks; paths through the SRAMs and their
power and drop are estimates, from typical-only views.
