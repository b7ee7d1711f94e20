..
   ------------------------------------------------------------------
   specification.rst    Specification of the sort slice
   ------------------------------------------------------------------

==========================
Sort Slice Specification
==========================

1. Design
=========

The sort slice sorts batches of up to 512 key records by their 48-bit
prefix, orders equal prefixes by a 64-bit suffix fetched from the
neighbouring column buffer and then by row index, and gathers up to four
64-bit payload columns into the sorted order. A columnar analytics
accelerator carries sixteen slices. The slice is built in ASAP7 with a
1.25 ns core clock, signed off for setup at SS (0.63 V, 100 C) and for hold
at SS, TT and FF.

The slice is one flat level, ``sort_slice``. A partition would shorten no
path, because each of the two hard structures (the merge loop and the gather
read path) sits inside one unit, and it would add abstracts, flat timing and
a split drop budget. What is seen at the ports and registers is given in the
Sort Slice Interface, which this document does not repeat.

This document describes release 1.3. Release 1.1 changed the report
crossing (section 4.1) by an ECO on release 1.0's routed block, release
1.2 gates the clocks of the gather banks and the index buffer (section 3.1)
by an ECO on release 1.1's, and release 1.3 gates the stream handshakes by
the core reset (section 4.2) by an ECO on release 1.2's. Release 1.0's RTL
and flow are kept, and the changes are described in the Sort Slice Release
1.1, 1.2 and 1.3 Change Plans.

2. Units
========

2.1 Overview
------------

The slice has five units on the core clock and one on the APB clock, listed
below with their SRAMs.

================ ================== ========================== ===============================================
Unit             Module             Macros                     Function
================ ================== ========================== ===============================================
Run buffer       ``run_buffer``     4 x ``fakeram_256x64``     Ping-pong run storage, batch descriptors
Merge tree       ``merge_tree``     none                       ``FAN_IN`` leaf queues, ``FAN_IN - 1`` nodes
Tie resolver     ``tie_resolver``   none                       Tie groups of up to eight, suffix fetch
Index buffer     ``index_buffer``   2 x ``fakeram7_128x64``    Ping-pong store of sorted row indices
Gather           ``gather``         8 x ``fakeram_256x64``     Payload load, bank scheduler, reorder buffer
Registers        ``apb_registers``   none                      APB slave, crossings, framing counter
================ ================== ========================== ===============================================

Every cell that is not inferred sits behind a wrapper: ``sram_256x64`` and
``sram_128x64`` around the macros, ``clock_gate`` around ``ICGx1_ASAP7_75t_R``,
``sync_cell`` for a two-stage synchronizer and ``reset_sync`` for a reset. The
RTL instantiates no other kit cell. The clock stage resizes every clock gate
to ``ICGx3_ASAP7_75t_R`` before it builds the tree, since the smallest gate
gave its branch's first buffer 119.5 ps of slew at SS (run R6).

2.2 Batch pipeline
------------------

Batches overlap in three stages. While batch N+2 arrives into one run-buffer
half, batch N+1 is merged from the other half into one index-buffer half,
and batch N is gathered from the other index half. Payload columns of batch
N+1 are loaded into the gather banks as batch N frees their column regions.

Up to four batches are in flight, so the configuration is bound to each
batch. When a batch's first run record is accepted, the batch size and
column count held by the core are captured with a batch number into a batch
descriptor. The number counts first records from 0 after each core reset and
wraps at 65,536, which is the count that the column buffer keeps. The
descriptor travels with the run-buffer half, then with the index-buffer half
to the gather, and through a three-entry queue to the payload loader. In
steady state the loader works one batch ahead of the gather and at most two
further batches have started, so three entries hold every descriptor that
the loader still needs. A fourth batch's first record waits until an entry
is free.

Each buffer changes owner by a handshake: a run half from ingest to merge
and back, an index half from the tie resolver to the gather and back, and
each gather column region from the loader to the reader and back. Halves
are filled and taken in turn, starting from half 0 after a core reset, so a
half that is handed over out of turn waits. The protocol is model-checked
(section 11.2).

2.3 Run buffer and merge tree
-----------------------------

