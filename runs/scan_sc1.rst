..
   ------------------------------------------------------------------
   scan_sc1.rst   Scan chains stitched on the placed database
   ------------------------------------------------------------------

======================================
Scan Run SC1: Chains on the Placement
======================================

1. Stitching
============

The eight chains were stitched on the legalized placement of run P4 (8,668
``SDFHx1`` flip-flops). The ``clk`` flip-flops are split along x into seven
regions of equal count. Each chain runs down the west half of its region
and back up the east half in a serpentine of horizontal strips, so both of
its ends lie at the region's north side. Chain 7 takes all 117 ``pclk``
flip-flops in the same way. Each synchronizer's first stage is stitched
straight into its own second stage, so no chain ends on a first stage.

The tie cell and the eight port buffers that drove ``scan_out`` were
removed. Each chain's last QN now drives its pin through a ``BUFx4``
beside the last flip-flop. Legalization moved cells by 0.3 um at most, and
``check_placement`` was clean. The chain report is listed below (hops in
um, the two port columns from the pin to the chain's end).

::

    chain  clock  length    hops_um longest_um     in_um    out_um
    0      clk      1222     1844.2       62.5      38.6      27.9
    1      clk      1221     1852.5       45.6      22.0      23.7
    2      clk      1222     2008.1       92.0      11.7      16.6
    3      clk      1221     1909.7        7.4      29.0      31.0
    4      clk      1222     2106.1       47.6      40.8      45.8
    5      clk      1221     1825.8       62.0     154.7     186.9
    6      clk      1222     1614.2       20.1     234.0     215.4
    7      pclk      117      205.7       10.4      13.6      24.1
    flip-flops stitched                              8668
    hops between flip-flops                       13366.3 um
    core chain imbalance                              0.1 %

The hops average 1.5 um. Chains 5 and 6 lie in the south arm, whose north
side is the notch, so their ports are 155 to 234 um from their ends.

2. Shift Simulation
===================

The netlist written from the stitched database was shifted in Icarus with
``scan_en`` and ``test_mode`` high, cells from the slow-corner Liberty, and
both clocks at 10 ns. Each chain took its own random pattern for its
length plus 256 cycles, and every flip-flop's state was read in the last
eight cycles.

======= ======= ======== ========== =========== ========
Chain   Clock   Report   Measured   Unknown     Result
======= ======= ======== ========== =========== ========
0 to 6  clk     1221 or  Equal to   0           Pass
                1222     report
7       pclk    117      117        0           Pass
======= ======= ======== ========== =========== ========

The run took 129 s. Two broken copies of the netlist fail as required, each
on its own chain alone, as listed below.

============================= =================================================
Copy                          Result
============================= =================================================
SI of chain 3's flip-flop 611 Chain 3: 258 unknown bits at ``scan_out``, no
left open                     shifted copy of ``scan_in``, 611 flip-flops out
                              of place from position 611
Chain 5's flip-flops 611 and  Chain 5: 2 flip-flops out of place from
612 swapped                   position 611. The output stream alone passes.
============================= =================================================

3. Shift Constraints
====================

``scan_in[7]`` and ``scan_out[7]`` now belong to ``pclk`` in the shift
constraints. On the stitched database, without the new batch ports, the
shift constraints read cleanly, and ``check_setup`` was clean with the 88
clock gates released. With the batch ports, the read stops on the old
netlist, which lacks them.

4. Not Checked
==============

Shift timing and the slew on the long port wires of chains 5 and 6 were not
analysed. The simulation has not yet run on the final netlist, and the
crossing check has not seen the stitched chains.
