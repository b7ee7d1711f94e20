..
   ------------------------------------------------------------------
   cts_t1.rst    Clock tree trials on the stitched block of run R2
   ------------------------------------------------------------------

=============================
Run T1: Clock Tree Trials
=============================

1. Cause
========

After the clock tree of run R2, hold repair inserted 10,412 buffers for
5,789 endpoints, and the ``clk`` latency at SS spread from 244 to 428 ps.
The tree builder puts the 88 clock gates on a top tree of their own, which
it treats as a macro tree, and the 2,097 free registers on a child tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 88 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2097 sinks.
    [INFO CTS-0036]  inserted 27 delay buffers

The branches behind the gates hold 42 to 268 registers each and get two
or three levels of buffers. The earliest registers, behind gates, are
clocked at about 245 ps at SS, while the builder delays the free
registers' tree by five delay buffers (105 ps). The worst hold path after the tree
runs from a gated slot register to a free one, on a scan connection::

    247.2 ^ u_merge_tree/g_leaf[2].u_leaf/g_slot[3].slot_entry[58]$_DFF_P_/CLK
    303.4 v u_merge_tree/g_leaf[1].u_leaf/pending_marker$_DFF_P_/SI
    382.9 ^ u_merge_tree/g_leaf[1].u_leaf/pending_marker$_DFF_P_/CLK
    -95.5   slack (VIOLATED)

Chains are stitched by placement before the tree, so neighbours in a chain
often sit on different branches, and most hold buffers sit on scan
connections.

2. Trials
=========

Each trial ran the clock tree stage alone, with one change, on the
stitched database of a run of the same commit, on three to six threads.
Four options of the tree builder were first tried with the chains stitched
by placement, but those trials were started in one folder while earlier
ones were still running, so their logs mixed and their figures are not
given. Two of them were run again cleanly, each in its own folder, on run
R3's stitched database with the chains ordered by clock leaf (commit
078e004); they are in the second table below.

The trial that changed the chains ran alone, on the stitched database of
run R3 (commit 514a882). Each chain keeps its flip-flops and its ends on
the same ports, and visits its flip-flops leaf by leaf, from the latest
clock arrival to the earliest, taking the nearest of the next four leaves.
A scan connection then never runs to a later clock by more than the
spread between neighbouring leaves.

================================== ======== ======== ========= ======== ======== ==========
Chains                             Hold SS  Hold FF  Endpoints Buffers  Cells    Scan wire
================================== ======== ======== ========= ======== ======== ==========
By placement (run R3's tree stage) -84.8    -91.9    5,636     10,587   57,857   13.6 mm
By clock leaf after the tree       -94.7    -91.4    2,254     5,782    53,069   32.4 mm
================================== ======== ======== ========= ======== ======== ==========

Hold is the worst slack right after the tree, in ps. The two options
tried again on the chains by clock leaf gave the results below, with the
``clk`` latency at SS after repair.

=========================== ======== ======== ========= ======== ============== =========
Tree builder option         Hold SS  Hold FF  Endpoints Buffers  clk latency    Setup SS
=========================== ======== ======== ========= ======== ============== =========
None (as above)             -94.7    -91.4    2,254     5,782    259.6 to 430.5 60.4
``-balance_levels``         -94.3    -92.2    2,244     5,738    258.0 to 427.9 53.0
``-no_insertion_delay``     -168.7   -115.2   2,211     3,543    177.2 to 473.8 49.9
=========================== ======== ======== ========= ======== ============== =========

With ``-no_insertion_delay`` the gates and the free registers share one
tree of 2,185 sinks, so the gated registers come late: fewer hold buffers,
but a spread of 297 ps and an insertion delay above the 450 ps limit. The
setup column used the margin of 50 ps of commit 078e004. Setup after repair
was 60.0 and 60.4 ps at SS. The flow now orders the chains by clock leaf
in the clock tree stage and rewrites the chain report and order file that
the shift simulation reads.

3. Not Done
===========

No setting of the tree builder balanced the gated branches against the
free registers, and the ``clk`` spread at SS stays near 171 ps (259.6 to
430.5 ps, the latest an index SRAM), above the limits of the Sort Slice
Specification, section 8. The remaining 2,254 hold endpoints are
functional paths between those branches and the SRAM inputs. Building
every gated branch to the same depth was not tried.
