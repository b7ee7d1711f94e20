..
   ------------------------------------------------------------------
   cts_c5.rst    Wide clock leaves split, trial C5
   ------------------------------------------------------------------

==============================
Trial C5: Wide Clock Leaves
==============================

1. Cause
========

Run R7 missed the clock slew limit at TT (60 ps) on six pins of one leaf
of the payload loader's input branch, 81.9 ps, and the same leaf set
``clk`` skew at SS to 100.1 ps. The leaf buffer (``BUFx12f``) drives 20
registers. The tree builder forms its clusters within a diameter of 50 um
as it measures it, yet the registers of that leaf span a bounding box of
57.9 um (half-perimeter). A census of every clock net of R7's routed block
with extracted parasitics at SS (leaf buffer, registers, half-perimeter of
the registers' box, worst slew) put the payload loader's leaves at the top:

============================================================ ===== ========= ==========
Leaf (run R7, routed, SS)                                     Regs  Span (um) Slew (ps)
============================================================ ===== ========= ==========
``clknet_leaf_12_u_gather/u_payload_loader/input_clock``      20    57.9      86.8
``clknet_leaf_6_u_gather/u_payload_loader/stage_clock``       20    58.5      63.5
``clknet_leaf_9_u_gather/u_payload_loader/stage_clock``       20    71.3      61.7
``clknet_leaf_9_u_gather/u_payload_loader/input_clock``       20    67.9      57.5
``clknet_3_7_0_u_gather/gen_bank[5].write_clock``             9     5.6       55.7
============================================================ ===== ========= ==========

Seventeen leaves of ten registers or more spanned more than 50 um: fourteen
of the payload loader, two of the output stage and one of the free tree.
The other leaves' worst slew at SS was 51.5 ps or less. Sizing the leaf
buffer alone was already tried in the flow's timing on R7's block: an SLVT
leaf buffer gave 84.4 ps at SS and a ``BUFx16f`` 83.8 ps, against 86.8 ps,
so the wire sets the slew and the leaf must be split.

2. Trials
=========

Each trial ran the clock stage alone on run R7's stitched database, with
the flow's settings, on four threads. Slews are the stage's placement
estimate at SS (clock wires on M5).

===== ===================================== ============================== =========================
Trial Cut                                   Parts' span (um)               Worst split leaf slew, SS
===== ===================================== ============================== =========================
-     none (run R7's tree)                  55.1 to 71.8                   72.3 ps
C5a   at the median, across the longer side up to 63.4                     56.6 ps
C5b   two-means, again while over 50 um     0.5 to 46.5                    below 37 ps
===== ===================================== ============================== =========================

A cut at the median (C5a) halves the count but not the span where a few
registers lie apart from the rest: the payload loader's input leaf 9 left
a half of ten registers, seven of them within 3 um and three up to 48 um
away. Two-means clustering (C5b) puts such registers in a part of their
own. The payload loader's and output stage's leaves then all estimate
below 37 ps at SS; the worst clock net of the stage is a bank write clock
buffer 55 um from its nine registers (63.4 ps estimated, 55.7 ps routed in
run R7).

The tree's insertion delay and the gated branches' balance are unchanged
(``clk`` mean arrival 344.9 ps at SS against 345.8 ps, branch lag -14.4 to
10.3 ps as before). The flow takes C5b (its clock stage is that of commit 8c92a80); whether the split
leaves meet the slew limit at TT and bring ``clk`` skew at SS within 100 ps
is judged on the routed block of the next whole run.
