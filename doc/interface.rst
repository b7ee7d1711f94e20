..
   ------------------------------------------------------------------
   interface.rst    Ports, protocols and registers of the sort slice
   ------------------------------------------------------------------

========================
Sort Slice Interface
========================

The sort slice takes a batch of up to 512 key records as sorted runs, sorts
it by key prefix, resolves equal prefixes by a key suffix fetched from the
column buffer, and returns up to four payload columns in the sorted order.
This document gives what is seen at the ports and registers, fully enough to
verify the slice from outside. Sizes and timing are in the Sort Slice
Specification. It describes releases 1.1 to 1.3. Release 1.1 is the ECO
of the report crossing (signed off in run E4). Release 1.2 gates macro
clocks inside the slice and changes nothing that this document describes.
Release 1.3 holds the stream handshakes low on the edge at which the core
reset acts. Section 8 lists where earlier releases behave otherwise.

1. Ports
========

1.1 Port list
-------------

The slice has the ports below. Every port except ``pclk``, ``presetn`` and
the APB group belongs to the core clock ``clk``. Widths are in bits.

================== ===== ==== ===========================================
Port               Dir   Bits Description
================== ===== ==== ===========================================
clk                in    1    Core clock, 800 MHz
rst_n              in    1    Core reset, active low
run_valid          in    1    Run record valid
run_ready          out   1    Run record accepted when both are high
run_data           in    64   Key record: prefix [63:16], row [15:0]
run_last           in    1    Last record of a run
load_valid         in    1    Payload beat valid
load_ready         out   1    Payload beat accepted when both are high
load_data          in    256  Four payload values of one column
load_last          in    1    Last beat of a column
suffix_req_valid   out   1    Suffix request valid
suffix_req_ready   in    1    Suffix request accepted when both are high
suffix_req_row     out   16   Row whose suffix is requested
suffix_req_batch   out   16   Batch of that row
suffix_rsp_valid   in    1    Suffix response valid
suffix_rsp_ready   out   1    Suffix response accepted when both are high
suffix_rsp_data    in    64   Key suffix
suffix_rsp_row     in    16   Row of the suffix, echoed from the request
suffix_rsp_batch   in    16   Batch of the suffix, echoed from the request
gather_valid       out   1    Gathered beat valid
gather_ready       in    1    Gathered beat accepted when both are high
gather_data        out   256  Four payload values in sorted order
gather_keep        out   4    Lane holds a value
gather_tie         out   4    Lane's row belongs to an unresolved tie group
gather_last        out   1    Last beat of a column
pclk               in    1    APB clock, 100 MHz
presetn            in    1    APB reset, active low
paddr              in    12   APB address
psel               in    1    APB select
penable            in    1    APB enable
pwrite             in    1    APB write
pwdata             in    32   APB write data
prdata             out   32   APB read data
pready             out   1    APB ready
pslverr            out   1    APB error
scan_en            in    1    Scan shift enable, 0 in functional use
test_mode          in    1    Test mode, 0 in functional use
scan_in            in    8    Scan chain inputs
scan_out           out   8    Scan chain outputs
================== ===== ==== ===========================================

1.2 Streams
-----------

The run, payload, suffix request, suffix response and gathered output ports
are valid/ready streams. A transfer takes place on a rising edge of ``clk``
at which valid and ready are both high. A source that raises valid keeps it
high, with its data unchanged, until the transfer. Ready may rise and fall at
any time. The slice never makes a valid depend on a ready in the same cycle.

Once the core has been out of reset for one cycle, ``suffix_rsp_ready`` is
high in every cycle until the next core reset, so the column buffer never
waits on the slice.

2. Batches
==========

2.1 Configuration of a batch
----------------------------

Each batch has a size N of 1 to 512 rows and a column count C of 1 to 4.
They are set in the CONFIG register (section 5). The slice binds them to a
batch when it accepts the batch's first run record, and uses the
configuration that the core held at that moment. A CONFIG write therefore
applies to every batch whose first run record is accepted after
``CONFIG_BUSY`` has fallen following the write, and to no batch whose first
record was accepted before the write. For a batch that starts while a write
is on its way, either value can apply.

