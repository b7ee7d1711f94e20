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
(27 minutes), 2,895 after the first optimization iteration, 2,050 after
the second and 145 after the third. A two-hour time limit on the run
stopped it early in the fourth iteration::

    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0195] Start 4th optimization iteration.
    rc=124 7202 s

Most markers of the first pass were M2 end-of-line and short violations at
pin access.

=============== ===== ===== ===== ===== ===== =====
Marker          M2    M3    M4    M5    M6    Vias
=============== ===== ===== ===== ===== ===== =====
End-of-line     6,057 754   632   56    4     0
Short           1,622 384   368   62    112   101
Spacing         461   876   454   81    17    385
=============== ===== ===== ===== ===== ===== =====

A global route that held back 50% of M2 and 35% of M3, in place of 25%,
was still removing overflow after 21 extra rounds (eight minutes) and was
stopped. The adjustment stays at 25%.

7. Second Route
===============

The global route of section 5 ran without constraints, so the router
found no clock nets and routed the clock tree on M2 to M7 as signal nets.
The constraints are now read before the route, and the 1,094 clock nets
stay on M4 to M7. With the same placement, setup after global route rose
from 26.3 to 40.6 ps.

::

    [INFO GRT-0019] Found 1094 clock nets.
    Final
      slow  wns      40.6  tns         0.0  whs      -3.1  ths        -5.5 ps
      fast  wns     283.2  tns         0.0  whs     -18.8  ths     -1035.8 ps

Detailed routing then converged in 2 h 8 min, with no limit on the run::

    [INFO DRT-0199]   Number of violations = 16905.
    [INFO DRT-0199]   Number of violations = 2545.
    [INFO DRT-0199]   Number of violations = 1916.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Finishing placed 329,123 fillers and streamed the GDS. Its cut shapes
match the database on V2 to V8, and V1 carries 131,007 more from the cell
layouts. The timing below is extracted with OpenRCX and read at both
corners with the flow constraints.

================================ ============ ============
Figure                           SS           FF
================================ ============ ============
WNS                              10.7 ps      280.1 ps
Worst hold slack                 -7.8 ps      -22.3 ps
Total hold slack                 -17.0 ps     -1,519.9 ps
``clk`` latency, early to late   234-401 ps   143-260 ps
================================ ============ ============

To see the stream check fail, the same database was streamed with the
platform's own technology file, whose relative LEF path does not resolve
from the build folder. KLayout warned about each via and the stage
stopped. With the warnings passed over, the cut count check stopped it
too::

    cut layer V2  database   336509  GDS    37092
    ERROR: the GDS lacks vias on V3, V1, V2, V4, V5, V6

8. Not Closed
=============

- Hold after routing is -22.3 ps at FF (THS -1.52 ns). Hold repair after
  the clock tree needs to converge, or the tree needs more hold margin.
- Setup after routing is 10.7 ps at SS, below the margin of every stage.
- The ``clk`` latency spread of 167 ps at SS (117 ps at FF), early to late
  with derates and SRAM clock pins included, is above the stated skew
  limits of 100 and 70 ps. The latest pin is
  ``u_index_buffer/u_sram_0/u_macro/clk``.
- 219 slew limits are missed after routing. The nets were not examined.
- ``presetn`` reaches ``pready`` through the APB synchronizer's bypass with
  no register between them, and the shift mode gives each port 5 ns of
  its 10 ns period. The path cannot meet that budget and must be settled in
  the shift mode's constraints or the RTL.
- In the shift mode ``rst_n`` has a hold check through the same bypass,
  which the flow constraints do not repair, because the functional
  constraints set ``rst_n`` false for hold.
- No sign-off run was made on this layout.
