..
   ------------------------------------------------------------------
   route_r6.rst    First whole sign-off run at fan-in 7
   ------------------------------------------------------------------

====================================
Run R6: First Sign-off at Fan-in 7
====================================

1. Build
========

Run R6 built the ``FAN_IN`` 7 slice with ``make`` from a clean checkout,
on eight threads, in one build folder. Synthesis to the scan stitch ran at
commit b947a64. The clock stage then gained each SRAM's own leaf buffer,
and the clock tree, global route and detailed route ran at commit 0e6619f.
The engineering change stage (extraction and report only), the final stage,
the whole sign-off run with ``--record`` and the project's own checks ran
with ``make signoff`` at commit 872027c, which changes no stage script. The
stage times are listed below.

=========== ======== =========== ======== ===========
Stage       Time     Stage       Time     Total
=========== ======== =========== ======== ===========
synth       203 s    cts         679 s
floorplan   18 s     grt         395 s
pdn         69 s     route       8,344 s
place       142 s    eco, final  about 8 min
stitch      8 s      sign-off    about 40 min  about 3 h 40 min
=========== ======== =========== ======== ===========

2. Stages
=========

The slack at SS in the functional mode and the hold at the worse corner
are listed below for each stage, from the stage reports.

=================== ======== ======== ========= ======== =====================================
Stage               WNS (ps) Margin   Hold (ps) Cells    Note
=================== ======== ======== ========= ======== =====================================
Placement           18.3     -50      -         -        ideal clocks, overflow 0
Clock tree, repair  52.1     50       6.1 FF    61,915   5,194 hold buffers, 203 delay buffers
Global route        50.2     50       -29.6 SS  62,046   overflow 0, hold not repaired
Detailed route      -        -        -         -        0 violations in 7 iterations, 2 h 19 min
Extracted           11.7     -        -44.7 FF  62,046   8 slew misses at SS
=================== ======== ======== ========= ======== =====================================

The clock stage balanced 87 of the 106 gated branches with 202 delay
buffers (18.7 ps each, measured) and the free tree with one, so that the
branches' mean arrivals at SS lay within -18.7 to +9.8 ps of the free
registers' median in its estimate (-42.4 to +53.5 ps before). Each SRAM
got a leaf buffer of its own, and the SRAMs were clocked at 362 to 405 ps
in the estimate.

Detailed routing converged as below and took 2 h 19 min, longer than run
R4's 1 h 51 min for 17% more cells::

    [INFO DRT-0199]   Number of violations = 18627.
    [INFO DRT-0199]   Number of violations = 2644.
    [INFO DRT-0199]   Number of violations = 1719.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

3. Sign-off
===========

The whole sign-off run ended in SIGNOFF FAIL: 22 checks passed, crossings
and goals failed, and slack, clocks and electrical failed on items that
the pending list named from run R4 (OPEN). Both failures were mended in
the configuration afterwards and checked again on run R6's build with
``--only crossings,goals,placement``: crossings passed 10 of 10 items, and
the die area goal passed.

- Crossings: with ``scan_en`` free in the ``shift`` mode, the reset muxes
  in front of the D pins are live, and test mode takes each reset pin past
  its synchronizers into both domains (142 crossings). They are now listed
  for the ``shift`` mode under scheme ``other``, with the tester's rule.
- Goals: the die area (41,225.24 um2) exceeded the goal written as
  41,225.2. The goal is now 41,225.25 um2, the bounding box of the 53%
  outline.

The figures of the run are listed below, from its report.

=============================== ==================== ==========================
Figure                          Run R6               Run R4
=============================== ==================== ==========================
synth_cells                     48,068               39,862
placed_cells                    56,394               -
Setup, func, SS / TT / FF       +11.7 / +239.7 /     +28.8 at SS
                                +309.0 ps
