..
   ------------------------------------------------------------------
   release_1_2.rst    Release 1.2 change plan for macro clock gating
   ------------------------------------------------------------------

====================================
Sort Slice Release 1.2 Change Plan
====================================

Release 1.2 recovers power on release 1.1's routed block. The clock of each
gather bank and index buffer macro is gated by the macro's own enable,
through the project's clock gate wrapper. The four run buffer macros keep
their clocks (section 4.1). Nothing that a port or software can see
changes. The change is an
ECO on release 1.1's final database: the RTL of releases 1.0 and 1.1 stays
as it is, and the RTL change is a third patch that the build applies on top
of release 1.1's to a copy.

The power target is ``power_mw`` at most 60.0 mW on the workload run, at TT
in the functional mode, with every other figure and check of release 1.1
held.

1. Where the power goes
=======================

Release 1.1's sign-off power (run E4, the workload run on the ECO block's
final netlist with its extracted parasitics) is 68.89 mW:

==================================================== ==========
Part                                                 mW
==================================================== ==========
Stated macro power added by the sign-off             21.20
14 macros, Liberty internal (clock pins 30.13)       30.25
14 macros, Liberty leakage                           1.80
14 macros, switching of their pins                   0.12
Standard cells: clock network                        4.30
Standard cells: sequential                           5.56
Standard cells: combinational                        5.65
==================================================== ==========

Each macro's clock pin draws 1.345 pJ on each edge, 2.152 mW at the
workload's 1.59997e9 clock edges a second, whether or not the macro is
enabled. The stated macro power and the leakage do not change with the
clock, and the standard cells' leakage at TT is under 0.1 mW, so a flavour
swap recovers almost nothing.

2. Enable duty
==============

A macro does nothing on an edge at which ``ce_in`` is low, and keeps its
read data (the macros' models, and the Liberty models, whose only enable
is ``ce_in``). Gated by its enable, a macro's clock pin toggles only in the
cycles in which it is enabled.

The duty below is the share of the workload run in which each macro's
``ce_in`` is high, as the sign-off's activity count of run E4 gives it
(gate level, release 1.1's final netlist, the locked workload run, the
whole run). The enable is a flip-flop output (gather banks) or logic of
flip-flops (run and index buffers) that settles after the rising edge, so
the share of time high is the share of rising edges at which it is high.

======================= ======= ============ ============ ==========
Macro                   Duty    Clock pin    Clock pin    Saved
                                edges/s now  edges/s      mW
                                             gated
======================= ======= ============ ============ ==========
Gather banks 0 to 7     0.5597  1.600e9      0.896e9      0.947 each
Index buffer 0 and 1    0.3498  1.600e9      0.560e9      1.399 each
Run buffer 0 to 3       0.2799  1.600e9      0.448e9      1.550 each
======================= ======= ============ ============ ==========

The eight gather banks show the same duty, and so do the two index halves
and the four run buffer macros, to four digits: on the workload each group
is accessed evenly.