Each run-buffer half is one 512-word space over two SRAMs, interleaved by
address (word a lies in SRAM a mod 2). A batch has one to ``FAN_IN`` runs,
packed end to end with a start pointer per run, and ends at the record count
in its descriptor. Runs may be of any length, so every fan-in from 4 to 12
and every batch size fits. A leaf without a run in the batch is empty from
the start.

Each leaf keeps a prefetch queue of four records. Each SRAM performs one
refill read per cycle, for the leaf with the fewest queued records among
those whose next record it holds. A single draining run alternates between
the two SRAMs, so the root rate of one record per cycle holds.

A compare-select node compares the 48-bit prefixes at the heads of its two
inputs, moves the smaller into its two-entry output queue and pops that
input. On equal prefixes the lower input goes first, so records of equal
prefix leave in run order and then in arrival order. Compare, select and pop
form a one-cycle loop at every node. A node decides from its own registered
queue state and the registered heads of its children, so no ready signal
crosses more than one level.

The root compares each prefix with the previous one of the same batch and
flags equality, counts records against the descriptor, and marks the batch's
first and last records. The previous prefix is cleared at each batch start,
so no tie group spans two batches.

``FAN_IN`` is a parameter from 4 to 12. For a fan-in that is not a power of
two the tree is unbalanced, with the leaves in run order.

2.4 Tie resolver
----------------

The tie resolver holds one record back to see whether the next one has the
same prefix. A record with no equal neighbour passes straight on, and the
batch's last record releases the held record and closes any open group.

A group of two to eight records is kept in an eight-entry group buffer. A
suffix request is issued for each member, with the batch number of the
descriptor that the tie resolver holds. The record stream stops at the
batch's last record until the batch is closed, so that descriptor always
belongs to the group being resolved. A response is registered at the port
and matched by its echoed row and batch. The batch is compared once with the
held number, so a response that names another batch matches no member and
is dropped and counted. The group is ordered by (suffix, row) once all
responses are in. A group of more than eight is written in merge order, each
member is marked, and the batch's count of such groups is kept for its
report. The merge tree stalls while a group is resolved.

Row indices are local to the batch, so 9 bits are used. They are written as
16-bit entries, four per 64-bit word, into the filling index-buffer half.
An entry holds the row in bits [8:0] and the tie mark in bit 15.

2.5 Gather
----------

Payload columns arrive column-major, four consecutive rows per 256-bit beat.
Row r of column c is stored in bank (r mod 8) at address c x 64 + floor(r /
8), so the eight 256-word banks hold one batch of four columns, and each
load beat writes four different banks.

Column region c (addresses c x 64 to c x 64 + 63 of every bank) has a flag
of its own. The region is loaded for the next batch that has a column c once
the last batch that used it has read it out, which is at the end of the
cycle in which that column's last read is picked. A batch with fewer columns
leaves the higher regions alone. A region counts as loaded on the edge that
accepts its last beat. Gating the load of column c on column c of the
previous batch alone deadlocks after a batch with fewer columns, and
freeing a region when its last request enters the window lets a payload
write overtake a read that still waits for its bank. Both were found by the
ownership and scheduler models.

The readout walks the sorted indices four at a time. Each index becomes a
request (bank, address, sequence number) in a 16-entry window. Each cycle
the scheduler picks the oldest request of each bank, and then grants, among
these bank winners, the oldest one of each lane (the value's lane in its
output beat). A bank winner that loses its lane stays in the window, and its
bank idles for the cycle. At most one read per bank and one per lane are
granted, so at most four reads complete in a cycle, which matches the
output's rate of one four-value beat a cycle. A pending payload write takes
the bank ahead of reads.

Read data is registered beside its bank. A lane crossbar after these
registers selects, for each lane, the value of the one bank granted for it,
and each reorder slot {beat, lane} is written only from its own lane. A
32-entry reorder buffer holds the values by sequence number modulo 32, and
a beat leaves in order once its four values are present. The lane rule
replaced an 8-to-1 selection in front of every slot, which put 97% of the
placed design's routing overflow on the reorder buffer (section 11.3).

