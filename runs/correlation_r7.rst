..
   ------------------------------------------------------------------
   correlation_r7.rst    Estimate against extraction on run R7
   ------------------------------------------------------------------

==========================================
Run R7: Correlation and Stage Margins
==========================================

The figures are from the project's own checks of run R7, pass B
(``make signoff`` at commit 2cc23e6), on its routed and extracted block.

1. Layer RC
===========

The flow estimates wires with the per-layer unit R and C of
flow/layer_rc.tcl, fitted to run R4's extraction by scripts/correlate_rc.py.
The layer RC check (``make rc-check``) fitted unit R and C again to the
OpenRCX extraction of run R7's routed block, over 58,831 nets (R squared
1.000 for resistance, 0.974 for capacitance). Every layer with at least
0.5% of the wire is within the 10% limit, and the check passes.

====== ====== ========= ========= ====== ========= ========= ======
Layer  Share  R flow    R extr    R diff C flow    C extr    C diff
              (ohm/um)  (ohm/um)         (fF/um)   (fF/um)
====== ====== ========= ========= ====== ========= ========= ======
M2     21.9%  30.952    31.077    -0.4%  0.1796    0.1785    +0.6%
M3     34.3%  32.016    31.985    +0.1%  0.1609    0.1604    +0.3%
M4     20.1%  18.200    18.175    +0.1%  0.1883    0.1863    +1.1%
M5     9.6%   19.086    19.090    -0.0%  0.1512    0.1485    +1.8%
M6     13.4%  11.926    11.936    -0.1%  0.1935    0.1808    +7.0%
M7     0.6%   12.572    12.572    -0.0%  0.1698    0.1672    +1.6%
====== ====== ========= ========= ====== ========= ========= ======

2. Global Route Against Extraction
==================================

The global-route slack check (``make slack-check``) compares the setup
slack at SS of the 500 worst extracted endpoints with the same endpoints'
slack on the globally routed block (``5_grt.odb``, after its hold repair).

======================== =============== ===============
Figure                   Run R7          Run R6
======================== =============== ===============
WNS, estimate            50.1 ps         50.2 ps
WNS, extracted           25.4 ps         11.7 ps
Mean difference          -6.3 ps         -5.5 ps
Standard deviation       17.5 ps         19.6 ps
5% to 95%                -43.6 to +18.0  -35.1 to +24.4
Range                    -61.9 to +32.7  -74.3 to +49.7
Beyond 40 ps             34 of 500       17 of 500
======================== =============== ===============

The check fails. Every endpoint beyond 40 ps that the check lists is in
the merge leaves, where the estimate is pessimistic: the clock-gate
enables of the leaf slots (worst ``g_leaf[1].u_leaf/g_slot[2]``, 132.6 ps
estimated against 194.5 ps extracted) and the leaves' occupancy, fill and
read-request registers. The optimistic side, led by the scheduler's read
address and tag registers, now stays within +32.7 ps. The layer RC agrees,
so the unit RC of the wires is not the cause.

The worst of them was timed again at SS with the functional constraints,
once on the global route's parasitics (``5_grt.odb``) and once on the
extraction (``final.odb``), both after the build. The clock is not the
cause: the launching register's clock arrives 28.6 ps later in the
estimate, and the gate's clock pin 23.2 ps later, so the clocks account
for 5.4 ps of the 61.9. The data path takes 55.9 ps of it, spread over its
cells, because the estimate loads the nets more heavily than the
extraction finds::

                                            global route   extracted
    out_entry[21]/QN (SDFHx1)  load, delay   15.8 fF 149.4   13.3 fF 135.6 ps
    g_node[4] _1401_ (AND2x2)   load, delay    6.1 fF  44.0    3.8 fF  38.7 ps
    g_leaf[1] _2736_ (NAND2x1)  load, delay    5.2 fF  37.5    3.9 fF  30.3 ps
    clk port net                load           10.4 fF         6.6 fF
    data arrival at the gate's ENA             1277.2 ps       1192.7 ps
    slack                                      132.6 ps        194.5 ps

Short nets inside the merge tree carry 20 to 60% more capacitance in the
global route's estimate than in the extraction, so the next step is the
global route's wire length on short nets (its length per gcell against
the routed length), not the clock.

3. Stage Margins
================

The margins were derived in run K1 as the largest optimism of each
stage's estimate over the 50 worst extracted endpoints: -50 ps for the
placed slack with ideal clocks, and 50 ps after the tree and at global
route. Each stage's slack against its margin on run R7 is listed below,
from the margin check (``make margin-check``), which passes.

========= =========== ========== =============== ==========
Stage     WNS (ps)    Margin     Extracted (ps)  Drop (ps)
========= =========== ========== =============== ==========
Placement 18.3        -50        25.4            -7.1
Tree      58.3        50         25.4            32.9
Global    50.1        50         25.4            24.7
========= =========== ========== =============== ==========

The drop from global route to extraction (24.7 ps) stays inside the 50 ps
margin, so the margins hold on this block. Hold, which the margin check
does not cover, went from +9.4 ps at FF after the tree to +14.4 ps at
global route (after its repair with a 15 ps margin) and -3.1 ps extracted,
a drop of 17.5 ps from global route to extraction; the engineering change
stage's swaps took it to +5.0 ps.
