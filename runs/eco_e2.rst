..
   ------------------------------------------------------------------
   eco_e2.rst    Release 1.1 ECO on release 1.0's block, run E2
   ------------------------------------------------------------------

==============================================
Run E2: Release 1.1 ECO of the Report Crossing
==============================================

1. Change
=========

Run E2 applies the release 1.1 change of the Sort Slice Release 1.1 Change
Plan to release 1.0's final database (run R9, commit 49067a5) with
``eco/report_status.tcl``. The patched RTL was synthesized with release
1.0's settings (``make eco-synth``): 48,166 cells against 48,068, and
10,056 registers against 10,062. Its register names for the new
flip-flops (``status_pending$_SDFF_PP1_``, ``report_made$_SDFFE_PP0P_``,
``transfer_made$_DFFE_PP_``) are the names the ECO gives them.

The netlist change, as the script made it in every attempt below, is
listed in the table below.

================================================ ===== =======
Item                                             Added Removed
================================================ ===== =======
``status_pending``, ``report_made``,
``transfer_made`` (in the places of
``latest_full`` and two framing bits of
``latest``)                                      3     3
Other six framing bits of ``latest``                   6
Next-state logic of the three new flip-flops     7
``report_received`` next-state logic             2     1
Logic swept with the removed flip-flops                24
Total                                            12    34
================================================ ===== =======

The transfer register's eight framing bits read the live count with no
new cell: the AOI21 pin that read ``latest`` bit i moves to
``framing_count`` bit i, whose inverted output has the same polarity.
The new logic reads only nets local to the APB registers (the report
crossing's reset NOR2, the framing errors' inverters, the nearest copy
of ``report_valid`` and of the core reset), so that no long net is routed
again. 34 nets gained a pin and are routed again. 20 nets only lost pins
(three ``clk`` leaves, three scan enables, the core reset's trunk
``net1038``, ``apb_reset_clk`` and local nets) and keep their wires, with
an open branch to the removed pin; no new cell is placed on a removed
cell's sites. The new flip-flops keep their predecessors' clock leaf,
scan enable, place and chain links, so no clock net is routed again.

2. Route
========

The first attempts let the detailed router work on the whole block, as
it does when it is given a routed database.

========== ====================================== ==================================
Attempt    Set-up                                 Router
========== ====================================== ==================================
1          Filler in, logic on the nearest copies 979 violations after its first
           of the core reset, ``apb_reset_clk``   pass (M1 and M2 metal spacing 221
           and the framing errors; 54 nets        and 553), on the released wires
           routed again                           across the block; stopped
2          Filler out for the route               Same markers (364 at 30%); stopped
3          Local nets only; nets that only lost   Same markers (363 at 30%, 769 at
           pins keep their wires (34 nets)        80%); stopped
4          Every other net held as special        Stopped at once: a special net's
           wires                                  guides (DRT-0218)
5          Held nets' guides removed              Routed the 34 nets in 27 min
                                                  (wire 802 um, 1,761 vias); three
                                                  violations stayed, two of them
                                                  between two held nets; then the
                                                  session crashed (signal 11)
6          Held wires' patches at their own       99, 11, 4, then 0 violations
           rectangles                             after four iterations, in 1 min
                                                  44 s (wire 808 um, 1,695 vias);
                                                  the session crashed again
                                                  (signal 11) as the router
                                                  wrote its result to the
                                                  database
========== ====================================== ==================================

The router's first pass over the released wires gave the same markers
with or without the filler and with or without the ECO's long nets, so
they come from its reading of the released wiring, which signed off
clean in release 1.0. Left to repair them, it would have moved wires
across the block. Attempts 4 and 5 hold every net that the change does
not touch: its wire is detached and kept, its shapes stand in as special
wires, and it gets its wire back after the route.

In attempt 5 each patch of a held wire (a rectangle relative to a wire
point) stood in as a square of four wire widths, because the wire
decoder gives no patch offsets in Tcl. The three violations left were
two shorts and a spacing marker, two of them between two held nets
(``_097_`` against ``_463_`` on M3, ``apb_reset_clk`` against
``config_hold`` on M2), so they came from those squares. The script now
reads each patch's offsets from the wire's data (the rectangle opcode,
14, and its three operands); a held and restored copy of release 1.0's
wires compared equal shape for shape on all 59,075 routed nets.

Both crashes came after the router's last report line and before the
script's next line, so they lie in the router's update of the database,
with the held nets special and their wires detached. A detailed route of
a database read from the .odb with held nets is known to crash on this
machine, while one read from DEF is not. The next attempt therefore routes
in a session of its own that reads the ECO's DEF with the held nets as
special nets, and writes the 34 routed wires back into the ECO's database
with the wire encoder. That attempt was not made: run E2 has no routed
ECO database, so no fill, GDS, extraction or sign-off of the ECO block.

3. Testbench
============

The release 1.1 testbench (eco/tb.patch) was run on the patched copy.
Sign-off's design and bench checks pass, with the four new runs as a
second bench of the same top, since a design file holds at most twelve
runs. Coverage and mutants on the patched RTL, from the testbench's own
sign-off run with ``--only design,bench,coverage,mutants``, are given
below against release 1.0's.

=================== ============= =============
Figure              Release 1.0   Release 1.1
=================== ============= =============
Lines               938 of 938    947 of 947
Branches            380 of 380    386 of 386
Mutants             30 of 30      28 of 30
Control mutants     18 of 20      18 of 20
=================== ============= =============

The mutant score is lower than release 1.0's, which the change must not
allow, and stays a listed miss. The two survivors are in the new crossing
logic. One inverts ``framing_error``, so that transfers are sent without
pause; the other holds ``request_sync`` at 1 in ``capture``, so that a
capture comes up to one ``pclk`` cycle early or late. Both keep every
stated bound (the worst framing latency measured was 5.8 ``pclk`` cycles,
about 6.8 under the second mutant, against 8), so no check that the Sort
Slice Interface supports kills them. The second one shows only where a
report made after ``presetn`` rises arrives 5 rather than 4 ``pclk`` cycles
after ``pready`` rises; the interface now states that case.

Each new run fails on release 1.0's RTL with the patched bench (``make
eco-runs-fail``, 30 of 30 seeds in the testbench's own trials). The first
failing lines were:

.. code-block:: text

   framing_live       load_last missing on column 0's last beat after batch 0's
                      report: FRAMING reads 0 at 739.481 ns, expected at least 1
   report_apb_reset   presetn fell 14 clk cycles after the last record of batch
                      14: REPORT_ERRORS reads 0 at 6394.119 ns, expected 2
   report_core_reset  rst_n pulsed after batch 0's report: REPORT_VALID reads 1
                      at 685.985 ns, expected 0
   reset_access       STATUS read in the first pclk cycle after rst_n rose:
                      REPORT_VALID high after the core reset

4. Not Done
===========

The ECO block was not routed to completion, so the equivalence of the ECO
netlist with the resynthesized RTL, the frozen figures, timing at SS, TT
and FF, power, DRC and LVS, the own checks on the ECO block and its
hand-off views were not run. The X check and the wrap run of the patched
copy run in CI. No picture of the ECO region was made.
