..
   ------------------------------------------------------------------
   design_review.rst    Findings of the plan review and their cover
   ------------------------------------------------------------------

==========================
Sort Slice Design Review
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the Sort Slice Specification or the
reason for none, and the testbench run or flow run that covers it.
Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A lone 512-row batch never completes, because the tie resolver holds
       record 512 waiting for a record 513. Back-to-back batches whose
       boundary records share a prefix form one tie group. Batches with
       fewer runs than ``FAN_IN`` cannot be framed.
     - High
     - A batch has one to ``FAN_IN`` runs and ends at its descriptor's record
       count. The root marks the last record and clears its previous prefix
       at each batch start. The last record releases the held record.
     - Testbench runs ``sizes`` (sizes 1, 9, 17, 49, 512, a lone batch
       followed by idle, two all-equal batches back to back)
   * - DR-2
     - A column-count change reaches each stage at its own boundary, so a
       batch is gathered with another batch's column count.
     - High
     - Batch descriptor captured at the first run record, carried with the
       run half, the index half and a three-entry loader queue.
     - Testbench run ``config`` (columns 4, 1, 4 and sizes 512, 7, 512 on
       consecutive batches under full traffic)
   * - DR-3
     - After an odd number of configuration writes, a core reset alone
       clears one toggle, and a later write looks acknowledged while the
       core keeps an old value.
     - High
     - Each reset is synchronized into the other domain, and both halves
       of each handshake are held in reset while either side is. The whole
       configuration is sent again after a core reset.
     - Testbench runs ``core_reset`` and ``apb_reset`` (odd and even write
       counts, a write inside the reset, an access in the first cycle after)
   * - DR-4
     - At ``FAN_IN`` = 12 whole runs do not fit in 256-word SRAMs, and fan-ins
       5 to 7 and 9 to 11 overflow the same way.
     - High
     - Each half is one 512-word space interleaved over its two SRAMs, with
       runs packed end to end from a start pointer per run.
     - Testbench run ``sizes`` (unequal runs, one to ``FAN_IN`` runs) at the
       chosen ``FAN_IN``
   * - DR-5
     - A core reset with suffix requests outstanding lets the next group
       take stale responses as its own.
     - High
     - The neighbours share ``rst_n`` (integration requirement). Responses
       echo their row and are matched by it, and an unmatched response is
       dropped and counted.
     - Testbench runs ``core_reset`` (requests outstanding, a half-loaded
       column) and ``errors`` (a response with no open request)
   * - DR-6
     - A 16-entry reorder buffer limits the gather to 1,000 to 1,220 cycles
       a batch against the 1,300-cycle limit.
     - Medium
     - A 32-entry reorder buffer behind the 16-entry window, slots allocated
       at insert and freed when their beat leaves.
     - Cycle-level scheduler model, Murphi scheduler model, testbench run
       ``workload`` (figure ``batch_cycles``)
   * - DR-7
     - Two groups longer than eight in one batch, with one report register,
       leave one group unflagged.
     - Medium
     - Every member of an unresolved group is marked and leaves with its
       value on ``gather_tie``. The report counts long groups per batch.
     - Testbench run ``ties`` (several long groups in one batch)
   * - DR-8
     - The north-west arm starts near 73% while the south arm is near 42%.
     - Medium
     - Tie resolver and index buffers in the south arm under the notch,
       bank row lowered, utilization budgeted per arm at 60% at most.
     - Floorplan check in CI (utilization per arm) and the placement
       runs' congestion maps
   * - DR-9
     - The locked cell ceiling is twice the estimated size.
     - None
     - No change. The ceiling allows for synthesis settings, and the size
       is held by the routed instance count and the choice of ``FAN_IN``.
     - Instance count at first synthesis and after placement in the run
       records
   * - DR-10
     - The first placement showed 97% of the routing overflow (137,108 in
       the global-route estimate, up to 46 tracks in one gcell) on the
       reorder buffer, whose 32 slots each select from all eight banks.
     - High
     - Lane crossbar: at most one read per lane a cycle, one selection per
       lane after the bank registers, and each slot written from its own
       lane. The batch interval rose from 768 to 820 cycles.
     - Placement runs P1 and P2 (overflow 747 after the change), the
       scheduler model with the lane rule, testbench run ``workload``
   * - DR-11
     - A suffix request names only a row, which is local to its batch.
       While one batch is merged and the next arrives, the column buffer
       holds suffixes of both and cannot tell which row 5 is meant. An
       answer from the wrong batch echoes the same row, is accepted, and
       orders the group by the wrong suffixes with no error.
     - High
     - The request carries the batch number (``suffix_req_batch``), the
       response echoes it (``suffix_rsp_batch``), and a response is matched
       on row and batch. Batches are numbered from 0 after each core reset
       by the slice and its neighbours alike.
     - Testbench run ``ties`` (two batches in flight with ties on the same
       rows and different suffixes, responses naming the other batch)
   * - DR-12
     - A core reset pulse shorter than a ``pclk`` period can be missed by
       the APB side, which then never resends the configuration, and the
       slice accepts nothing.
     - Medium
     - Already handled by the specification: each reset is held low for
       at least eight ``clk`` and four ``pclk`` cycles. The reason is now
       stated with it.
     - Testbench run ``reset_width`` (each reset at exactly 40 ns at the
       worst ``pclk`` phases, after an even number of transfers) and a
       width check on every run
   * - DR-13
     - An APB reset alone sends the default batch size to the core while
       the ingest keeps its own size. The slice then frames batches at the
       wrong boundary, and only a core reset recovers.
     - High
     - After an APB reset alone, the batch in progress finishes, and the
       core holds ``run_ready`` at the next batch's first record until a
       configuration from a CONFIG write after the reset arrives.
     - Testbench run ``apb_reset`` (reset in mid-batch with non-default
       sizes, hold until the write, no lost boundary)
   * - DR-14
     - Size and column count written separately could give a batch half
       of a new configuration, with no status showing when it applies.
     - Low
     - Already handled: one CONFIG register holds both fields and crosses
       as one transfer, and ``CONFIG_BUSY`` falls when the core holds it.
     - Testbench run ``config`` (batches started at offsets around a write
       that changes both fields take the old pair or the new one)

2. Findings from Layout Runs
============================

Timing of the first routed block found faults that the plan review did not.
Each is given as above, with the run that found it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - LR-1
     - In ``shift``, ``presetn`` reached ``pready`` through the APB reset
       synchronizer's bypass with no register between. Each port has half
       of the 10 ns period there, so the path had no time at all (run R1,
       global route).
     - Medium
     - ``pready`` comes from the synchronizer's second stage in every mode,
       which equals the functional behaviour. The reset registers keep the
       bypass.
     - Testbench run ``reset_width`` (``pready`` in test mode two ``pclk``
       edges after each edge of ``presetn``); the ``shift`` mode of the
       sign-off run
   * - LR-2
     - In ``shift``, ``rst_n`` and ``presetn`` reach every reset register
       through the bypass, a data path with a hold check. The repair
       constraints carried the functional mode's hold exception on both
       pins, so the flow never repaired that hold (run R1).
     - Low
     - The repair constraints keep the hold check on both pins; the
       functional mode alone leaves it out.
     - The ``shift`` mode of the sign-off run