The window is four rows of four entries, one row per index word. Picks go
to the oldest row first and then to the lower lane. A row is freed once all
its requests have been picked. The four reorder slots of a beat are
allocated together at window insert and freed on the edge the beat enters
the output register. A request whose beat is eight or more beats ahead of
the oldest beat in flight stays in the window unpicked until that beat
leaves, so no slot is written while it is occupied. With picks by bank
alone, the cycle-level model put nearly every insert stall at 32 slots on
the reorder slots. With the lane rule below, about 45% fall on the window,
so both bound the rate.

A payload write takes its banks ahead of reads. The loader announces the
banks of a write two cycles ahead, and the scheduler picks none of them in
the write's cycle. A write reaches its banks two cycles after its beat is
accepted. ``load_ready`` stays low for two cycles after the last beat of each
column, which keeps the first beat of the next column within the 12 cycles
that the Sort Slice Interface promises.

In the last beat of a column, lanes past row N - 1 issue no request, and
their data and tie bit are forced to zero. No beat mixes two columns. After
the batch's last column the index half is released in the cycle of its last
index read, and the next batch's first index read can follow in the next
cycle.

``gather_ready`` lands in the skid register's control. It drives only the two
valid flags and the enable of the clock gate in front of the output data
register, never the reorder buffer or the data path.

The stages from index read to gathered beat are listed below, eight cycles
without conflicts.

===== ===============================================
Cycle Stage
===== ===============================================
1     Index SRAM read
2     Index register, bank and address decode
3     Window insert and per-bank pick
4     Bank address register beside the bank
5     Bank SRAM read
6     Read data register beside the bank
7     Lane select and reorder buffer write
8     Output register, ``gather_valid`` asserted
===== ===============================================

3. Memories
===========

The slice uses fourteen kit macros, listed below. Their Liberty is
typical-only, so every SRAM timing arc is derated by 10% and the figures that
rest on them are estimates.

============ =================== ===== ============== ====================================
Group        Macro               Count Size (um)      Use
============ =================== ===== ============== ====================================
Run buffer   ``fakeram_256x64``  4     16.72 x 42.0   Two halves of two SRAMs
Index buffer ``fakeram7_128x64`` 2     16.72 x 21.6   One half each, 512 x 16-bit entries
Gather banks ``fakeram_256x64``  8     16.72 x 42.0   Bank r mod 8, 64 rows x 4 columns
============ =================== ===== ============== ====================================

The project writes the behavioural model of both macros, because the kit's
``fakeram7_128x64`` model is an empty stub and its ``fakeram_256x64`` model ORs
each write into the old word. Both models write the new word and give read
data one cycle after a read access. All signal pins lie on the macro's west
(long) edge on M4, so macros are placed in R0 or MY only.

3.1 Macro clock gating
----------------------

A macro does nothing on a clock edge at which ``ce_in`` is low and keeps its
read data, so from release 1.2 on the clock of each gather bank and index
buffer macro is gated by the macro's own enable. The gate is the project's
clock gate wrapper in the SRAM wrapper (``sram_256x64_gated``,
``sram_128x64``), with ``scan_en`` on its test enable as for every other
gate, so that in scan shift every macro sees every pulse. The run buffer's
four macros keep an ungated clock, because the route of their clock leaf
after the change made the tree too slow for the ``clk`` window at FF
(Sort Slice Release 1.2 Change Plan, section 4.1).

============ ===== ============== ================ ============================
Group        Count Clock          Workload duty    Enable
============ ===== ============== ================ ============================
Gather banks 8     gated          0.560            Loader write or granted read
Index buffer 2     gated          0.350            Fill write or drain read
Run buffer   4     ungated        0.280            Fill write or refill grant
============ ===== ============== ================ ============================

In layout each gate is an ICGx8DC (LVT) in place of the macro's clock
buffer, whose delay it matches within 1 ps at FF and 4 ps at SS.

4. Clocks, Resets and Modes
===========================

4.1 Clocks
----------

Two clocks enter the slice, and they are asynchronous to each other.

======== ======= ================ ================= ===========================
Clock    Port    Period in func   Period in shift   Registers
======== ======= ================ ================= ===========================
``clk``  clk     1.25 ns          10 ns             All but the APB registers
``pclk`` pclk    10 ns            10 ns             APB registers
======== ======= ================ ================= ===========================