Batches are numbered from 0 after each core reset, modulo 65,536, in the
order in which their first run records are accepted. The ingest and the
column buffer count batches in the same way, since they are reset by the
same ``rst_n``.

2.2 Run stream
--------------

A batch arrives as one to ``FAN_IN`` runs, sent one after another. Each run
is a list of records in non-decreasing order of prefix, and its last record
has ``run_last`` set. Runs may have any length, including one record, and the
sum of their lengths is N. ``FAN_IN`` is 7 in the delivered slice and can be
read in the PARAMETERS register. The fields of a record are given below.

============ ======== =========================================================
Field        Bits     Meaning
============ ======== =========================================================
prefix       [63:16]  Normalized key prefix, compared as an unsigned number
row          [15:0]   Row index within the batch, expected below N
============ ======== =========================================================

The batch ends with its N-th record, which must have ``run_last`` set. The
next record is the first of the next batch. Two cases are framing errors,
counted in FRAMING_ERRORS:

- the N-th record of a batch without ``run_last``, after which the batch
  still ends.
- ``run_last`` on a record that would end run ``FAN_IN`` before the N-th
  record. It is ignored, and the rest of the batch joins the last run.

A run that is not in order, or a row repeated within a batch, gives every
record of the batch once in an order that is not specified, and their
payload values are not specified.

``run_ready`` is low while the core is in reset, until the core holds a
configuration after a core reset, while both run-buffer halves are in use,
and, at a batch's first record, while three batches are waiting for their
payload or while a CONFIG write is awaited after an APB reset (section 4.3).

2.3 Payload load
----------------

The payload of a batch is C columns of N 64-bit values, sent column after
column, column 0 first. Each beat carries four values of one column for
consecutive rows. The last beat of a column may be partial, and the lanes
past row N - 1 are ignored. The lane layout is given below.

============ ================ ==============================================
Lane         Bits             Value
============ ================ ==============================================
0            [63:0]           Column c, row 4j
1            [127:64]         Column c, row 4j + 1
2            [191:128]        Column c, row 4j + 2
3            [255:192]        Column c, row 4j + 3
============ ================ ==============================================

Here j counts the beats of a column from 0, and a column takes ceil(N / 4)
beats. ``load_last`` is set on the last beat of each column. A beat where
``load_last`` differs from that is a framing error. The slice counts beats
itself, so the data still lands by its count.

The payload of batch b is accepted only after the first run record of batch
b. ``load_ready`` is also low while the core is in reset and while the
column's storage still holds the same column of an earlier batch that has
not been read out. The payload source must therefore never hold back the run
stream until a payload beat is accepted, or the two streams deadlock.

2.4 Suffix requests and responses
---------------------------------

Records with equal prefixes within a batch form a tie group. A group of two
to eight records is resolved. The slice issues one request per member, in
the order in which the members left the merge, with the member's 16-bit row
on ``suffix_req_row`` and the number of its batch on ``suffix_req_batch``.
The column buffer can hold the suffixes of several batches, and it answers
each request once from the batch named, with the 64-bit suffix on
``suffix_rsp_data`` and the same row and batch on ``suffix_rsp_row`` and
``suffix_rsp_batch``. Responses may come in any order and with any delay,
from the cycle after the request's transfer onwards.

The group is then ordered by suffix, and equal suffixes by the 16-bit row,
both as unsigned numbers. The slice resolves one group at a time. It issues
no request for the next group until every member of the current group has
been answered, and it waits for the answers without a time limit.

A response is matched to a request of the current group with the same row
and batch that has not been answered. A response that matches none, such as
one that names another batch, is dropped and counted in UNMATCHED. Where
one row appears twice in a group, a response answers the earliest
unanswered member.

A group of more than eight records is not resolved. Its members leave in
merge order, which is the order of their runs, and within a run the order of
arrival. Each member is marked, and the mark appears on ``gather_tie``. Such
a group adds one to LONG_GROUPS.

2.5 Gathered output
-------------------

The output of a batch is C columns, column 0 first, each of ceil(N / 4)
beats. Beat j of column c carries column c's values for the rows at sorted
positions 4j to 4j + 3, in the lanes of section 2.3. The sideband of each
lane k is given below.

