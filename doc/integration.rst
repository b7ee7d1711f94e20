..
   ------------------------------------------------------------------
   integration.rst    Integration notes for the sort slice
   ------------------------------------------------------------------

==============================
Sort Slice Integration Notes
==============================

1. Block
========

1.1 Function and neighbours
---------------------------

The sort slice takes batches of up to 512 key records as sorted runs,
merges them by their 48-bit prefix, resolves equal prefixes with 64-bit
suffixes fetched from the column buffer, and returns up to four 64-bit
payload columns in the sorted order. It is one flat ASAP7 block with a
1.25 ns core clock, a 10 ns APB clock and 14 SRAM macros, and the
accelerator carries sixteen copies. The ports, protocols and registers are
given in the Sort Slice Interface, and the units, sizes and timing in the
Sort Slice Specification.

Each copy has the neighbours listed below. The column buffer sits in the
notch of the slice's L-shaped outline.

================= ================== ================ ======= ================
Neighbour         Interface          Port prefix      Clock   Slice edge
================= ================== ================ ======= ================
Ingest            Run stream         ``run_``         clk     West, upper
Payload source    Payload load       ``load_``        clk     West, lower
Column buffer     Suffix request     ``suffix_req_``  clk     Notch west
Column buffer     Suffix response    ``suffix_rsp_``  clk     Notch south
Egress            Gathered output    ``gather_``      clk     South
Control processor APB                ``p``            pclk    North
Tester            Scan               ``scan_``        both    North
================= ================== ================ ======= ================

1.2 Rules at the top level
--------------------------

The slice relies on the rules below and does not check them.

- The ingest, payload source, column buffer and egress are reset by the
  same ``rst_n`` as the slice, so that no transfer spans a core reset. A
  neighbour that keeps its state across the slice's reset will see its
  transfers dropped or answered out of step.
- The column buffer numbers batches as the slice does, from 0 after each
  core reset and modulo 65,536. It answers each suffix request once, from
  the batch named on ``suffix_req_batch``, and echoes the row and batch.
  The slice waits for the answers without a time limit, so a lost response
  stops the merge.
- The payload source sends a batch's payload only after the batch's first
  run record has been accepted, and does not hold back the run stream
  until a payload beat is accepted. Otherwise the two streams deadlock.
- Both clocks run while either reset is asserted, and each reset is held
  low for the minimum width of section 4.
- Software writes CONFIG and waits for ``CONFIG_BUSY`` to fall before the
  first run record of the batch that must use the new value.
- Software writes CONFIG after every APB reset, even with the reset values.
  Until that write arrives, the slice accepts no new batch.
- ``scan_en`` and ``test_mode`` are held at 0 whenever ``clk`` runs at
  1.25 ns.

1.3 Build of These Notes
------------------------

The figures below are from run R9, built with ``make signoff`` from a
clean checkout of commit 8c92a80 into an empty build folder, which gave
the figures of run R8 (SIGNOFF PASS) at every stage and in every check.
Its sign-off run met every check's figure and failed only on two stale
rows of the pending list, since removed. The project's own global-route
slack check fails on 6 of 500 endpoints (a correlation of the flow's
estimate, not a property of the block), and every other own check passes.
Release 1.0 (commit 49067a5) is this build: its sign-off run, repeated
on it, gave SIGNOFF PASS with the same figures, and SIGNOFF PASS under
the release bars. The netlist has 48,068 cells after
synthesis and 63,431 instances after routing, with taps and without fill. ``FAN_IN`` is 7 (Sort Slice Specification,
section 12).

2. Outline and Pins
===================

2.1 Outline
-----------

The outline is the bounding box less a square notch at the north-east
corner. Coordinates are in um from the lower-left corner of the bounding
box, which is also the origin of the abstract. The figures below are from
the floorplan of run P8.

=============================== ====================================
Figure                          Value
=============================== ====================================
Bounding box                    203.04 x 203.04 um, 41,225.2 um2
Notch                           99.36 x 99.36 um
Outline corners                 (0, 0), (0, 203.04), (103.68, 203.04),
                                (103.68, 103.68), (203.04, 103.68),
                                (203.04, 0)
Inner corner of the L           (103.68, 103.68)
Area of the L                   31,352.8 um2
Die edge to core                2.16 um
Core L                          198.72 um square less the notch,
                                29,617.2 um2
=============================== ====================================

The 14 macros are placed as listed below, by the lower-left corner of each
macro (run P8). The kit has no layout
for either SRAM, so their cells are empty in the slice's GDS (section 12).