Configuration crosses from ``pclk`` to ``clk`` by a toggle request through
``sync_cell``, while the transfer register stays stable until the acknowledge
returns. The transfer register holds the batch size, the column count and a
written flag, which is set when CONFIG has been written since the last APB
reset. The core applies a configuration through the batch descriptor.

Reports cross back in the same way, as a status rather than single
reports. The transfer register holds the latest report, a flag that a
report has been made since the core reset and the live framing count. A
pending flag is set by a report, by a framing error and during a reset of
either side, and it launches a transfer when none is in flight. A request
in the cycle of a launch keeps the flag set, so the newer values follow in
a second transfer. In release 1.0 the transfer register held one report,
with the framing count of its time, and was sent once.

4.2 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous at the pin, and each is synchronized by
``reset_sync`` into a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. Only control state is reset. Each stream handshake
that the slice drives is also ANDed with the second stage of the core
reset synchronizer, so that it is low on the edge at which the reset acts
and no transfer completes there. The stage has no test bypass, so the
handshakes, like ``pready``, have no path from a pin in test mode.

A reset of one domain leaves the other running. Each domain's reset is also
synchronized into the other domain, and both halves of each handshake are
held in reset while either side is. After a core reset the APB side sends
the whole configuration again, and ``run_ready`` and ``load_ready`` stay low
until the core holds it. APB writes during a core reset are accepted and
delivered after it. The core-clock neighbours are reset by the same
``rst_n``, so no transfer spans a core reset.

An APB reset alone returns the registers to their defaults and sends them to
the core, and batches in flight keep their descriptors. The core sets a hold
flag when its copy of the APB reset is high while it holds a configuration.
While the flag is set, the run buffer keeps ``run_ready`` low at a batch's
first record, and the records of the batch in progress are still accepted.
The flag is cleared by a core reset and by a transfer whose written flag is
set. The core captures no transfer while its copy of the APB reset is high,
and the request toggle of a transfer launched before the reset is cleared
within the reset, so only a CONFIG write made after the reset releases the
hold. When the two resets overlap, the core reset clears the flag with the
configuration, and no configuration is captured while the core's copy of the
APB reset is high, so the flag stays clear and the defaults apply without a
write.

Each reset pin must stay low for four ``pclk`` cycles (40 ns). The limit is
set by the configuration crossing. When ``rst_n`` or ``presetn`` falls, the
request toggle on the ``pclk`` side must be cleared and pass the core's
request synchronizer before the core leaves reset, or the old toggle is
taken as a new request. The worst-case times are listed below for a pulse of
exactly 40 ns. A first sampling edge close enough to the pin change to go
metastable adds no time, because the next edge a period later samples
cleanly.

================================================================ ==========
Event                                                            After fall
================================================================ ==========
Toggle cleared by the ``pclk`` copy of the reset (3 ``pclk``)    30.0 ns
Cleared toggle at the output of ``u_request_sync`` (2 ``clk``)   32.5 ns
Earliest core release, 2 ``clk`` edges after the pin rises       41.25 ns
Margin                                                           8.75 ns
================================================================ ==========

A pulse of 31.25 ns would leave no margin. The report crossing needs less,
because its sender is on ``clk``. A 40 ns pulse is always seen by the other
domain's copy, and the core's copy of ``presetn`` stays asserted for at
least 30 ``clk`` cycles, so the hold flag is never missed. The eight-cycle
``clk`` minimum of the Sort Slice Interface is covered by the 40 ns of the
``pclk`` minimum.

4.3 Modes
---------

The slice has two modes, listed below.

========= ============= =============== ================================
Mode      ``scan_en``   ``test_mode``   Clocks
========= ============= =============== ================================
``func``  0             0               ``clk`` 1.25 ns, ``pclk`` 10 ns
``shift`` 1             1               Both 10 ns
========= ============= =============== ================================

5. Ports and Floorplan Edges
============================

Each interface is placed on one edge of the L-shaped outline. The budgets
are the specification's, and the ready of a stream takes its stream's budget
in the other direction.

