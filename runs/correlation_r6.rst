..
   ------------------------------------------------------------------
   correlation_r6.rst    Estimate against extraction on run R6
   ------------------------------------------------------------------

==========================================
Run R6: Correlation and Stage Margins
==========================================

1. Layer RC
===========

The flow estimates wires with the per-layer unit R and C of
flow/layer_rc.tcl, fitted to run R4's extraction by scripts/correlate_rc.py.
The layer RC check (``make rc-check``) fitted unit R and C again to the
OpenRCX extraction of run R6's routed block, over 57,690 nets. The table
below is its report. Every layer with at least 0.5% of the wire is within
the 10% limit, and M7's capacitance, 10.7% high against run R4, is now
5.6% low.

====== ====== ========= ========= ====== ========= ========= ======
Layer  Share  R flow    R extr    R diff C flow    C extr    C diff
              (ohm/um)  (ohm/um)         (fF/um)   (fF/um)
====== ====== ========= ========= ====== ========= ========= ======
M2     22.0%  30.952    31.057    -0.3%  0.1796    0.1785    +0.6%
M3     34.5%  32.016    31.984    +0.1%  0.1609    0.1601    +0.5%
M4     19.9%  18.200    18.171    +0.2%  0.1883    0.1847    +2.0%
M5     9.6%   19.086    19.095    -0.0%  0.1512    0.1503    +0.6%
M6     13.5%  11.926    11.932    -0.1%  0.1935    0.1829    +5.8%
M7     0.6%   12.572    12.521    +0.4%  0.1698    0.1799    -5.6%
====== ====== ========= ========= ====== ========= ========= ======

2. Global Route Against Extraction
==================================

The global-route slack check (``make slack-check``) compares the setup
slack at SS of the 500 worst extracted endpoints with the same endpoints'
slack on the globally routed block. The spread is listed below.

======================== ===============
Figure                   Run R6
======================== ===============
WNS, estimate            50.2 ps
WNS, extracted           11.7 ps
Mean difference          -5.5 ps
Standard deviation       19.6 ps
5% to 95%                -35.1 to +24.4 ps
Range                    -74.3 to +49.7 ps
Beyond 40 ps             17 of 500
======================== ===============

The check fails. The estimate is pessimistic by 60 to 74 ps at the clock
gate enables and fill registers of merge leaf 6 and optimistic by up to
50 ps at the scheduler's read address registers. The same two classes
led run R4's outliers (leaf 0 there), while the layer RC now agrees, so
the cause is not the wire's unit RC. The clock arrivals at the gates and
at the run buffers' SRAMs, whose data the fill registers take, are the
first suspect, and the gathered output (``gather_data[225]``, +44.7 ps)
the second.

3. Stage Margins
================

The margins were derived in run K1 as the largest optimism of each
stage's estimate over the 50 worst extracted endpoints: -50 ps for the
placed slack with ideal clocks, and 50 ps after the tree and at global
route. Each stage's slack against its margin on run R6 is listed below,
from the margin check (``make margin-check``), which passes.

========= =========== ========== =============== ==========
Stage     WNS (ps)    Margin     Extracted (ps)  Drop (ps)
========= =========== ========== =============== ==========
Placement 18.3        -50        11.7            6.6
Tree      52.1        50         11.7            40.4
Global    50.2        50         11.7            38.5
========= =========== ========== =============== ==========

The drop from global route to extraction (38.5 ps) stays inside the 50 ps
margin, so the margins hold on this block. Hold is not part of the margin
check. Hold at FF fell from +6.1 ps after the tree to -27.3 ps at global
route and -44.7 ps extracted, a drop of 50.8 ps.
