..
   ------------------------------------------------------------------
   cts_t2.rst    Clock tree trials at fan-in 7, run T2
   ------------------------------------------------------------------

===============================
Run T2: Gated Branches at Fan-in 7
===============================

1. Cause
========

The tree builder clocks the 106 clock gates of ``FAN_IN`` 7 from a macro
tree and builds each gated branch below its gate, while the free registers
get a tree of their own, delayed by 24 balancing buffers::

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2286 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 24 delay buffers

In run R4 the gated branches and the free registers ended about 130 ps
apart, and ``clk`` skew was 128.4 ps at SS against 100 ps. The builder's
``-delay_buffer_derate 0`` left its 24 balancing buffers in place, so it
gives no handle on this.

2. Fix
======

After the tree, the clock stage measures each gated branch's mean register
arrival at SS and the free registers' median. When the latest branches
arrive more than 25 ps after that median, the free tree's root gets delay
buffers. Each gate whose branch is early then gets a chain of
``BUFx2_ASAP7_75t_L`` in front of its clock pin, in two passes: the first
with a nominal 20 ps a buffer, the second with the step that the first
measured. Branches cannot be made earlier, so the late ones bound the
result.

3. Trials
=========

Each trial ran the clock tree stage alone on the stitched database of run
P7 (commit d712d8a's floorplan with the trial's cts.tcl), on four threads.
Arrivals are the stage's own estimates with both corners loaded, before
routing. Lags are the free registers' median less a branch's mean.

===== ============================== ============== ============== ========= ===========
Trial Change                         Lags before    Lags after     Hold ends Hold bufs
===== ============================== ============== ============== ========= ===========
A     Early gates only, 10 ps hold   -41.7 to 52.6  -48.8 to 11.4  2,199     4,599
C     Free root and gates, 10 ps     -41.7 to 52.6  -21.1 to 11.4  2,112     5,135
D     As C, 33 ps hold margin        -41.7 to 52.6  -21.1 to 11.4  14,509    not finished
===== ============================== ============== ============== ========= ===========

Trial C put 141 buffers on 71 of the 106 gates (18.8 ps each, measured)
and one at the free tree's root. The register latency at SS still spread
from 311 to 454 ps in the stage's estimate, the latest pins being run
buffer SRAMs hung on a leaf 40 to 46 um away, so the branches' means came
together without the extremes doing so. Hold repair then needed more
buffers than in trial A.

A hold margin of 33 ps, the drop from the tree to the extracted block in
run R4, put 14,509 endpoints in violation before repair, against 2,112 at
10 ps. Trial D was stopped in its first repair pass. The margin after the
tree stays at 10 ps, and the engineering change stage on the routed block
repairs what is left.

Trial C's code is the flow's. Whether its tighter branch means lower the
extracted skew and hold figures is judged on the routed block of run R6.