============== =====================================================
Signal         Meaning for lane k of beat j
============== =====================================================
gather_keep[k] Position 4j + k is below N
gather_tie[k]  The row at position 4j + k is in an unresolved group
============== =====================================================

Lanes without keep carry zero data and a zero tie bit. ``gather_last`` is set
on the last beat of each column. Batches leave in the order in which their
first run records were accepted.

Once the core has left reset, ``gather_data``, ``gather_keep``, ``gather_tie``
and ``gather_last`` change only on a rising edge of ``clk`` after which
``gather_valid`` is high. While ``gather_valid`` is low they hold the last beat,
or the values left by the core reset, so the 256-bit bus does not toggle
between beats.

2.6 Rate and latency
--------------------

A batch of 512 rows and four columns leaves within 1,300 cycles of the
batch before it, with random keys without ties, sources always valid and the
sink always ready. The figure ``batch_cycles`` in the testbench's workload run
is the longest interval in ``clk`` cycles between the last beats of
consecutive batches, taken over at least six steady-state batches.

When a batch's sorted indices are complete and the output is idle and
ready, ``gather_valid`` rises at the latest on the 12th rising ``clk`` edge
after the edge that accepts the column's last payload beat. Eight of these
cycles are the path from the index read to the output register.

3. Errors and Status
====================

The slice reports each batch once its last record has been written in
sorted order, which is before its gathered output. A report carries the
fields below, and the latest report can be read in the REPORT registers.

=============== ====== =====================================================
Field           Bits   Meaning
=============== ====== =====================================================
BATCH           16     Number of the batch
LONG_GROUPS     8      Groups of more than eight records in the batch
ROW_ERRORS      10     Records whose row is at or above N
UNMATCHED       10     Responses dropped since the previous report or the
                       core reset, whichever is later; saturates at 1,023
=============== ====== =====================================================

A record whose row is at or above N is written with the low nine bits of its
row, and the value gathered for it is not specified. Reports can be made
faster than the APB side takes them, for batches of a few rows, and then
only the latest is kept. The REPORT registers show a report, or a later one,
within 8 ``pclk`` cycles after it is made, and so within 8 ``pclk`` cycles
after the batch's first gathered beat. BATCH shows which one was read.

The framing error count (FRAMING_ERRORS) counts the framing errors since the
core reset and saturates at 255. It is not part of a report. It is sent to
the APB side with the latest report whenever either changes, and FRAMING
shows every framing error within 8 ``pclk`` cycles after the transfer in
which the error is detected, with no further batch. A framing error that
comes at least 10 ``pclk`` cycles after the previous framing error, the
previous report and the end of the last reset finds no status transfer in
flight, and FRAMING then shows it within 4 ``pclk`` cycles. UNMATCHED stays
a field of the report: a response dropped after a batch's report is counted
in the next report's UNMATCHED and is not shown before then.

The bounds in this section and in section 4 assume the clock frequencies of
section 1.1 and hold while neither reset is active.

4. Resets
=========

4.1 Reset timing
----------------

``rst_n`` and ``presetn`` are asynchronous at the pins and synchronized inside
the slice in two stages of their own clock. Each must be held low for at
least eight cycles of ``clk`` and four cycles of ``pclk``, with both clocks
running. Each domain leaves reset two of its own cycles after its pin rises.
A shorter pulse is not supported, because the other domain's copy of the
reset can then miss it or fail to overlap it, and the configuration
handshake can lose or repeat a transfer.

4.2 Core reset alone
--------------------

A low ``rst_n`` discards every batch in flight. The core reset acts from
the second rising edge of ``clk`` after ``rst_n`` falls. From that edge
until the core leaves reset, ``run_ready``, ``load_ready``,
``suffix_req_valid``, ``suffix_rsp_ready`` and ``gather_valid`` are low, so
no port accepts or offers a transfer from the third edge on. A transfer
completed on the first two edges after ``rst_n`` falls is discarded. The
ingest, payload source, column buffer and egress neighbors must be reset by
the same ``rst_n``, so that no transfer spans a core reset.

The APB side keeps running. CONFIG keeps its value, CONFIG writes are
accepted, and ``CONFIG_BUSY`` stays high during the core reset. After the
core leaves reset, the APB side sends the whole configuration again, and
``run_ready`` and ``load_ready`` stay low until the core holds it. Batch
numbers start again from 0.

