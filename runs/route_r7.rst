..
   ------------------------------------------------------------------
   route_r7.rst    Sign-off run with hold closed, run R7
   ------------------------------------------------------------------

==========================================
Run R7: Hold Closed, Two Slews Open
==========================================

1. Build
========

Run R7 built the ``FAN_IN`` 7 slice with ``make signoff THREADS=8`` from a
clean checkout of commit 9684278, in one build folder, through detailed
route (10 threads, ``route_threads``); it was stopped there, once the
engineering change stage had been rewritten. Each stage is redone only
when the content of its inputs changes, and the later commits change no
input of the stages from synthesis to detailed route, so the two sign-off
passes below started from clean checkouts of their commits over a copy of
that build folder, and ``make`` took synthesis to detailed route from it
unchanged.

- Pass A, commit 8697370: engineering change stage with hold swaps, final
  stage, the whole sign-off run with ``--record`` and the own checks.
- Pass B: engineering change stage with hold and slew swaps and the final
  stage at commit 914c4d1, then the whole sign-off run with ``--record``
  and the own checks at commit 2cc23e6, which changes the shift
  simulation's clock-gate models and the pending list's text only.

=========== ======== =========== ======== ===========================
Stage       Time     Stage       Time     Note
=========== ======== =========== ======== ===========================
synth       163 s    cts         424 s
floorplan   14 s     grt         841 s    hold repair 494 s of it
pdn         62 s     route       5,305 s  10 threads
scan        4 s      eco         241 s    pass B
place       88 s     final       335 s    pass B
stitch      5 s      sign-off    about 35 min, own checks about 25 min
=========== ======== =========== ======== ===========================

2. Stages
=========

The slack at SS in the functional mode and the hold at the worse corner
are listed below for each stage, from the stage reports.

=================== ======== ======== ========= ======== =========================================
Stage               WNS (ps) Margin   Hold (ps) Cells    Note
=================== ======== ======== ========= ======== =========================================
Placement           18.3     -50      -         -        ideal clocks, overflow 0
Clock tree, repair  58.3     50       9.4 FF    61,641   106 gates at ICGx3, 4,917 hold buffers
Global route        50.1     50       14.4 FF   63,187   1,430 hold buffers at 15 ps, overflow 0
Detailed route      -        -        -         -        0 violations in 8 iterations, 1 h 28 min
Extracted           25.4     -        -3.1 FF   63,187   1 hold miss, 24 slew misses at SS
After the swaps     25.4     -        5.0 FF    63,187   12 hold and 9 slew swaps, 3 slew misses
=================== ======== ======== ========= ======== =========================================

The global route's congestion after the hold repair and the incremental
route of the moved nets::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              560436        202908           36.21%             0 /  0 /  0
    M3              762469        267757           35.12%             0 /  0 /  0
    M4              585947        141464           24.14%             0 /  0 /  0
    M5              662839         81434           12.29%             0 /  0 /  0
    M6              510423        112228           21.99%             0 /  0 /  0
    M7              546603          5239            0.96%             0 /  0 /  0
    Total          3628717        811030           22.35%             0 /  0 /  0

Detailed routing converged on 10 threads in 1 h 28 min (run R6: 2 h 19
min on 8 threads beside another route)::

    [INFO DRT-0199]   Number of violations = 18464.
    [INFO DRT-0199]   Number of violations = 2767.
    [INFO DRT-0199]   Number of violations = 1853.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The engineering change stage of pass B (flow constraints, extracted)::

    Routed, extracted, flow constraints, before the swaps
      slow  wns      25.4  tns         0.0  whs      16.8  ths         0.0 ps
      fast  wns     305.9  tns         0.0  whs      -3.1  ths        -3.1 ps
      limits missed: slew 24  capacitance 0
    Flavour swaps
      SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R                 7
      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R                   5
    Faster drivers on nets over their slew limit
      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL                  8
      SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL                1
    After the swaps
      slow  wns      25.4  tns         0.0  whs      16.8  ths         0.0 ps
      fast  wns     305.9  tns         0.0  whs       5.0  ths         0.0 ps
      limits missed: slew 3  capacitance 0

3. Sign-off
===========

Pass A (commit 8697370, hold swaps only) ended in SIGNOFF FAIL with 24
checks passed: hold passed at every corner in both modes and the scan ports
all had their buffers, so the pending rows for hold and for port buffers
named nothing that failed, which sign-off counts as a failure; clock slew
at TT (81.9 ps at 6 pins) and data slew at SS (0.386 ns at 24 pins) were
open. The rows were removed and the slew repair added to the engineering
change stage.

Pass B ended in SIGNOFF OPEN: 25 checks passed, and clocks and electrical
are open on rows of the pending list. The figures of the run are listed
below, from its report, against run R6.

=============================== ===================== ==========================
Figure                          Run R7, pass B        Run R6
=============================== ===================== ==========================
synth_cells                     48,068                48,068
Setup, func, SS / TT / FF       +25.4 / +236.4 /      +11.7 / +239.7 / +309.0 ps
                                +305.3 ps
