..
   ------------------------------------------------------------------
   route_r3.rst    Runs R2 and R3, correlated RC and the repair on the routed block
   ------------------------------------------------------------------

===================================
Runs R2 and R3: Second Routed Block
===================================

1. Runs
=======

Both runs built the block from a clean checkout with ``make signoff`` on
eight threads, on a machine without earlier build results.

====== ======= ==============================================================
Run    Commit  Change against run R1
====== ======= ==============================================================
R2     f68ca94 Wire RC per layer from the extraction of run R1's routed block
               (flow/layer_rc.tcl), clocks known to global route, filler of
               every flavour
R3     514a882 As R2, with ``pready`` from a register (LR-1), hold kept on
               the reset pins in the repair constraints (LR-2), and a repair
               stage on the extracted routed block
====== ======= ==============================================================

Run R2 was stopped in detailed routing once run R3 was under way, since R3
differed from it only by the RTL and constraint fixes.

2. Correlated RC
================

The platform's unit resistance on M2 was 33% above the value that run R1's
extraction gave, and M3 and M4 were 12% and 11% high. With the fitted
values, the wire average for signals rises from 32 to 46 ohm/um, placed
setup reads worse than in run P5, and global route reads better::

    P5 (platform RC)   placed  wns  -78.2 ps
    R2 (fitted RC)     placed  wns -119.4 ps
    R2                 global  wns   62.4 ps   (R1: 40.6 ps)

3. Results
==========

The table gives setup and hold at SS and the worse hold of SS and FF after
each stage of run R3, in ps.

================== ======== ========== ========== ======== ==========
Stage              WNS SS   Hold SS    Hold FF    Cells    Other
================== ======== ========== ========== ======== ==========
Placement          -117.9   -          -          -        ideal clocks
Clock tree, repair 60.0     10.2       2.3        57,857   10,587 hold buffers
Global route       57.1     -13.5      -27.1      57,877   overflow 0
Detailed route     -        -          -          -        0 violations, 2 h 0 min
Extracted          25.8     -31.8      -25.3      -        THS -1.34 ns at FF
================== ======== ========== ========== ======== ==========

Detailed routing converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 16215.
    [INFO DRT-0199]   Number of violations = 2664.
    [INFO DRT-0199]   Number of violations = 1859.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 0.

4. Repair on the Routed Block
=============================

The new stage extracted the routed block with OpenRCX, read it at both
corners and repaired it, then legalized the new cells with every other cell
locked, removed the wires of every net on a changed cell and routed those
nets again::

    [INFO RSZ-0046] Found 807 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 556 hold buffers.
    eco: 598 cells added, 30 resized, 0 moved, 0 removed; 1218 nets to route again
    [INFO GRT-0009] rerouting 1085 nets.
        Completing 30% with 671851 violations.

The global router had guides for the rerouted nets alone, and the detailed
router then routed the whole block again in its first pass. The stage was
stopped. It now extracts the routed block and reports its timing without
repair, and hold after routing stays open.

5. Not Closed
=============

- Hold after routing, -25.3 ps at FF and -31.8 ps at SS, with no repair
  after the global route.
- The repair on the routed block needs guides for every net before its
  incremental route, or a full detailed route after it (two hours here).
- Setup after extraction is 25.8 ps at SS, 31 ps below the global route.
- 75 slew limits are missed after global route.