A status transfer in flight when ``rst_n`` falls can still arrive within 3
``pclk`` cycles after the fall. REPORT_VALID falls within 4 ``pclk`` cycles
after ``rst_n`` falls and stays low until a report is made after the core
reset. FRAMING keeps its value through the core reset and shows the cleared
count, 0, within 5 ``pclk`` cycles after ``rst_n`` rises. While
REPORT_VALID is low, REPORT_BATCH, REPORT_TIES and REPORT_ERRORS are not
specified: after a core reset they can hold the report from before it.

4.3 APB reset alone
-------------------

A low ``presetn`` returns the registers to their reset values and sends
that configuration to the core. The core keeps running, and batches in
flight keep their configuration. The core sees the APB reset from the fifth
or sixth rising edge of ``clk`` after ``presetn`` falls, depending on the
phase of the fall, and a batch whose first record was accepted before that
edge finishes normally. The core then holds ``run_ready`` low at the next
batch's first record until a configuration from a CONFIG write made after
the APB reset has arrived, because the neighbours' batch size is not known
to the slice until software restores it. Software writes CONFIG after an APB reset, even with the reset values,
and the next batch starts once ``CONFIG_BUSY`` has fallen.

The APB reset clears REPORT_VALID, the REPORT registers and FRAMING. After
every APB reset the latest report made since the core reset, if any, and
the framing count are sent again, whether they were sent before the reset,
were in flight at it or were made while ``presetn`` was low. REPORT_VALID,
the REPORT registers and FRAMING show them within 4 ``pclk`` cycles after
``pready`` rises. A read in that time can return REPORT_VALID low and
FRAMING 0. A report made after ``presetn`` rises can miss that transfer
and follow in the next, up to 5 ``pclk`` cycles after ``pready`` rises.

This hold applies only when the core already held a configuration at the
APB reset. After a core reset, and at power-up with both resets, the core
uses the configuration that the APB side sends without a CONFIG write.

``pready`` is low while the APB side is in reset, including the two ``pclk``
cycles after ``presetn`` rises, so a transfer that starts in the first cycle
after the reset waits and then completes normally.

5. Registers
============

5.1 Access
----------

The registers are 32 bits wide at word addresses. ``paddr[1:0]`` is ignored.
A transfer completes in its access phase with ``pready`` high, without wait
states outside reset. ``pslverr`` is set on a write to any address other than
CONFIG, on a CONFIG write with a value out of range, and on a read of an
address not in the map. A transfer with ``pslverr`` changes nothing, and a
read with ``pslverr`` returns zero. Reserved bits read as zero and are
ignored on a write. ``pslverr`` is low in every cycle that follows a cycle
with ``psel`` low.

5.2 Map
-------

The registers are listed below.

======= ============== ====== ============================================
Address Name           Access Fields
======= ============== ====== ============================================
0x000   CONFIG         RW     [9:0] BATCH_SIZE, reset 512; [18:16] COLUMNS, reset 4
0x004   STATUS         RO     [0] CONFIG_BUSY; [1] REPORT_VALID
0x008   REPORT_BATCH   RO     [15:0] BATCH
0x00C   REPORT_TIES    RO     [7:0] LONG_GROUPS
0x010   REPORT_ERRORS  RO     [9:0] ROW_ERRORS; [25:16] UNMATCHED
0x014   FRAMING        RO     [7:0] FRAMING_ERRORS
0x018   PARAMETERS     RO     [3:0] FAN_IN
======= ============== ====== ============================================

CONFIG accepts BATCH_SIZE from 1 to 512 and COLUMNS from 1 to 4. A write
outside these ranges sets ``pslverr`` and leaves the register unchanged.

``CONFIG_BUSY`` is high from a CONFIG write, the end of an APB reset or the
start of a core reset until the core holds the register's current value. A
write while it is high is accepted, and the latest value is sent.
``CONFIG_BUSY`` reads high within 4 ``pclk`` cycles after ``rst_n`` falls,
and falls within 8 ``pclk`` cycles after the last CONFIG write, the rise of
``pready`` after an APB reset or the rise of ``rst_n``, whichever is latest.