================================= ================== ====== ======== ========
Instance                          Master             Orient x (um)   y (um)
================================= ================== ====== ======== ========
u_run_buffer/u_sram_0/u_macro     fakeram_256x64     MY     10.800   147.984
u_run_buffer/u_sram_1/u_macro     fakeram_256x64     R0     48.600   147.984
u_run_buffer/u_sram_2/u_macro     fakeram_256x64     MY     10.800   103.680
u_run_buffer/u_sram_3/u_macro     fakeram_256x64     R0     48.600   103.680
u_gather/u_bank_0/u_macro         fakeram_256x64     MY     10.800   37.920
u_gather/u_bank_1/u_macro         fakeram_256x64     R0     39.400   37.920
u_gather/u_bank_2/u_macro         fakeram_256x64     MY     58.280   37.920
u_gather/u_bank_3/u_macro         fakeram_256x64     R0     86.880   37.920
u_gather/u_bank_4/u_macro         fakeram_256x64     MY     105.760  37.920
u_gather/u_bank_5/u_macro         fakeram_256x64     R0     134.360  37.920
u_gather/u_bank_6/u_macro         fakeram_256x64     MY     153.240  37.920
u_gather/u_bank_7/u_macro         fakeram_256x64     R0     181.840  37.920
u_index_buffer/u_sram_0/u_macro   fakeram7_128x64    MY     151.200  6.480
u_index_buffer/u_sram_1/u_macro   fakeram7_128x64    R0     179.280  6.480
================================= ================== ====== ======== ========

2.2 Pin map
-----------

The slice has 828 signal pins, one per port bit, each 0.024 um wide and
0.24 um deep at the outline. Pins on the west and notch west edges are on
M4, and pins on the north, south and notch south edges are on M5. The east
edge and the parts of the notch edges outside the suffix spans carry no
pin. The pin map of the placed database of run P8 is listed below. Spans
run from the first to the last pin centre, in y on the west and notch
west edges and in x on the others. Within an interface the control pins
come first, in the order given, and each bus follows with bit 0 at the
low end.

============== ===================================== =========== ===== ===== ================== ==========
Interface      Pins in order                         Edge        Layer Pins  Span (um)          Pitch (um)
============== ===================================== =========== ===== ===== ================== ==========
Payload load   load_valid, load_ready, load_last,    West        M4    259   2.172 to 88.860    0.336
               load_data
Run stream     run_valid, run_ready, run_last,       West        M4    67    132.348 to 160.860 0.432
               run_data
Suffix request suffix_req_valid, suffix_req_ready,   Notch west  M4    34    108.012 to 122.268 0.432
               suffix_req_row, suffix_req_batch
Suffix         suffix_rsp_valid, suffix_rsp_ready,   Notch south M5    98    108.012 to 140.604 0.336
response       suffix_rsp_row, suffix_rsp_data,
               suffix_rsp_batch
Gathered       gather_valid, gather_ready,           South       M5    267   18.492 to 133.404  0.432
output         gather_last, gather_keep, gather_tie,
               gather_data
Scan, APB,     See the table below                   North       M5    103   54.876 to 98.940   0.432
clocks, resets
============== ===================================== =========== ===== ===== ================== ==========

The pitch of 0.432 um is nine M4 or M5 tracks. The payload load and the
suffix response are packed to seven tracks (0.336 um) to fit their spans.
The suffix request pins lie 4.3 to 18.6 um from the inner corner, and the
suffix response pins 4.3 to 36.9 um from it.

The north edge carries the scan, APB, clock and reset pins from west to
east, as listed below (centres in x).

============== ====== ===== ===================
Pins           Dir    Pins  x (um)
============== ====== ===== ===================
scan_en        in     1     54.876
test_mode      in     1     55.308
scan_in[7:0]   in     8     55.740 to 58.764
scan_out[7:0]  out    8     59.196 to 62.220
pclk           in     1     62.652
presetn        in     1     63.084
psel           in     1     63.516
penable        in     1     63.948
pwrite         in     1     64.380
pready         out    1     64.812
pslverr        out    1     65.244
paddr[11:0]    in     12    65.676 to 70.428
pwdata[31:0]   in     32    70.860 to 84.252
prdata[31:0]   out    32    84.684 to 98.076
rst_n          in     1     98.508
clk            in     1     98.940
============== ====== ===== ===================

2.3 Layers
----------

