..
   ------------------------------------------------------------------
   floorplan_f1.rst    Floorplan for fan-in 7, runs P6 to P8
   ------------------------------------------------------------------

=====================================
Runs P6 to P8: Floorplan for Fan-in 7
====================================

1. Cause
========

``FAN_IN`` 7 adds three leaves and three nodes to the merge tree (run S2).
The floorplan of run R4, sized again for the new netlist by its own script,
was placed as run P6 and missed the placed setup target by far::

    wns          -216.6 ps
    tns        -21924.5 ps
    route overflow 3 (2 horizontal, 0 vertical)

As in run P3, the gather scheduler went to the east end of the south arm
and spread across the bank row, between the index buffers above the row
(x 127 to 170 um) and the banks' address registers. Its cells lay at x 155
to 188 um and y 17 to 67 um (10th to 90th percentile), while the reorder
buffer lay at x 34 to 137 um under the row. The index buffers' logic was
drawn up to the suffix pins with the tie resolver. The worst paths ran from
the index buffer's ``drain_half`` register into the scheduler.

2. Fix
======

The index buffers moved from the band under the notch to the east end of
the band under the bank row, 4.3 um from the south and east core edges,
as a facing pair. The scheduler reads them every cycle and fills the
reorder buffer, so with both in the same band it has one place to go. The
bank row rose to 16.2 um under the inner corner, a band sized for the tie
resolver, and the band under the row grew from 31 to 41 um. The gathered
output's pins are centred on the part of the south edge west of the index
buffers, where the reorder buffer and output registers sit. A placement
region for the gather units was tried first on the run P6 database, and
the global placer diverged (GPL-0307) with the region's free area counted
below zero, so regions are not used.

The outline follows the new netlist at 53% starting utilization. Every
data port now has its own buffer (450 inputs and 330 outputs from
``buffer_ports``, and one each for ``scan_en`` and ``test_mode`` by hand,
since those two are under case analysis).

3. Outline
==========

The outline of run P7 is given below, from the floorplan stage's report.

======================================= =============
Figure                                  Value
======================================= =============
Bounding box side                       203.04 um
Notch side                              99.36 um
Bounding box area (die_area_um2)        41,225.2 um2
Die L area                              31,352.8 um2
Core side                               198.72 um
Core L area                             29,617.2 um2
Core L utilization at start             52.7%
North-west arm at start                 56.2%
South arm at start                      51.8%
Bank channel                            11.88 um
======================================= =============

4. Results
==========

Both runs placed the synthesized netlist of commit 15d2308, on four
threads, with ideal clocks, at SS. Run P6 had no port buffers. Run P7 had
the floorplan and port buffers of this record, and gave the same figures
without the port buffers. Overflow is given as the router prints it (total,
horizontal, vertical).

====== ================================= ========== ========== ===========
Run    Floorplan                         WNS (ps)   TNS (ps)   Overflow
====== ================================= ========== ========== ===========
P6     Run R4's, sized for FAN_IN 7      -216.6     -21,924.5  3 (2 / 0)
P7     Index buffers under the bank row  4.5        0.0        0 (0 / 0)
P8     As P7, tie band 21.6 um           18.3       0.0        0 (0 / 0)
====== ================================= ========== ========== ===========

Run P8 answers the floorplan's review (Sort Slice Design Review, section
3): the tie resolver's band grew from 16.2 to 21.6 um, which leaves 36 um
under the bank row, and the index channel from 8.64 to 10.8 um.

The placed cells of each gather unit in run P7 are listed below (10th to
90th percentile of the cell origins, um).

======================= ======= ================ ================
Unit                    Cells   x                y
======================= ======= ================ ================
Scheduler               4,187   115.0 to 143.0   7.0 to 33.8
Reorder buffer          7,490   23.9 to 100.7    7.3 to 37.0
Output registers        1,408   23.1 to 93.3     3.0 to 35.6
Gather, crossbar        3,988   43.8 to 130.4    30.0 to 75.1
Index buffer logic      492     102.8 to 174.7   8.6 to 92.6
Tie resolver            7,593   116.9 to 186.2   33.8 to 98.8
======================= ======= ================ ================

The scheduler, the lane crossbar and the reorder buffer sit together under
the bank row, and the gathered output's registers lie over its pins. The
placement picture ``place_units.png`` gives each unit its own colour. It
is drawn by ``scripts/unit_picture.py`` from the cell boxes that
``scripts/unit_cells.tcl`` writes (``make runs-pictures``).

5. Not Checked
==============

The APB registers lie near the inner corner (y 94 to 120 um), pulled by
the core-side crossings, rather than under the north edge where their
pins are. Their paths have 5 ns, so this was left as placed. Run P7 was
judged at placement only; the tree, routing and extraction follow in the
closure runs.