Setup, shift, SS                +2.27 ns             -
Hold, func and shift, SS        -36.9 ps, 143 ends   -19.7 ps, 3 ends
Hold, TT                        -34.3 ps, 165 ends   -20.7 ps, 11 ends
Hold, FF                        -44.7 ps, 356 ends   -31.5 ps, 260 ends
Clock slew at TT                61.3 ps, 8 pins      66.4 ps, 39 pins
Data slew at SS                 0.357 ns, 8 pins     0.439 ns, 183 pins
Ports without a buffer          1 (scan_in[7])       36
Port skew, clk, SS              45.9 ps              42.2 ps
Power, TT, workload             68.7 mW              -
Static drop, worst rail         1.49% (10.4 mV)      passes
die_area_um2                    41,225.2             38,635.8
DRC, LVS, routing, gatesim      pass                 pass
=============================== ==================== ==========================

The worst hold path at SS runs from ``load_data[145]`` through its port
buffer into the payload loader's input register, whose gated branch
arrives at 406.8 ps, 84 ps after the mean arrival that the port budget
counts from::

    260.5 ^ u_gather/u_payload_loader/u_input_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
            slew 119.5 ps, 7.6 fF
    406.8 ^ u_gather/u_payload_loader/input_data[145]$_DFF_P_/CLK
    -35.3   slack (VIOLATED)

The worst at FF runs from the payload loader's write data to a bank's
write register, whose write gate had two delay buffers from the clock
stage's balancing. In the estimate before routing both branches were
early, and after routing the write gates' branches came out late. Each
``ICGx1`` drives the whole of its branch's first net, so its output slews
up to 119.5 ps, and its delay depends on a wire that the placement
estimate does not see. The eight clock pins over 60 ps at TT are all in
the payload loader's input branch. The eight data slew misses are the
write data of banks 1 and 5, driven across the bank row from the loader.

``scan_in[7]`` has no port buffer, because the scan ports are joined to
the chains in the stitch, after the placement stage buffers the ports.

4. Own Checks
=============

The project's own checks on run R6 are listed below.

==================== ======= =====================================================
Check                Result  Figure
==================== ======= =====================================================
X check              PASS    fails as planted
Scan shift           PASS    all eight chains of final.v; fails on both cases
SLVT share           PASS    0.0% of 56,394 instances (27 SLVT cells)
Floorplan and chains PASS    fails on its planted cases
Layer RC             PASS    every layer within 5.8% (M6 C +5.8%, M7 C -5.6%)
Global-route slack   FAIL    17 of 500 endpoints beyond 40 ps (-74.3 to +49.7 ps)
Stage margins        PASS    placement 18.3, tree 52.1, global route 50.2 ps
Clock tree           FAIL    clk skew 111.9 ps at SS and 80.1 ps at FF (limits 100 and 70), latest in a bank write branch; pclk within limits
Hand-off views       PASS    828 ports against the abstract, three models and both SDCs; fails on its three planted cases
==================== ======= =====================================================

Each check's planted case failed as it must.

The global-route estimate is again pessimistic by 60 to 74 ps at the clock
gate enables and fill registers of merge leaves (leaf 6 here, leaf 0 in
run R4), and optimistic by up to 50 ps at the scheduler's read address
registers. The layer RC now agrees with the extraction, so the difference
lies elsewhere: the clock arrival at gates and SRAMs before routing is the
next suspect, since the leaf's SRAM launches its fill data.

5. Hold Repair on the Routed Block
==================================

The hold repair stage (``make eco-hold``) was tried on run R4's routed
block. Its extraction on copies of the wires kept all 76,226 of the
router's patches, the routed block's guides served the incremental global
route (48,849 nets), and hold repair inserted 338 cells for +5.0 ps in the
session's estimate. The incremental detailed route then visited every tile
in each pass: pass 0 took 40 minutes and left 2,276 violations, and pass 1
was stopped after 37 minutes, so the stage would take longer than the
first route. It stays outside ``make signoff`` until it is faster.

6. Next
=======

- Clock gates: drive the gated branches with a stronger gate, or place the
  branch's first buffer at the gate, and balance the branches on routed
  clock wires rather than on the placement estimate.
- Hold: repair on the routed block by cell swaps that keep the routing,
  or make the incremental route cheaper.
- Data slew on the bank write data, and a port buffer for the scan ports
  in the stitch.