Signals of the slice use M2 to M7, clock nets M4 and up, and pins M4 and
M5. M8 and M9 carry power alone (Sort Slice Specification, section 10).
The abstract gives obstructions shape by shape on M1 to M9, because the
bloated form would close the notch and bury the pins. A top-level router
would therefore see free tracks inside the outline on all layers, and the
top must block M1 to M7 over the L itself. The use of each layer is listed
below.

====== ====================================== ==================================
Layer  In the slice                           Top level over the slice
====== ====================================== ==================================
M1     Follow-pin rails                       No routing
M2     Follow-pin rails, signals              No routing
M3     Signals                                No routing
M4     Signals, pins, macro pins              No routing
M5     Signals, pins, straps at 5.4 um        No routing
M6     Signals, straps at 5.4 um              No routing
M7     Signals, straps at 21.6 um             No routing
M8     Supply mesh and pins, horizontal       Supply connection, and signals
                                              between the stripes if the top's
                                              rules allow them
M9     Supply mesh and pins, vertical         As M8
====== ====================================== ==================================

2.4 Supply
----------

The slice has one supply pair, VDD and VSS. M1 and M2 follow-pin rails are
strapped on M5 and M6 at a 5.4 um pitch, and the M5 straps also cross the
macros' M4 supply pins. M7 straps, each under an M9 stripe, carry M6 up to
M8. The M8 and M9 mesh carries the supply pins, as listed below. Offsets
are the lower edge of the first stripe, repeated at the pitch.

====== ====== =========== ======= ========= ======= ===============================
Layer  Net    Direction   Width   Offset    Pitch   Extent
====== ====== =========== ======= ========= ======= ===============================
M8     VSS    Horizontal  1.6 um  y 3.52    21.6 um 10 stripes, x 2.16 to 200.88
                                                    below the notch and 2.16 to
                                                    102.68 beside it
M8     VDD    Horizontal  1.6 um  y 6.72    21.6 um 9 stripes, as VSS
M9     VSS    Vertical    1.6 um  x 3.52    21.6 um 10 stripes, y 2.15 to 200.89
                                                    west of the notch and 2.15 to
                                                    102.68 under it
M9     VDD    Vertical    1.6 um  x 6.72    21.6 um 9 stripes, as VSS
====== ====== =========== ======= ========= ======= ===============================

The stripes of the two nets are 1.6 um apart, so each pair takes 4.8 um of
every 21.6 um and leaves 16.8 um free. Sign-off feeds each net at its M9
pins as ideal sources, so the top's grid meets the slice on M9. A top mesh
of the same pitch, with each copy placed so that its stripes fall on the
top's, continues straight across the slice.

3. Clocks
=========

3.1 Clock ports
---------------

Two clocks enter the slice, listed below. They are asynchronous to each
other, and the top must set no timing relation between them.
Configuration, reports and the
other domain's reset cross by toggle handshakes through two-stage
synchronizers, which the slice bounds internally (Sort Slice
Specification, section 4.1).

======== ========== ============= ============= ============================
Clock    Frequency  Period, func  Period, shift Registers
======== ========== ============= ============= ============================
``clk``  800 MHz    1.25 ns       10 ns         All but the APB registers
``pclk`` 100 MHz    10 ns         10 ns         APB registers, scan chain 7
======== ========== ============= ============= ============================

Timing assumes 40 ps of setup and 8 ps of hold uncertainty on both clocks,
with 5% early and late derates on cells and nets and 10% on the SRAM
macros.

3.2 Insertion delay and skew
----------------------------

The trees of run R9 are listed below, over every register and
macro clock pin of each clock on the extracted block, from the project's
clock check (SS and FF) and the sign-off's port-skew items (mean arrival
at every corner). The skew is the latest arrival less the earliest, and
the mean arrival of the port registers is the reference of the port
budgets (section 5). The latest arrival and the skew are the tree's own,
without derates. The limits give the latest arrival and the skew, as the
Sort Slice Specification, section 8, sets them. It sets none at TT.

======== ====== ======================== ========================= ==================== ===========
Clock    Corner Mean arrival (ps)        Latest arrival (ps)       Skew (ps)            Limits (ps)
======== ====== ======================== ========================= ==================== ===========
``clk``  SS     333.0                    380.9                     96.1                 450 / 100
``clk``  TT     251.9                    not measured              not measured         none
``clk``  FF     207.8                    246.4                     69.3                 300 / 70
``pclk`` SS     106.4                    112.2                     11.4                 200 / 60
``pclk`` TT     78.1                     not measured              not measured         none
``pclk`` FF     63.7                     68.1                      7.8                  120 / 40
======== ====== ======================== ========================= ==================== ===========