==================== ===================== =================== ====================
Interface            Prefix                Edge                Delay in func
==================== ===================== =================== ====================
Core clock, reset    ``clk``, ``rst_n``    North               none
Run stream           ``run_``              West, upper half    0.50 ns
Payload load         ``load_``             West, lower half    0.50 ns
Suffix request       ``suffix_req_``       Notch west edge     0.44 ns
Suffix response      ``suffix_rsp_``       Notch south edge    0.44 ns
Gathered output      ``gather_``           South               0.68 ns
APB                  ``p``                 North               5 ns on ``pclk``
Scan                 ``scan_``, test_mode  North               half the period
==================== ===================== =================== ====================

Ports are driven by ``BUFx4_ASAP7_75t_R``. Outputs carry 5 fF, and the
gathered output 10 fF because its neighbour is farther away. In ``shift``
every port has half the 10 ns period. Each data port is registered beside
its pins, and each ready from a neighbour lands in a register (a skid
buffer) before it fans out.

6. Throughput
=============

A 512-row batch with four columns is 2,048 writes and 2,048 reads on eight
single-port banks, so no schedule takes fewer than 512 cycles. In steady
state one column loads while another is read, and four writes and up to four
reads share the eight ports each cycle.

Requests in flight are bounded by the reorder buffer. With 16 slots, each
held for six to eight cycles, the scheduler is limited near 1,000 to 1,220
cycles a batch, too close to the 1,300-cycle limit. With 32 slots behind the
16-entry window the cycle-level model gives about 650 to 670 cycles with
picks by bank alone. The lane rule of section 2.5 costs some picks, and the
testbench's workload measured 816 to 820 cycles with it against 756 to 768
without. The merge (512 cycles plus the tree's fill) and the ingest (512
cycles) are shorter, so the gather sets the rate.

The testbench's workload run measures the figure ``batch_cycles``, defined in
the Sort Slice Interface, section 2.6. The limit is 1,300 cycles.

With one column the gather needs about a quarter of the workload's 816
cycles, so the ingest and the merge set the rate. Each takes 512 cycles for
512 records. The merge keeps one record a cycle even when a batch is a
single run, because each SRAM refills a leaf in every cycle and the run
alternates between the two SRAMs of its half (section 2.3). The testbench's
merge run measures ``merge_cycles``, the longest interval in ``clk`` cycles
between the last beats of consecutive batches, over six steady-state batches
of 512 records in one run with one column. The limit is 600 cycles, which
allows for the tree's fill and the handover of each half. The run measured
530 cycles, and 522 to 528 with eight other seeds. With one SRAM refilling a
leaf only once its queue was empty, it measured 1,025 cycles, so the loss of
one SRAM's refill rate exceeds the limit.

7. Floorplan
============

The outline is an L: the bounding box less a notch of about a quarter of
its area at the north-east corner, where the column buffer sits. The core is
sized for 53% utilization, counted as standard-cell and macro area over the
area of the L.

Data flows in at the west edge, through the north-west arm to the inner
corner of the L, and out through the south arm. Utilization is budgeted per
arm as well as over the whole core, and neither arm starts above 60%. The
placement of each unit is listed below.

=============== =============================================================
Unit            Place
=============== =============================================================
Run buffers     North-west arm beside the run pins, mirrored in pairs so that
                their pins face one channel that holds the leaf queues
Merge tree      Between the run buffers and the inner corner
Tie resolver    Band between the inner corner and the bank row, beside the
                suffix pins
Gather banks    One row of eight across the south arm, mirrored in pairs
                facing shared channels, below the tie resolver's band
Index buffers   A facing pair at the east end of the band under the bank row
Gather logic    Band under the bank row, west of the index buffers: the
                scheduler beside the index buffers, the lane crossbar under
                the bank channels, and the reorder buffer and output
                registers over the output pins
APB registers   Under the north edge
=============== =============================================================

The tie resolver's band is 21.6 um tall (about 1,000 um2 of tie resolver
at 47% of its area), which leaves 36 um under the bank row at ``FAN_IN`` 7.
That band holds the index buffers (21.6 um tall, 4.3 um from the south and
east core edges, 10.8 um apart) and about 2,400 um2 of synthesized gather
logic, which is about 44% of its area west of the index buffers.
The scheduler therefore has room beside both the index buffers that it
reads and the reorder buffer that it fills, and the gathered output's
registers lie against the south pins, which are centred on the band's part
west of the index buffers.

