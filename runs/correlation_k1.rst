..
   ------------------------------------------------------------------
   correlation_k1.rst    Layer RC and slack correlation of run R4
   ------------------------------------------------------------------

=========================================
Run K1: Correlation and Stage Margins
=========================================

1. Runs
=======

The routed block of run R4 (commit d7d21ac) was extracted with OpenRCX and
the platform's extraction rules, and compared with what each earlier stage
estimated. ``make rc-check`` compares unit R and C per layer, and
``make slack-correlation`` times the 500 worst endpoints of the extracted
block at SS and reads the same endpoints in the placed, clock tree and
global route databases. Both ran on run R4's build folder. The same slack comparison on run R3
gave figures within a few ps of these.

2. Layer RC
===========

The flow estimated wires with the unit R and C per layer that
flow/layer_rc.tcl gave, fitted by ``make layer-rc`` to the extraction of
run R1's routed block. Against run R4's extraction, M2 to M6 agree within
3.6%, and M7, with 0.6% of the wire, is 10.7% high in capacitance::

           layer    share    R flow    R extr    diff   C flow   C extr  error    diff
    PASS   M2       21.0%    31.015    30.952   +0.2%   0.1759   0.1796   0.3%   -2.1%
    PASS   M3       33.4%    32.073    32.016   +0.2%   0.1607   0.1609   0.2%   -0.1%
    PASS   M4       19.7%    18.143    18.200   -0.3%   0.1876   0.1883   0.2%   -0.4%
    PASS   M5        9.4%    19.117    19.086   +0.2%   0.1542   0.1512   0.4%   +2.0%
    PASS   M6       15.9%    11.913    11.926   -0.1%   0.1866   0.1935   0.2%   -3.6%
    FAIL   M7        0.6%    12.553    12.572   -0.1%   0.1881   0.1698   1.6%  +10.7%

M1 carries no routed wire and keeps the platform's values. The file is now
fitted to run R4's extraction (48,849 nets), and is judged again on the
next routed block.

3. Slack
========

The table gives each stage's estimate minus the extracted slack, in ps,
over the 500 worst extracted endpoints and over the 50 worst. A positive
difference means that the stage saw more slack than the routed block has.

========= ======== ========== ============ ========== ==========
Stage     WNS      Mean (500) 5% .. 95%    Mean (50)  Max (50)
========= ======== ========== ============ ========== ==========
Placement -117.9   -25.5      -146 .. +142 -107.2     -52.7
Tree      60.4     -11.7      -61 .. +21   +16.9      +44.1
Global    45.8     +5.8       -27 .. +31   +25.5      +41.5
Extracted 28.8     -          -            -          -
========= ======== ========== ============ ========== ==========

The worst extracted paths all end in the gather's scheduler
(``read_valid``, ``read_tag``, ``row_valid``), where the tree and the
global route read 25 to 45 ps more slack than the extraction::

     extracted  estimated     diff  worst endpoints
          28.8       61.7    +32.9  u_gather/u_scheduler/read_valid[7]$_SDFF_PP0_/D

Placement times ideal clocks and reads the same paths 53 to 174 ps worse
than the routed block, so it needs no margin of its own for them. The
largest differences over all 500 endpoints come from scan outputs and
clock-gate enables, whose paths the tree and the scan stitch change.

The global-route slack of the 500 worst endpoints should lie within 40 ps
of the extracted slack. It lies between -71.5 and +48.3 ps, and 21
endpoints are beyond the limit, most of them clock-gate enables and merge
leaf registers where the estimate is pessimistic. The stage's own report
gives 57.0 ps at global route, against 45.8 ps when the saved database is
timed again for the correlation.

4. Stage Margins
================

Each stage must end with the setup slack that its estimate may lose by
the routed block: the largest positive difference over the 50 worst
extracted endpoints, rounded up to 10 ps. The margins so derived, and
each stage of run R4 against them, are given below.

========= ============== ============== ============= =========
Stage     Flow until now Derived (K1)   Run R4 (ps)   Verdict
========= ============== ============== ============= =========
Placement 100            -50            -117.9        Missed
Tree      60             50             60.4          Met
Global    40             50             57.0          Met
========= ============== ============== ============= =========

The derived margins are set in flow/settings.tcl. Run R4 was built with
the margins before them (100, 60 and 40 ps). Placement repair stops far
short of its margin in both cases, and the slack that the tree and global
route recover makes up for it. No flow with the derived margins has been
run to GDS yet.