The Liberty models carry this insertion in their arcs, so the top balances
its tree to each copy's ``clk`` and ``pclk`` pins against them.

4. Resets
=========

Both resets are active low, listed below. A reset pin may fall and rise
at any time relative to its clock. Each is sampled by two flip-flops of
its own clock (``reset_sync``) and acts as a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. The assertion therefore
passes through the two stages as well, and the release follows two cycles
of the domain's clock after the pin rises (Sort Slice Interface, section
4.1). Each reset is also synchronized into the other domain.

=========== ======= ================================ =====================================
Pin         Domain  Minimum low time                 Seen inside
=========== ======= ================================ =====================================
``rst_n``   clk     8 ``clk`` and 4 ``pclk`` cycles, Stream handshakes low from the second
                    both clocks running              rising ``clk`` edge after the fall
``presetn`` pclk    8 ``clk`` and 4 ``pclk`` cycles, Core sees it from the fifth or sixth
                    both clocks running              rising edge of ``clk`` after
                                                     ``presetn`` falls, depending on the
                                                     phase of the fall
=========== ======= ================================ =====================================

The minimum width is set by the configuration crossing. A pulse of 40 ns
(four ``pclk`` cycles) leaves 8.75 ns of margin and covers the eight
``clk`` cycles (Sort Slice Specification, section 4.2). A transfer
completed on the first two ``clk`` edges after ``rst_n`` falls is
discarded, and none completes from the third edge until the core leaves
reset (Sort Slice Interface, section 4.2). ``pready`` is low during an
APB reset and for the two ``pclk`` cycles after ``presetn`` rises, and it
comes from the second stage of the APB reset synchronizer in every mode.

In the functional mode each pin reaches only the first stages of its
synchronizers. It is timed with half a period of its own clock as input
delay and without a hold check, and each path is bounded as below, counted
from the clock edge that launches the input.

================================================ ========
Path                                             Bound
================================================ ========
``rst_n`` to both synchronizers                  1.25 ns
``presetn`` to the ``pclk`` synchronizer         10 ns
``presetn`` to the core's copy, in ``clk``       6.25 ns
================================================ ========

The bound into the core's copy is the input delay of ``presetn`` plus one
``clk`` period, which keeps the core's view of an APB reset at the ``clk``
edge that the Sort Slice Interface, section 4.3, gives.

When ``test_mode`` is high, each pin drives the reset of its domain's
registers directly, past the synchronizer, so that the tester controls
reset during scan. In the shift mode both pins are therefore timed as
synchronous data inputs with 5 ns of input delay and a hold check.

5. Port Budgets
===============

5.1 Reference
-------------

Each budget is the share of the period used outside the slice, counted
from the mean arrival of the port's clock at the slice's registers
(section 3.2), not from the clock pin. An input budget of 0.50 ns means
that the data must reach the pin within 0.50 ns of the clock edge as the
slice's registers see it on average. An output budget of 0.50 ns leaves
the neighbour 0.50 ns after the pin. All minimum delays are 0. An input
must therefore hold its value until the clock edge at the mean arrival,
and a neighbour may need no hold time on an output beyond that edge. Each
data port is registered beside its pins, and each ready from a neighbour
lands in a register before it fans out (Sort Slice Specification, section
5).

5.2 Budgets by interface
------------------------

The maximum input and output delays as signed off are listed below in ns.
In the shift mode every port has half the 10 ns period on its own clock.

================ ========================== ========================== ===== ====== ====== ======
Interface        Inputs                     Outputs                    Clock In     Out    Shift
================ ========================== ========================== ===== ====== ====== ======
Run stream       run_valid, run_data,       run_ready                  clk   0.50   0.50   5.0
                 run_last
Payload load     load_valid, load_data,     load_ready                 clk   0.50   0.50   5.0
                 load_last
Suffix request   suffix_req_ready           suffix_req_valid,          clk   0.44   0.44   5.0
                                            suffix_req_row,
                                            suffix_req_batch
Suffix response  suffix_rsp_valid,          suffix_rsp_ready           clk   0.44   0.44   5.0
                 suffix_rsp_data,
                 suffix_rsp_row,
                 suffix_rsp_batch
Gathered output  gather_ready               gather_valid, gather_data, clk   0.68   0.68   5.0
                                            gather_keep, gather_tie,
                                            gather_last