Gating all 14 macros would save 7.58 mW in the gather banks, 2.80 mW in
the index buffer and 6.20 mW in the run buffer, 16.58 mW in all. Release
1.2 gates the gather banks and the index buffer (section 4.1), which saves
10.38 mW. Each gate replaces the macro's clock buffer (section 4), whose
15 uW (release 1.1's instance power) goes. The gate's own clock pin power
and its output net's switching at the gated rate take about as much. The
prediction is **58.5 mW** (68.89 - 10.38), 1.5 mW under the target.

2.1 Reads whose data nothing uses
---------------------------------

Each enable is already the OR of a write and a granted read: a gather bank
is enabled by the loader's write or a scheduler read whose data the bank's
read register takes two cycles later (``return_valid``); a run buffer
macro by its fill write or a merge leaf's granted refill; an index half by
its fill write or a drain read of the gather scheduler. The count in
section 2.2 finds no enabled cycle whose read data is taken by no register,
so the patch qualifies no enable further.

2.2 Count of used reads
-----------------------

The accesses were counted in an RTL simulation of the locked workload run
on release 1.1's patched RTL (runs/trials/macro_duty.py, Verilator, BENCH
PASS). A read is counted as used when its register takes the data on the
edge after the access and the data goes on (a gather read leaves its
reorder slot with its keep bit set, an index word enters the scheduler's
request window, a refill leaves its leaf's queue). The table gives one
macro of each group, since every macro of a group gave the same counts.

======================= ======== ======== ======== ======== ======== ========
Macro                   Edges    Enabled  Writes   Reads    Duty     Unused
                                                                     reads
======================= ======== ======== ======== ======== ======== ========
Gather bank             9147     5120     2560     2560     0.5597   0
Index buffer half       9147     3200     640      2560     0.3498   0
Run buffer macro        9147     2560     1280     1280     0.2799   0
======================= ======== ======== ======== ======== ======== ========

The duties equal the sign-off's gate-level figures to four digits. On a
copy of the RTL that enables each macro again in the cycle after every
read, the script counts those reads as unused on all 14 macros.

3. The gate
===========

The 128x64 wrapper (``sram_128x64``, the index buffer's) and a gated copy
of the 256x64 wrapper (``sram_256x64_gated``, the gather banks') gain an
input ``test_enable`` and a ``clock_gate`` instance, ``u_clock_gate``,
between their clock and the macro's clock pin. The run buffer keeps the
plain ``sram_256x64``. The gate's enable is the wrapper's ``enable``, the
macro's ``ce_in``. Its test enable is ``scan_en``, as for every other gate
of the slice (the gather unit already takes ``test_enable``, and the index
buffer gains the port). The gate has no reset of its own.

The wrapper's cell is ICGx1 (RVT), which the flow sizes to ICGx3 (RVT)
before the clock tree for every other gate. Neither can drive a 25 fF
macro clock pin within the clock window (section 4). The ECO places
ICGx8DC (LVT), the kit's strongest gate, whose delay is within 1 ps of
the BUFx12f (LVT) that now drives each macro pin at FF and 4 ps slower at
SS (Liberty tables, input slew 20 ps, load 30 fF):

======== ============= ============= ============= =============
Corner   BUFx12f (L)   ICGx8DC (L)   ICGx5 (L)     ICGx3 (L)
======== ============= ============= ============= =============
FF       19.0 ps       19.3 ps       30.1 ps       35.6 ps
SS       32.6 ps       36.4 ps       56.0 ps       71.1 ps
TT       24.3 ps       25.8 ps       39.7 ps       48.6 ps
======== ============= ============= ============= =============

The gate's clock pin (2.42 fF at FF) loads the tree a little less than the
buffer's input (2.71 fF).

Scan shift and capture. In shift (``scan_en`` high) the gate is open and
each macro sees every shift pulse, as in release 1.1; the macros are not
in a chain and their outputs reach flip-flops only through logic. In
capture (``scan_en`` low) the gate follows the macro's enable; a macro
whose enable is low does nothing on the edge, so the capture sees what it
sees in release 1.1. ``test_mode`` does not reach the gate.

Resets. The gather banks' enables are flip-flops cleared by the core
reset; the run and index buffers' enables are logic of flip-flops that the
core reset clears, so in reset no macro is enabled and no macro clock runs,
as no macro acts in release 1.1. After reset the first enabled edge is the
first access. The gate's latch is open while the clock is low and holds
no state across a reset that matters.

4. Place and tap
================

Each macro's clock pin is now driven by a BUFx12f (LVT) of its own,
``macro_clock_*``, that the clock tree builder put about 1.2 um from the
pin and that takes its clock from a leaf net of the ``clk`` tree. The gate
takes the buffer's place in the tree: the buffer is removed, the gate's
clock pin joins the leaf net that fed the buffer, and its output drives
the net that the buffer drove. It is placed in free sites at the macro's
clock pin, the buffer's sites among them, without moving a released cell;
filler is removed only where it goes.

Release 1.1's clock arrivals (run E4's extraction, derates removed, as the
clock check times them):

==================== ============ ============ ============ ============
Pin                  SS early     SS late      FF early     FF late
==================== ============ ============ ============ ============
Window, all sinks    284.8        380.9        177.0        246.4
Gather bank pins     315.1        348.9        193.7        218.5
Index buffer pins    322.8        339.1        200.5        209.5
Run buffer pins      347.3        378.9        222.1        245.2
==================== ============ ============ ============ ============

The skew limits are 100 ps at SS and 70 ps at FF, so with the earliest
sink unchanged a macro pin may arrive up to 384.8 ps at SS and 247.0 ps at
FF. Run buffer macro 2 has 5.9 ps left at SS and 1.8 ps at FF. The
gate's delay is predicted to add up to 4 ps at SS and 1 ps at FF to each
macro pin, so the window holds at both corners, with the run buffer's
pins the closest. The leaf nets that feed the gates are routed again, which
moves the other sinks of those leaves by about a picosecond; the clock
check after the ECO judges it.

An ICGx3 (RVT) in place of the buffer would put run buffer macro 2 near
262 ps at FF and the gather banks near 390 ps at SS, both outside the
window. Taken from a point above the leaf, the gate would need a long new
clock wire at the macro's pin.

4.1 Run W1 and the run buffer
-----------------------------

The first ECO run (run W1) gated all 14 macros. Its route was clean, but
the leaf that feeds the four run buffer macros (``clknet_4_10``, from
(65, 195) um down to the macros at y = 145 um, with 10 leaf buffers
besides) came out of the route of its changed pins with a slower tree:
at FF, on the sign-off's parasitics and derates removed, the run buffer
macro pins arrived up to 19 ps later than in release 1.1 (264.2 ps for
macro 2) and the leaf buffer inputs on that net up to 15.6 ps later. The
sign-off found five hold violations at FF, all captured under that leaf
(-11.0 ps at a merge leaf register, -6.2 ps at run buffer macro 3's
enable), and the FF window was past its limit. The leaves of the gather
banks and the index buffer moved their macro pins by 3.5 ps or less.

Release 1.2 therefore gates the gather banks and the index buffer. The
run buffer's wrappers stay as in release 1.1, and the gather banks take a
gated copy of the 256x64 wrapper (``sram_256x64_gated``). Gating the run
buffer as well needs a route of its leaf that keeps the released tree,
which the ECO's route of whole nets does not give.

Run W1 also showed that a cell added at the top of the database's module
hierarchy with a hierarchical name (``u_gather/u_bank_0/u_clock_gate/u_cell``)
is not found by a SPEF reader that walks the hierarchy with ``/``, which
then drops its nets' parasitics: the ECO's own timing and the clock check
read the new nets without their wires, while the sign-off, which reads its
SPEF with another divider, read them whole. The ECO therefore puts each
gate into a module instance ``u_clock_gate`` of its wrapper, as synthesis
builds it.

5. Timing that moves
====================

Enable setup to the gate, at SS. The enable now meets the gate's setup at
the gate's clock pin, which sees the clock about one buffer delay (25 to 45
ps at SS) before the macro pin did. The macros' enables have at least
283.9 ps of setup slack at SS in release 1.1 (index buffer half 0), so at
least 230 ps remain.

Enable hold to the gate, at FF. The gate's clock arrives before the macro
pin, so the enable's hold at the gate has more slack than at the macro
pin (at least 12.1 ps at FF in release 1.1, run buffer macro 3), less the
difference of the two hold times. The macro pin's own hold check on
``ce_in`` stays.

Read paths. A read now launches at the macro pin's new arrival, at most a
few picoseconds later. Their setup slack at SS is at least 626 ps.

Macro inputs' hold at FF. Address, write, write data and enable are held
against the macro pin's new arrival, a picosecond or less later at FF.
The least of these in release 1.1 is 8.4 ps (run buffer macro 1's address).

Write paths. Address, write data and write enable keep their setup checks
at the macro pin, whose arrival changes as above.

The ECO's timing after the change reports the worst setup and hold
through every added cell at each corner. Only a violation on a path
through a touched pin is repaired, and only by a buffer or a resize on
that path.

6. Netlist change and goals
===========================

The goals below were written for 14 gates before run W1, and stand
unchanged for the 10 gates of release 1.2.

==================================================== ======= ======= =======
Item                                                 Added   Removed Resized
==================================================== ======= ======= =======
Clock gates, one a macro (10 in release 1.2)         14
Macro clock buffers that the gates replace                   14
Repair of touched paths (hold buffers, resizing)     up to 6         up to 6
Total, the goals of the ECO's sign-off               20      14      6
==================================================== ======= ======= =======

No released cell moves (goal 0). A repair swaps a cell's flavour first,
since the flavours share footprint and pins and no wire moves.

Nets routed again: each gate gains its macro's clock net (its output),
the leaf net that fed the buffer (six leaf nets fed the 14 buffers, five
feed the 10), the macro's enable net, and one ``scan_en`` net, the copy
whose pins lie nearest the gate: 14 + 6 + 14 + at most 14 = 48 for 14
gates (10 + 5 + 10 + at most 10 = 35 for 10), with up to 12 more for
repair buffers and nets whose wire the incremental global route takes off.
**Goal: at most 60 nets rerouted.** The sign-off counts a net removed with
its cells as rerouted; no net is removed here, since each buffer's output
net is kept for the gate.

These goals are not raised after a count. They were written into the
sign-off configuration before run W1 and committed after it, unchanged.

7. Equivalence
==============

The patched RTL (release 1.1's two patches and this one) is synthesized
with release 1.0's settings, and the sign-off proves the ECO netlist
equivalent to that netlist (``files.synth``) and the netlist to the
patched RTL. The gate's instance is named as synthesis names it
(``.../u_clock_gate/u_cell``).

8. Verification
===============

The testbench is locked and unchanged: release 1.1's bench, coverage,
mutants, X check and batch-number wrap run, on the patched copy. The shift
simulation runs through every chain of the ECO netlist. The clock check
counts the SRAM clock pins.
