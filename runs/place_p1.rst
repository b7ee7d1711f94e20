..
   ------------------------------------------------------------------
   place_p1.rst    First placement of the L-shaped floorplan
   ------------------------------------------------------------------

==================================
Run P1: First Placement of the L
==================================

1. Run
======

The complete RTL at ``FAN_IN`` 4 went through ``make ci-flow`` at commit
04ae3f3, on eight threads: synthesis, floorplan, power grid, scan swap and
timing-driven global placement, then the placement checks, the early
sign-off run and the floorplan check. All of them passed, apart from the
chains item of the floorplan check, which stays pending until the chains are
stitched. The placement repeated to the picosecond on a second run.

2. Floorplan
============

The die is drawn as the L polygon, which OpenROAD takes: rows are cut to the
L and the power grid follows the core polygon, so no notch blockage was
needed. The figures below are from the floorplan and check reports.

=============================== ====================================
Item                            Value
=============================== ====================================
Bounding box                    205.20 x 205.20 um
Notch                           100.44 x 100.44 um (24.0% of the box)
Core L area                     30,265 um2
Standard cells at start         6,743 um2 (53,228 cells)
Macros                          9,149 um2
Utilization at start            52.5% (54.6% with scan flip-flops)
North-west arm                  50.3% (52.3% with scan)
South arm                       53.6% (55.8% with scan)
=============================== ====================================

The side is rounded up to 1.08 um, which gives 52.5% against the 53%
target. The layout picture is ``place.png`` in this folder.

3. Timing
=========

Placed WNS at SS is -28.0 ps, within the 62 ps allowed at this stage, with
a TNS of -569.3 ps. The worst paths all start at the reorder buffer's head
pointer and end at the scheduler's read address and tag registers. They
cross about 20 cells, four of them buffers on nets of fanout ten that Yosys
left unrepaired (377 ps slew on one). Timing repair after placement is
expected to remove most of it.

::

    u_gather/u_reorder_buffer/head_beat[2]$_SDFFE_PP0P_/QN   52.1
    u_gather/u_reorder_buffer/_19807_/Y (BUFx2)  377 ps slew  339.4
    u_gather/u_scheduler/read_address[15]$_DFF_P_/SI       1212.1
    slack (VIOLATED)                                         -28.0

4. Congestion
=============

The global-route estimate after placement (one round, nets above a fanout
of 200 left out) reports an overflow of 137,108, with up to 46 tracks over
in one gcell. Grouping the congestion report by net shows that 97% of the
overflow lies on nets of the reorder buffer, in the band between the bank
row and the south edge. Each of its 32 slots selects its data from all
eight bank read registers, so a 512-bit bus fans into 2,048 flip-flops in
one place. This run does not route, but the overflow is too high for
detailed routing, and the reorder buffer's write selection is the cause to
remove before the routing runs.

5. Not Checked
==============

No timing repair, clock tree or routing was run. The hold figure rests on
ideal clocks. The congestion estimate leaves out the clock, reset and scan
enable nets.