APB              paddr, psel, penable,      prdata, pready, pslverr    pclk  5.0    5.0    5.0
                 pwrite, pwdata
Core reset       rst_n                      none                       clk   0.625  none   5.0
APB reset        presetn                    none                       pclk  5.0    none   5.0
Scan, chains 0   scan_in[6:0]               scan_out[6:0]              clk   0.625  0.625  5.0
to 6
Scan, chain 7    scan_in[7]                 scan_out[7]                pclk  5.0    5.0    5.0
Scan enable      scan_en                    none                       clk   held 0 none   5.0
Test mode        test_mode                  none                       clk   held 0 none   held 1
================ ========================== ========================== ===== ====== ====== ======

5.3 Drivers and loads
---------------------

The electrical environment assumed at the ports is listed below. The
Liberty models are written without it (section 8), so the top times each
copy with its real drivers and loads. An output whose load at the top
exceeds the figure is outside what the slice's sign-off covered.

======================== ==========================================
Item                     Value
======================== ==========================================
Driver of every input    ``BUFx4_ASAP7_75t_R``, clocks included
Load on every output     5 fF
Load on ``gather_*``     10 fF, because the egress is farther away
======================== ==========================================

5.4 Slack as signed off
-----------------------

The worst slack of run R9 in each mode and corner is listed
below in ns, with propagated clocks on the extracted block.

====== ====== ======================== ========================
Mode   Corner Setup                    Hold
====== ====== ======================== ========================
func   SS     +0.016                   +0.011
func   TT     +0.235                   +0.011
func   FF     +0.304                   +0.005
shift  SS     +2.334                   +0.011
shift  TT     +2.839                   +0.011
shift  FF     +3.133                   +0.005
====== ====== ======================== ========================

6. Scan
=======

6.1 Chains
----------

Scan is full. All registers are ``SDFHx1`` scan flip-flops, 10,062 in
all (scan swap of run P8), stitched into eight chains after global
placement. The ``clk`` flip-flops are split into seven chains of equal
count, and chain 7 holds every ``pclk`` flip-flop. Once the clock tree is
built, each chain visits its flip-flops by clock leaf, from the latest
arrival to the earliest, so that few scan connections need hold buffers.
The chain lengths below are from the chain report of the stitch on the
fan-in 7 placement of run P7. They follow from the flip-flop count alone,
which the later floorplan does not change, while the order within a chain
is set again by each layout.

====== ======== =========== ============ ============== ==========
Chain  Clock    Flip-flops  scan_in x    scan_out x     scan_out
                            (um)         (um)           polarity
====== ======== =========== ============ ============== ==========
0      clk      1,420       55.740       59.196         True
1      clk      1,421       56.172       59.628         Inverted
2      clk      1,420       56.604       60.060         True
3      clk      1,421       57.036       60.492         Inverted
4      clk      1,420       57.468       60.924         True
5      clk      1,421       57.900       61.356         Inverted
6      clk      1,420       58.332       61.788         True
7      pclk     119         58.764       62.220         Inverted
====== ======== =========== ============ ============== ==========

``SDFH`` has only a QN output, so each stage inverts. A bit that enters a
chain of L flip-flops leaves it L cycles later, inverted when L is odd.
Each chain's last flip-flop drives its ``scan_out`` pin through a buffer
of its own. No chain ends on a synchronizer's first stage, and the SRAM
macros are in no chain. In the stitch of run P7, chains 5 and 6 ended in
the south arm, up to 239 um from their pins on the north edge.

6.2 Shift protocol
------------------

The pin settings of each test phase are listed below.

============ ========== =========== ============== ================ ===============
Phase        scan_en    test_mode   rst_n, presetn clk, pclk        Other inputs
============ ========== =========== ============== ================ ===============
Functional   0          0           As required    1.25 ns, 10 ns   Functional
Shift        1          1           1              10 ns, 10 ns     Any
Capture      0          1           Pattern values 10 ns, 10 ns     Pattern values
============ ========== =========== ============== ================ ===============

The tester drives both clocks at 10 ns. They may run in phase, because no
chain mixes them. With ``scan_en`` high, the flip-flops take SI, and the
clock gates take ``scan_en`` on their test enable, so the gated branches
clock as well. A full load takes 1,421 cycles (14.2 us), and chain 7 is full
after 119. With ``test_mode`` high, a low reset pin resets its domain's
registers at the next capture edge, past the synchronizer. Capture is
timed at 10 ns alone.