``REPORT_VALID`` is high once a report made since the core reset has
arrived, and the REPORT registers then hold the latest one that has
arrived. The REPORT registers and FRAMING change together on one ``pclk``
edge when a report arrives, and FRAMING also changes alone when the count
changes. A read of several of them can straddle a report, so software
reads STATUS, then REPORT_BATCH, the other REPORT registers and FRAMING,
then REPORT_BATCH again, and takes the set only when REPORT_VALID was high
and both REPORT_BATCH values agree. FRAMING can be newer than the report
read with it.

6. Requests That Meet
=====================

The cases below are where two requests meet on one address or resource, with
their outcome.

================================== ==========================================
Case                               Outcome
================================== ==========================================
Payload write and read on one bank The write goes first and the read waits a
in one cycle                       cycle. Output order and values are
                                   unchanged.
CONFIG write during a batch        The batch keeps its configuration. The
                                   write applies as in section 2.1.
Two CONFIG writes in flight        The later value is sent, and CONFIG_BUSY
                                   falls once the core holds it.
Suffix response against a core     Responses are dropped with the reset. The
reset                              column buffer is reset too. A response
                                   after the reset matches nothing and is
                                   counted in UNMATCHED.
Two tie groups back to back        The first group is resolved and written
                                   before the second group's first request.
Run record and payload beat of one Independent, apart from section 2.3's
batch in one cycle                 rule that the first run record comes
                                   first.
Report arriving during a REPORT    The registers change together, and the
read sequence                      read sequence can straddle it.
Core reset during a REPORT read    The set can mix the reports from before
sequence                           and after the reset when both carry the
                                   same batch number. Software discards a
                                   set read across a core reset.
Framing error after a batch's      FRAMING shows it within 8 ``pclk``
report, with no batch following    cycles. The REPORT registers keep the
                                   report.
Report transfer in flight when     The transfer is sent again after the APB
``presetn`` falls                  reset, within 4 ``pclk`` cycles after
                                   ``pready`` rises.
Report or framing error in the     Sent in a later transfer, which follows
cycle in which a transfer leaves   once the first is acknowledged.
the core
Core reset after a report          REPORT_VALID falls. FRAMING shows 0 once
                                   the core has left reset.
APB transfer in the first cycle    It waits on ``pready`` and completes after
after presetn rises                the APB side leaves reset.
Run record in the first cycle      Not accepted until the core holds its
after rst_n rises                  configuration, then accepted normally.
First record of a batch after an   Not accepted until a configuration from a
APB reset alone                    CONFIG write after the reset has arrived.
                                   Records of the batch in progress are
                                   accepted.
Suffix response naming another     Dropped and counted in UNMATCHED. The
batch                              request stays unanswered.
================================== ==========================================

7. Scan
=======

``scan_en`` and ``test_mode`` are held low in functional use. In the netlist
as synthesized, ``scan_out`` is zero. The chains are stitched during layout,
and the delivered netlist shifts ``scan_in[k]`` to ``scan_out[k]`` through chain
k while ``scan_en`` is high. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``pclk``. Flip-flops in a chain invert between stages.

8. Changes from Earlier Releases
================================

Release 1.1 changes only how reports and the framing count reach the APB
side. In release 1.0 the behaviour differs as listed below.

=========================== =================================================
Release 1.1                 Release 1.0
=========================== =================================================
FRAMING shows a framing     FRAMING changes only when a report arrives, so a
error within 8 ``pclk``     framing error after the last report is shown at
cycles                      the next report, which may never come.
The latest report since the A report whose transfer is in flight when
core reset is sent again    ``presetn`` falls can be lost, and REPORT_VALID
after every APB reset       then stays low until the next report.
A core reset clears         REPORT_VALID stays high, and the REPORT registers
REPORT_VALID and, once      and FRAMING keep their values, through a core
sent, FRAMING               reset.
UNMATCHED restarts at the   The interface does not state what a core reset
core reset                  does to UNMATCHED. The count restarts there too.
=========================== =================================================

Release 1.3 changes only the stream handshakes during a core reset. In
releases 1.0 to 1.2 each of them falls one edge later, on the third rising
edge of ``clk`` after ``rst_n`` falls, so a transfer offered then still
completes on that edge and is discarded.

No port, address, field or reset value differs between the releases.