Macros are placed by a script that finds them by name, in R0 or MY, with
halos that leave room for about five hold buffers on each macro input. The
grid has M1 and M2 follow-pin rails, M5 and M6 straps that also reach the
macros' M4 supply pins, and an M8 and M9 mesh that carries the supply pins.
Signals use M2 to M7. Static drop is held to 3% per rail, with 1.6 mW for
each 256x64 macro and 1.0 mW for each 128x64 added to the workload's cell
power.

In run R9 (as in run R8) the sign-off's power at TT in the ``func`` mode, with the
activity of the bench's sustained workload run (``test=workload``, zero
delay), was 68.90 mW, 53.4 mW of it the SRAMs' estimate. The static drop at
that power, with each rail fed at its M9 pins, was 1.31% (9.16 mV) on VDD
and 1.18% (8.27 mV) on VSS. Both rest on the SRAMs' typical-only views and
the figures above, so they are estimates.

8. Timing
=========

A register-to-register path at 1.25 ns has about 1,060 ps for logic and wire,
after 60 ps of clock-to-output, 40 ps of uncertainty, 30 ps of setup and the
5% derate. The known long paths and their treatment are listed below.

================================== =================================================
Path                               Treatment
================================== =================================================
Merge loop (compare, select, pop)  48-bit compare as a tree of 16-bit compares,
                                   node and its queue placed together, SLVT allowed
SRAM read to reorder buffer        218 ps access plus 10% derate, read data
                                   registered beside each bank
Gathered output (0.68 ns)          ``gather_data`` straight from output registers
                                   beside the south pins
Suffix response (0.44 ns)          Registered at the port
SRAM inputs (50 ps hold)           SRAM clock pins balanced with the register
                                   tree, not on a separate macro tree
================================== =================================================

Placement, clock tree and global route each carry a stated setup margin.
Until the first layer RC correlation they were 100, 60 and 40 ps. The
correlation of the first extracted block (run K1) set them from the largest
optimism of each stage's estimate over the 50 worst extracted endpoints:
-50 ps for the placed slack with ideal clocks, and 50 ps after the tree
and at global route.

The clock trees are held to the limits below, taken over every register
and macro clock pin of each clock on the routed block with extracted
parasitics. They leave about 20% over the first clock tree (run R1), whose
``clk`` registers arrived between 292 and 374 ps at SS.

======== ================== ============== ================== ==============
Clock    Insertion at SS    Skew at SS     Insertion at FF    Skew at FF
======== ================== ============== ================== ==============
``clk``  450 ps             100 ps         300 ps             70 ps
``pclk`` 200 ps             60 ps          120 ps             40 ps
======== ================== ============== ================== ==============

The timing exceptions inside one clock are listed below with their reason
and the check that stands for them. The crossings between ``clk`` and
``pclk`` are bounded by one period of the faster clock in each mode and
checked by sign-off's crossing check.

=================================== ========= ============================================= ==========================================
Exception                           Where     Reason                                        Check that stands for it
=================================== ========= ============================================= ==========================================
No hold from ``rst_n``, ``presetn`` ``func``  Asserted asynchronously, and reaching only    Sign-off's crossing check (scheme reset,
                                              the first stage of each reset synchronizer    first stages only); testbench run
                                                                                            ``reset_width``
Setup multiplier 8, hold 7 from     Flow      ``scan_en`` changes only at the 10 ns shift   Sign-off's ``shift`` mode, which times
``scan_en``                                   clock, with a 5 ns input budget               ``scan_en`` as a data input, 5 ns budget
No setup from ``test_mode``         Flow      ``test_mode`` is static while a clock runs    Both sign-off modes hold ``test_mode`` by
                                                                                            case analysis, so no signed-off path
                                                                                            starts there
=================================== ========= ============================================= ==========================================

9. Test
=======