Each ``scan_in`` port enters its chain through a buffer beside its pin.
The shift simulation of run R9's final netlist, which shifts a
pattern through each chain with cells from the SS Liberty and models of
both clock gate drives, gave a pass on all eight chains.

6.3 Timing of scan_en
---------------------

In the shift mode, ``scan_en`` has no case analysis. It is timed as a data
input on ``clk`` with 5 ns of input delay, half the 10 ns period, so its
tree to the SE pin of each scan flip-flop and clock gate is checked at
the shift period, for setup and for hold. Shift paths are timed through
the SI pins and capture paths through the D pins, both at 10 ns.
``test_mode`` is held at 1 by case analysis.

The flow's repair constraints time ``scan_en`` at the functional clock
instead, with the same 5 ns of input delay and a multicycle of eight
periods for setup (seven for hold), which gives its tree the same 5 ns.
That multicycle holds only because the shift mode checks the real path,
and it is not a sign-off constraint. At the top, ``scan_en`` is therefore
a data signal of the tester on ``clk``, settled within 5 ns of the clock
edge at the slice's mean register arrival, changed only while the clocks
run at 10 ns, and tied low in functional use, where case analysis holds it
at 0.

7. Power
========

7.1 Power at the workload
-------------------------

Power is taken with the activity of the testbench's ``workload`` run on the
final netlist. That run sends ten full batches of 512 rows and four columns
of random keys without ties, with the sources always valid and the sink
always ready, which is the sustained rate (Sort Slice Specification,
section 11.1). The conditions and results are listed below, per copy.

============================ ==========================================
Item                         Value
============================ ==========================================
Corner                       TT
Mode                         func, ``clk`` at 1.25 ns, ``pclk`` at 10 ns
Activity                     Run ``workload``, whole run of
                             11,434 ns, zero-delay, so
                             glitches are not counted
Parasitics                   Extracted, with the sign-off loads
SRAM power added             1.6 mW a ``fakeram_256x64``, 1.0 mW a
                             ``fakeram7_128x64``, on top of their Liberty
Total                        68.90 mW (run R9)
Macros                       53.4 mW (32.2 mW from Liberty,
                             21.2 mW added)
Clock network                4.3 mW (the clock group of the
                             sign-off power report)
Leakage                      1.9 mW
============================ ==========================================

7.2 Static drop
---------------

The slice's share of the static drop budget is 3% of the supply on each
rail, measured at the power of section 7.1 with each net fed at its M9
pins as ideal sources (Sort Slice Specification, section 7). The drop of
the top's grid and package adds to it, so the chip's budget must leave the
slice these 3%. The results of run R9 are listed below.

====== ========================== ========================== ==========
Rail   Drop (%)                   Drop (mV)                  Limit
====== ========================== ========================== ==========
VDD    1.31                       9.16                       3%
VSS    1.18                       8.27                       3%
====== ========================== ========================== ==========

8. Hand-off Views
=================

8.1 Views
---------

The views are written from the routed and extracted database of the
block into one folder (build/sort_slice/handoff), as listed below.

===================== ============================== ===================================
View                  File                           Use
===================== ============================== ===================================
Layout                sort_slice.gds                 Stream of the block for the merge,
                                                     with fill and empty SRAM cells
Abstract              sort_slice.lef                 Placement and routing at the top,
                                                     pins by edge and layer,
                                                     obstructions shape by shape
Netlist               sort_slice.v                   Simulation, timing and equivalence,
                                                     without taps and fill
Physical netlist      sort_slice_physical.v          LVS and supply connection, with
                                                     taps, fill and supply pins
Parasitics            sort_slice.spef                Flat timing at SS, TT and FF
Constraints           sort_slice_func.sdc,           Each mode as signed off,
                      sort_slice_shift.sdc           self-contained
Timing models         sort_slice_ss.lib,             Block timing at the top, functional
                      sort_slice_tt.lib,             mode
                      sort_slice_ff.lib
Note                  README                         SRAM and extraction caveats
===================== ============================== ===================================

The figures of the Liberty models that depend on an SRAM are
estimates, because the kit gives the macros a typical view only, derated by
10% at each corner. Each library's comment attribute says so. One SPEF
serves all three corners, because the kit has one set of extraction
rules, so the corners differ in their cells and not in their wires.

Each Liberty model is written in a session with its corner alone, since
with several corners loaded the fast model took the slow corner's
clock-to-output. It is written from the functional constraints without
the driving cell and loads, which would otherwise be counted into every
arc, the clock port's included. The shift mode has no model, so the top
times shift flat, from the netlist, the SPEF and the shift constraints.