Setup, shift, SS                +2.39 ns              +2.27 ns
Hold, func and shift, SS        +16.9 ps              -36.9 ps, 143 ends
Hold, TT                        +10.6 ps              -34.3 ps, 165 ends
Hold, FF                        +5.0 ps               -44.7 ps, 356 ends
Clock slew at TT                81.9 ps, 6 pins       61.3 ps, 8 pins
Data slew at SS                 0.337 ns, 3 pins      0.357 ns, 8 pins
Ports without a buffer          0                     1 (scan_in[7])
Port skew, clk, SS              44.2 ps               45.9 ps
Power, TT, workload             68.85 mW              68.7 mW
Static drop, VDD / VSS          1.31% / 1.16%         1.49% / 1.26%
die_area_um2                    41,225.2              41,225.2
cell_area_um2                   8,280.7               8,195.1
DRC, LVS, routing, gatesim,     pass                  pass
equivalence
=============================== ===================== ==========================

Worst paths of pass B, from the sign-off report::

    setup/func/SS   +0.025421 ns  u_gather/u_reorder_buffer/head_beat[0]$_SDFFE_PP0P_/QN
                                  to u_gather/u_scheduler/read_address[3]$_DFF_P_/D
    setup/shift/SS  +2.3859 ns    scan_en to u_gather/u_scheduler/group_bank[1]$_DFF_P_/SE
    hold/func/SS    +0.01693 ns   run_last to u_run_buffer/capture_last$_DFF_P_/D
    hold/func/TT    +0.010564 ns  scan_in[5] to u_tie_resolver/member_row[122]$_DFFE_PP_/SI
    hold/func/FF    +0.005018 ns  u_gather/u_payload_loader/write_data[121]$_DFF_P_/QN
                                  to u_gather/gen_bank[1].write_word[57]$_DFF_P_/D
    hold/shift/FF   +0.005018 ns  (the same path)

The six clock pins over 60 ps at TT are registers of the payload loader's
input branch (``input_data[73]`` to ``[79]`` but one), all on one leaf
buffer (``BUFx12f``) that drives 20 registers up to 47.3 um away. In the
flow's timing at SS the slew there is 86.8 ps; an SLVT leaf buffer gave
84.4 ps and a ``BUFx16f`` 83.8 ps, so the wire sets it, and only a smaller
cluster (a new tree and route) mends it. Resizing the clock gates to
``ICGx3`` did not: the gate drives its branch's first buffer, not this
leaf.

The data-slew net left is the payload loader's write data bit 6, from its
inverter (now SLVT) to bank 0 and bank 4: 0.337 ns at bank 4's write
register. The global route had every such net inside the repair's 20%
margin, and the routed nets came out up to 66 ps over the limit before the
swaps.

4. Own Checks
=============

The project's own checks of pass B are listed below.

==================== ======= =====================================================
Check                Result  Figure
==================== ======= =====================================================
X check              PASS    fails as planted
Scan shift           PASS    all eight chains of final.v, each entered through
                             its port buffer; fails on both cases
SLVT share           PASS    0.1% of 57,535 instances (30 SLVT cells)
Floorplan and chains PASS    fails on its planted cases
Layer RC             PASS    every layer within 7.0% (M6 C +7.0%)
Global-route slack   FAIL    34 of 500 endpoints beyond 40 ps (-61.9 to +32.7 ps)
Stage margins        PASS    placement 18.3, tree 58.3, global route 50.1 ps
Clock tree           FAIL    clk skew 100.1 ps at SS (limit 100), 67.8 ps at FF
                             (limit 70); pclk 11.3 and 7.8 ps
Hand-off views       PASS    828 ports against the abstract, three models and both
                             SDCs, none failed; fails on its three planted cases
==================== ======= =====================================================

Pass A's own checks failed the scan shift: the simulation had a model of
the RTL's ``ICGx1`` only and stopped at the first ``ICGx3``. Pass B's
commit gives it a model of each drive that the flow places.

The ``clk`` skew at SS is set by the same leaf that breaks the clock slew
at TT: its latest register, ``input_data[74]``, arrives at 386.3 ps, and
the earliest register, a free merge leaf register, at 286.2 ps.

5. Next
=======

- Split the payload loader's input-branch leaf (a smaller clock cluster
  for gated branches, or a leaf buffer placed at the cluster's centre),
  which bears on the clock slew at TT and the ``clk`` skew at SS; it
  needs a new tree and route.
- Drive the write data of banks 0 and 4 from a stronger inverter or a
  buffer near the row before routing (the global route held the net
  within its margin, the routed net did not).
- The merge leaves' pessimistic estimate: the global route's estimate
  loads short nets of the merge tree with 20 to 60% more capacitance than
  the extraction (runs/correlation_r7.rst); compare its wire length per
  net with the routed length.