Scan is full. After the floorplan an odb script swaps every ``DFFHQN`` for
``SDFH``, and after global placement a second script stitches eight chains by
location: seven on ``clk``, balanced within 5%, and one on ``pclk``. Each
``scan_in`` port drives its chain through a buffer beside its pin, placed in
the stitch, where the scan ports first gain loads. Once the
clock tree is built, each chain keeps its flip-flops and ports but visits
them by clock leaf, from the latest arrival to the earliest, so that few scan
connections need hold buffers. ``SDFH``
has only QN, so chains invert between flip-flops. Clock gates take
``scan_en`` on SE. In ``test_mode`` the reset synchronizers pass ``rst_n`` and
``presetn`` straight through to the reset registers. ``pready`` comes from the
APB reset synchronizer's second stage in every mode, so that no path runs
from pin to pin in ``shift``, where each port has half the period. No chain
ends on a synchronizer's first stage.

10. Technology View
===================

A script generates the technology view at build time from the installed
ASAP7 platform, and it only removes or tightens. Signals are limited to M1
to M7, M8 and M9 carry power only, a don't-use list gives a reason for each
entry, and SLVT is capped at 28% of instances. LVT is the main flavour, and
it gives the flip-flops and clock buffers.

11. Verification
================

11.1 Testbench
--------------

The self-checking top-level testbench is written from the Sort Slice
Interface by an author who did not write the RTL. It has twelve runs, named
by their ``+test=`` argument, and the design review table gives the run that
covers each finding. The runs and their cases are listed below.

============= ===============================================================
Run           Cases
============= ===============================================================
workload      Ten full batches of random keys without ties, with sources
              always valid and the sink always ready, which give
              ``batch_cycles``
merge         Eight batches of 512 records, each sent as one run with one
              column, under the same traffic, which give ``merge_cycles``
ties          Long groups, groups of two to eight with equal and close
              suffixes, and two batches in flight whose tie groups lie on the
              same rows with inverted suffixes, so that an answer from the
              other batch reverses a group. Responses naming the other batch,
              or the own number with one bit flipped, are counted in
              UNMATCHED
sizes         Sizes 1 to 512 across beat boundaries, unequal runs and
              all-equal batches back to back
stalls        Random stalls on every stream, and no fourth batch started
              while the payload is held back
core_reset    Core reset with requests open, a column half loaded and a batch
              half sent, with CONFIG writes during the reset
apb_reset     APB reset in the middle of a batch of a non-default size. The
              batch finishes, and the next first record waits until CONFIG
              is written again, once with the reset values. A core reset
              after an APB reset, and power-up, need no CONFIG write
reset_width   Each reset pin low for exactly the minimum width, falling 50 ps
              after and 50 ps before a ``pclk`` edge, after an even number of
              configuration transfers, and ``presetn`` in test mode
config        Sizes and column counts changing on consecutive batches, and
              one CONFIG write changing both fields while a batch starts
hazards       The three full-size cases of section 11.2
latency       First gathered beat after a column's last payload beat
errors        Access errors, row and framing errors, unmatched responses and
              the saturation of FRAMING_ERRORS
============= ===============================================================

Every run checks that each low pulse the testbench drives on ``rst_n`` and
``presetn`` lasts at least eight ``clk`` and four ``pclk`` cycles, and that
the gathered output holds its data and sideband while ``gather_valid`` is
low (Sort Slice Interface, section 2.5). A batch that starts while a CONFIG
write is in flight can take either pair, so its first records are sent as a
whole batch of the smaller size, and a report for that batch shows that the
smaller pair was bound. Any other outcome, including a batch with one old
and one new field, fails on the gathered output.

A further run, ``wrap``, takes the batch number across 65,535 to 0 from the
core reset (Sort Slice Interface, section 2.1). Batches 0 to 65,528 hold one
record and one column. Batches 65,529 to 65,535 and 0 to 8 hold 12 rows and
two columns in tie groups, each with the records and rows of the batch
before and every suffix inverted. Suffix answers are delayed, so the groups
of batch 65,535 are resolved while batch 0 arrives. The run checks the
batch number of every suffix request and the reports of batches 65,535 and
0, and sends answers naming the neighbouring batch or the own number with
one bit flipped, which must be dropped and counted in UNMATCHED.

The sign-off bench holds twelve runs and repeats each one for every mutant,
so the ``wrap`` run is left out of it and started by ``make wrap-test``. It
simulates 662 us, in about ten seconds after a Verilator build of under two
minutes. ``make wrap-test-fails`` requires the run to fail on a copy of the
RTL whose batch counter wraps at 65,535.

11.2 Models
-----------