The constraints are written with all three corners loaded, so each port
budget refers to one register near the mean arrival at all three corners.
Sign-off chooses a register at each corner on its own, so the reference
pins of the written files can differ from those of sign-off.

8.2 Building and reading back
-----------------------------

``make handoff`` writes the views after the final stage and then reads
them back, and ``make signoff`` runs it as well. The views are written
afresh from the final database, GDS and SPEF, in six OpenROAD sessions of
one thread each, four at a time: the layout with the abstract, netlists
and SPEF, the constraints of each mode, and the model of each corner.

``make handoff-check`` then reads the views as the top would. It reads the
abstract over the kit's LEF, the three models and the netlist, links the
netlist, and compares each port with the routed database. A port fails
when it is missing from the abstract or a model, has another direction,
or lies on another edge or layer in the abstract than in the layout. The
check also requires each mode's constraints to read onto the netlist, no
signal pin in the abstract or layout that the netlist lacks, VDD and VSS
supply pins, obstructions on M1 to M9, and an abstract of the die's size.
``make handoff-check-fails`` requires the check to fail on three broken
copies of the abstract, each on its named port alone. The check of the
views of run R9 reported 828 ports checked against the abstract,
the SS, TT and FF models and both modes' constraints, with none failed.

9. Release 1.1
===============

Release 1.1 changes the report crossing by an ECO on release 1.0's
routed block. It was signed off in run E4 (commit ceba210), and its
hand-off views are written from the ECO database (``make eco-handoff``,
build/eco/sort_slice/handoff). The changes are given here so that
software can be written for both releases. Ports, pins, outline, clocks,
resets, port budgets and the register map are unchanged, and so are the
hand-off views' form and the rules of section 1.2. Software sees the changes below (Sort Slice
Interface, sections 3, 4, 5.2 and 8).

=================== ========================================================
Register            Release 1.1
=================== ========================================================
FRAMING             The live framing count. It changes alone within 8
                    ``pclk`` cycles of a framing error (4 where no status
                    transfer is in flight), and with the REPORT registers
                    when a report arrives.
STATUS.REPORT_VALID High once a report made since the core reset has arrived.
                    Cleared by either reset.
REPORT registers    After every APB reset the latest report made since the
                    core reset arrives again within 4 ``pclk`` cycles after
                    ``pready`` rises. Not specified while REPORT_VALID is
                    low.
UNMATCHED           Counts the responses dropped since the previous report
                    or the core reset, whichever is later.
=================== ========================================================

The hold slack at FF at the inputs reads 1.1 ps less in release 1.1
(+3.8 ps, on ``load_data[138]``) than in release 1.0 with the same
wires near the ports. The mean ``clk`` arrival moved by 0.01 ps with the
ECO's registers, and the register nearest it, from which the port budgets
count, became one whose mid arrival is the same but whose early arrival is
1.1 ps earlier (run E4, section 7).

Software that polls FRAMING no longer needs a batch to follow a framing
error. After an APB reset, software that needs the last report waits 4
``pclk`` cycles after ``pready`` rises, or until REPORT_VALID is high, before
it reads the REPORT registers. A read sequence takes STATUS, REPORT_BATCH,
the other REPORT registers and FRAMING, then REPORT_BATCH again, and keeps
the set when REPORT_VALID was high and both REPORT_BATCH values agree.

10. Release 1.2
===============

Release 1.2 gates the clocks of the eight gather banks and the two index
buffer halves by each macro's enable, by an ECO on release 1.1's routed
block (Sort Slice Release 1.2 Change Plan). It was signed off in runs W4 and W5
(commit 546745f), and its hand-off views are written from its own database
(``make power-handoff``, build/power/sort_slice/handoff). Ports, pins,
outline, clocks, resets, port budgets, the register map and every
behaviour that software sees are those of release 1.1. The power per copy
at the workload of section 7.1 is listed below for each release.

======== ========== ============== =================== ==============
Release  Total      Macros         Clock network       Run
======== ========== ============== =================== ==============
1.0      68.90 mW   53.4 mW        4.3 mW              R9
1.1      68.89 mW   53.4 mW        4.3 mW              E4
1.2      58.47 mW   43.0 mW        4.2 mW              W4
======== ========== ============== =================== ==============

