..
   ------------------------------------------------------------------
   route_r1.rst    First clock tree, global and detailed route
   ------------------------------------------------------------------

==============================
Run R1: Clock Tree and Routing
==============================

1. Run
======

The stages after placement (clock tree, global route, detailed route and
finishing) ran for the first time, on eight threads, on the netlist with
the suffix batch ports and scan chains stitched by placement. The
constraints for repair are the functional ones with ``scan_en`` and
``test_mode`` free. Placed WNS at SS was -78.2 ps.

2. Constraints for Repair
=========================

With both test inputs free, four kinds of path appeared that no repair can
or should close, and the first tree read -38 ns of setup slack at SS. Each
was given its own exception in the flow constraints.

============================================ =================================== ===================
Path                                         Cause                               Slack after tree
============================================ =================================== ===================
``scan_en`` to 8,700 SE pins                 Net left unbuffered by placement,   -38,310 ps
                                             whose repair saw it held at 0
``scan_en`` to every SE pin, buffered        1.25 ns period against the 10 ns    -4,954 ps
                                             shift clock of the mode
``rst_n`` through the synchronizer bypass    One-period bound of the first stage -522 ps
``presetn`` through the bypass to ``pready`` No register between the two ports   -280 ps
============================================ =================================== ===================

The first is mended by ``repair_design`` right after the tree, which added
418 buffers on 59 nets. ``scan_en`` gets the shift period as a multicycle
path, and ``rst_n`` the shift period as its bound. The last path has no
time in the shift mode either, since each port takes half of the 10 ns
period, so it is left to the shift mode (see section 6).

3. Clock Tree
=============

The SRAM clock pins are taken off the clock net before the tree is built
and connected to the nearest leaf of the register tree after it. The tree
builder put the 88 clock gates on a tree of their own and five delay
buffers ahead of the register tree. The register arrivals at SS, midway
between early and late, are listed below.

=============================== ========== ========= =========
Registers                       Mean (ps)  Min (ps)  Max (ps)
=============================== ========== ========= =========
Behind a clock gate (6,487)     334.4      292.2     371.2
On the register tree (2,097)    351.7      332.6     373.6
=============================== ========== ========= =========

With 5% derates on a 350 ps tree, the two groups are up to 110 ps apart on
a hold check, and scan shift paths have only a clock-to-output delay
(about 56 ps) to cover it. The mode options of the tree builder did not
help: ``-balance_levels`` gave the same tree, and
``-no_insertion_delay`` moved the free registers to 221 ps against 339 ps
behind the gates.

4. Hold Repair at the Tree
==========================

The hold census after the tree, with 15 ps of margin, is listed below.

================== ========== =================
Endpoint           Count      Mean slack (ps)
================== ========== =================
SI                 4,643      0.4
D                  1,241      -6.2
SRAM ``wd_in``     731        -51.4
SE                 115        -2.1
SRAM ``addr_in``   105        -17.7
================== ========== =================

Three trials were run, and the last one was kept.

=================================== ============== ============ =====================
Trial                               Hold buffers   WHS SS / FF  Result
=================================== ============== ============ =====================
Margin 15 ps, 15% buffer limit      7,064          -59.5 ps     RSZ-0060, limit hit
SRAM clock one level above leaves   (stopped)      -226.9 ps    Leaf slew 132 ps
Margin 10 ps, 30% buffer limit      10,242         +15.5 / -1.3 Kept
=================================== ============== ============ =====================

Moving the SRAM clocks one level up loaded that net with the wires to four
macros, and its 19 leaf buffers slowed from 71 to 213 ps. The kept run
ends as follows.

::

    cells 57320  design area 16570.0 um2  utilization 45.0%
    slow  wns      59.8  tns         0.0  whs      15.5  ths         0.0 ps
    fast  wns     277.6  tns         0.0  whs      -1.3  ths        -1.3 ps

5. Global Route
===============

The global route has no overflow, with 34% of M2 and 32% of M3 in use.
Setup repair on the routed parasitics added 53 buffers for slew and sized
23 cells.

::

    route overflow 0 (0 horizontal, 0 vertical)
    Routed, before repair
      slow  wns      11.7  tns         0.0  whs      -4.9  ths        -4.9 ps
      fast  wns     285.5  tns         0.0  whs     -13.3  ths      -232.7 ps
    Final
      slow  wns      26.3  tns         0.0  whs     -20.6  ths       -45.1 ps
      fast  wns     284.3  tns         0.0  whs     -28.0  ths     -1289.7 ps

Hold repair at this stage stalled in every run. After 60 iterations it
spent more than ten minutes on one iteration without a line of output,
three times, with 10 ps and with 5 ps of margin, inside and outside an
incremental route. ``-max_iterations`` did not stop it. On its own, without
the setup pass, it reached 150 iterations, but total hold slack stayed at
-11 ps while buffers were still added on ``u_bank_5`` inputs. Hold is
therefore repaired only at the clock tree in this run, and the routed
stages report it.

6. Detailed Route
=================

Detailed routing on 8 threads left 16,480 violations after its first pass
(about 80 minutes), 2,895 after the first optimization iteration, 2,050
after the second and 145 after the third. The stage's two-hour time limit
stopped it early in the fourth iteration, so the run has no routed
database, fill, GDS or sign-off run::

    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0195] Start 4th optimization iteration.
    rc=124 7202 s

Most markers of the first pass were M2 end-of-line and short violations at
pin access. The next run holds back more of the lower layers in global
routing, and the hold buffers of section 4 add to the crowding there.

7. Not Closed
=============

- Hold at FF after global route is -28.0 ps (THS -1.29 ns). The next run
  needs a hold repair that converges after routing, or more margin at the
  tree.
- Setup at global route is 26.3 ps, below the stated 40 ps margin.
- Detailed routing did not finish within the stage's two-hour limit.
- 119 slew limits are still missed after global route. The nets were not
  examined.
- ``presetn`` reaches ``pready`` through the APB synchronizer's bypass with
  no register between them, and the shift mode gives each port 5 ns of
  its 10 ns period. The path cannot meet that budget and must be settled in
  the shift mode's constraints or the RTL.
- In the shift mode ``rst_n`` has a hold check through the same bypass,
  which the flow constraints do not repair, because the functional
  constraints set ``rst_n`` false for hold.
