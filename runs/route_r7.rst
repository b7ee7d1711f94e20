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