For integration the changes are these. The ten macros' clock pins no
longer see every ``clk`` edge, only the edges at which the macro is
enabled, and in scan shift every edge, since ``scan_en`` opens the gates.
A top-level simulation or power analysis must therefore take the slice's
netlist and activity as they are, not assume a free-running macro clock.
The hold slack at FF at the inputs reads 0.6 ps less than in release 1.1
(+3.2 ps, again on ``load_data[138]``), because the port budgets count
from another reference register once the gated macro pins arrive later
(run W4's record, section 6). The ``clk`` skew is 94.5 ps at SS and 67.8
ps at FF.

11. Release 1.3
===============

Release 1.3 holds the stream handshakes low from the edge at which the
core reset acts, by an ECO on release 1.2's routed block (Sort Slice
Release 1.3 Change Plan). It was signed off in run X5 (commit
ae063c7), and its hand-off views are written from its own database
(``make reset-handoff``, build/reset/sort_slice/handoff). Ports, pins,
outline, clocks, port budgets and the register map are those of release
1.2. For integration the changes are these:

- ``run_ready``, ``load_ready``, ``suffix_rsp_ready``, ``suffix_req_valid``
  and ``gather_valid`` are low from the second rising ``clk`` edge after
  ``rst_n`` falls, so the neighbours see no transfer from the third edge
  until the core leaves reset (section 4).
- The constraints bound ``presetn`` into the core's copy of the APB reset
  to 6.25 ns (section 4), and the hand-off constraints carry that bound.
  Every release was signed off again with it (run X1 for releases 1.0 to
  1.2).
- Each of the five handshakes now also depends on the core reset
  synchronizer's second stage, a register on the core clock, through one
  OR2. The port timing and skew of release 1.3 are given in its run
  record (runs/reset_x1.rst).

12. Known Limits
================

The items below are open or rest on estimates.

================================ ==============================================
Item                             State
================================ ==============================================
SRAM timing                      Typical view only, derated by 10%. Slack and
                                 Liberty arcs through the macros are estimates
SRAM layout                      The kit has none. The cells are empty in the
                                 GDS, and the macro layout must be merged at the
                                 top before chip DRC and LVS
SRAM power                       Liberty plus the figures of section 7.1, so
                                 power and drop are estimates
Power activity                   Zero-delay simulation, without glitch power
Supply drop                      Static only, from ideal sources at the M9 pins.
                                 Dynamic drop and current density are not judged
Extraction                       One set of rules, no RC corners
Shift timing at the top          No Liberty model of the shift mode
Port budget reference            The written constraints' reference registers
                                 can differ from those of sign-off. Registers
                                 whose mid arrivals lie 0.01 ps apart can
                                 differ by 1.1 ps in early arrival, so the
                                 hold at the inputs can move by about that
                                 much when the choice changes (run E4,
                                 section 7)
Clock tree at TT                 No limit is set, and the project's clock check
                                 measures SS and FF
Capture                          Timed at 10 ns only, not at speed
Test patterns                    None generated and no fault coverage given.
                                 The shift simulation shows that the chains
                                 shift, not what they detect
Chain order                      Set again by each layout. The chain report
                                 and order file of each build are not
                                 among the hand-off views
Sign-off                         Release 1.0 (run R9, pass B), release
                                 1.1 (run E4) and release 1.2 (runs W4
                                 and W5): SIGNOFF PASS, again under the
                                 ``presetn`` bound in run X1. Release 1.3
                                 (runs X3 and X5): SIGNOFF PASS. The project's
                                 global-route slack check fails on 6 of
                                 500 endpoints of release 1.0
                                 (signoff/pending); the flow's estimate,
                                 not the block, is off there
Clock skew                       96.1 ps at SS and 69.3 ps at FF against
                                 100 and 70 ps (69.4 ps at FF in release
                                 1.1, 67.8 ps in release 1.2): little room
                                 at FF
Hold margin                      +4.9 ps at FF inside the block (+3.8 ps
                                 in release 1.1, +3.2 ps in release 1.2);
                                 flat timing at a top may read a few
                                 picoseconds less
Run buffer clock                 The run buffer's four macros are not
                                 gated in release 1.2 and draw their clock
                                 pins' power in every cycle (6.2 mW that
                                 gating would save)
================================ ==============================================

After run R6 the open items were hold after routing (-44.7 ps at FF),
``clk`` skew at SS and FF, clock slew at TT, data slew on the banks' write
data, and the buffer of ``scan_in[7]``. Run R7 closed hold at every corner,
the port buffer and ``clk`` skew at FF. Run R8 split the wide clock leaves
and repaired slew with a wider margin at global route, which closed the
clock slew at TT, the data slew at SS and ``clk`` skew at SS.