The buffer ownership protocol and the gather scheduler are model-checked in
Murphi (``make model``), and a cycle-level model of the scheduler gives the
expected batch interval. The models, their sizes and what they leave out are
described in the README of the formal folder. The results are listed below.

============================== ================ ========= ======================
Model                          Size             States    Result
============================== ================ ========= ======================
Ownership (messages)           2 run halves, 2  5,057,664 Pass
                               index halves, 4
                               regions, queue 3
Scheduler (cycles)             2 banks, window  2,395,641 Pass
                               4, 8 slots
Cycle-level scheduler, 32      Full size        none      652 to 671 cycles
slots                                                     a batch (mean)
Cycle-level scheduler, 16      Full size        none      900 to 910 cycles
slots                                                     a batch (mean)
============================== ================ ========= ======================

Four rules were found to fail in the models, and each is kept as a variant
that ``make model`` requires to fail again. Each has a testbench case at
full size, listed below.

================================= ===========================================
Failing rule                      Testbench case
================================= ===========================================
The gather takes whichever index  Run ``hazards``: three one-column batches,
half is full first                the second one's payload held back until
                                  the third batch's indices are complete
Column c of a batch waits for     Run ``config``: column counts 4, 1, 4 on
column c of the previous batch    consecutive batches under full traffic
A region is freed when its last   Run ``hazards``: two 512-row batches whose
request enters the window         last sorted rows all fall in bank 0
An insert is allowed while a      Run ``hazards``: ``gather_ready`` held low
reorder slot is occupied          for 64 cycles within a 512-row batch
================================= ===========================================

11.3 Layout runs
----------------

The flow through global placement runs in CI and is judged by the placed
slack, the congestion estimate and the layout picture. The later stages
are the clock tree with setup and hold repair at SS and FF, global route
with electrical and setup repair and then hold repair on the routed
parasitics (15 ps of margin, with only the nets that legalization moves
routed again, trial G1),
detailed route, hold repair on the OpenRCX extraction of the routed block
at both corners by flavour swaps, and fill with the GDS. The swaps give a
cell on the data path of each endpoint that misses hold by 5 ps a slower
flavour (LVT or SLVT to RVT), one cell an endpoint in each of six rounds,
and only where the cell keeps 30 ps of setup slack at SS and its nets keep
within 256 ps of slew; a swap that costs more is undone. The flavours share
footprint and pins, so no wire moves. On run R6's routed block the swaps
took hold from -35.3 to -21.3 ps at SS and from -44.7 to -35.6 ps at FF
with setup unchanged (trial E1). Repair by buffers on the extracted block
(``make eco-hold``) is held back from the default flow, because its
incremental detailed route visits every tile and takes as long as the first
route. The clock stage splits every leaf of ten registers or more whose
registers span more than the tree builder's cluster diameter (50 um,
half-perimeter of their box): two-means clustering cuts it, again while a
part spans more, and each part gets a buffer of the leaf's master at its
centre, driven from the leaf's own net (trial C5). The builder left 17 such
leaves of up to 71.8 um, and one of them broke the clock slew limit at TT
in run R7. Electrical repair at global route keeps 30% of each slew limit
in hand, against 20% at the other stages, since the bank write data nets
came out up to 1.43 times slower extracted than on the global route in
run R7. Each stage saves its database and is run again only when its scripts,
settings or inputs change. The runs that
changed the design are recorded in the run folder. The first placement put
97% of the global-route overflow on the reorder buffer's slot selection,
which led to the lane crossbar of section 2.5.

12. Size
========

The instance count is set mostly by ``FAN_IN``, from 4 to 12. Each step of
one adds about 2,700 cells. The counts of each synthesis, listed below, are
from the run records.

====================================== ======== ========
Design                                 FAN_IN   Cells
====================================== ======== ========
Slot selection in the reorder buffer   4        53,242
Slot selection in the reorder buffer   8        63,724
Lane crossbar                          4        39,910
Lane crossbar                          6        45,349
Lane crossbar                          7        48,068
Lane crossbar                          8        50,725
====================================== ======== ========

``FAN_IN`` is 7 in the delivered slice, the legal value whose synthesized
count lies nearest the planned 48,000 instances (run S2). Taps and fill
are not counted.
