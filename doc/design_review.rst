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
   * - LR-3
     - With ``scan_en`` free in ``shift``, so that its tree is timed there,
       the reset muxes in front of the D pins are live, and test mode takes
       ``rst_n`` and ``presetn`` past their synchronizers into the other
       domain's registers: 142 crossings with no entry (run R6).
     - Low
     - The tester holds both reset pins high while it shifts and changes
       them only between capture pulses. The crossings are listed for the
       ``shift`` mode under scheme ``other`` with that rule.
     - The crossing check of the sign-off run (10 of 10 items on run R6's
       build)
   * - LR-4
     - The clock stage balanced the gated branches on the placement
       estimate. After routing, branches behind an ``ICGx1`` with a long
       first net came out late (the payload loader's input gate slews
       119.5 ps at SS), and the bank write branches that had got delay
       buffers became the latest registers: hold -44.7 ps at FF and
       ``clk`` skew 111.9 ps at SS (run R6).
     - High
     - Open. The gates' drive and the branches' first buffer placement are
       to be fixed, and the balance judged on routed clock wires.
     - Clock tree check and hold in the sign-off run
   * - LR-5
     - The release 1.1 ECO routes its changed nets with every other net
       held as special wires, so that no released wire moves. Where the
       neighbour was such a special net, the router's check did not see
       the corner spacing rule, so its route gave 0 markers while the
       sign-off command's routing check found seven corner spacing markers
       on M2 and M3 beside the new wires (run E3).
     - High
     - Held shapes within about 2 um of a changed net's guides are also
       drawn as obstructions in the route session, against which the
       router checks every rule. The obstructions never reach the ECO's
       database.
     - Routing check of the ECO block's sign-off (run E4);
       runs/trials/corner_visibility.tcl shows the markers with the
       wires as read and with the obstructions, and none with the held
       nets as special wires (run E3's ECO block)

3. Review of the Floorplan for Fan-in 7
=======================================

The floorplan for ``FAN_IN`` 7 (runs P6 and P7) was reviewed once, apart
from its design, from the Sort Slice Specification and the floorplan record
with its placement picture alone, for faults in data flow, area per arm,
pin edges and channel room. The findings are given below with the change
each led to and the run that covers it. Outline figures, pin edges, the
vertical budget of the south arm and the band under the bank row were
found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Severity
     - Fix or reason
     - Covered by
   * - FR-1
     - The tie resolver's band (16.2 um by 99.4 um, 1,610 um2) starts at
       62 to 67% with the tie resolver alone, and 37% of its cells were
       placed outside it, in the east bank channel and under the row.
     - High
     - The band is 21.6 um (2,146 um2, about 47%), which leaves 36 um under
       the bank row for the gather logic (about 44%).
     - Run P8 (placement)
   * - FR-2
     - The placed setup of run P7 (+4.5 ps) is far from the 100 ps of the
       specification's first margins.
     - Low
     - The margins were derived again from the first extracted block (run
       K1): -50 ps at placement, 50 ps after the tree and at global route.
       Section 8 of the specification now gives them.
     - Stage margin check of each sign-off run
   * - FR-3
     - The tie resolver's write path to the index buffers now crosses the
       bank row (about 75 um), and tie resolver cells fill part of the east
       bank channel.
     - Medium
     - The write data, address and half are registered in the tie
       resolver and reach the SRAM inputs through the address select
       alone, a path with a full period. The channel's width is kept.
     - Placed and extracted setup paths into the index buffers' SRAM pins
   * - FR-4
     - The payload loader has no assigned place, and 71% of its cells sit
       in the bank channels, away from the load pins.
     - Low
     - Each load beat writes four banks across the row, so the loader
       belongs over the row. Its input registers follow the port buffers
       from ``buffer_ports``. The load ports' budget (0.50 ns) is checked
       by sign-off.
     - Port budgets in the sign-off run
   * - FR-5
     - Only a third of the output registers lie within 10 um of the south
       edge, and the pins' east third lies under the scheduler.
     - Medium
     - The output registers' clock-to-pin path is checked with propagated
       clocks by sign-off (run R4: +272 ps at SS). Their drivers' slew is
       repaired with a 20% margin from the tree on.
     - Output setup and slew in the sign-off run
   * - FR-6
     - The index channel (8.64 um) is narrow for about 140 macro inputs on
       a 21.6 um edge, with their hold buffers and a strap pair.
     - Medium
     - The index channel is 10.8 um.
     - Run P8 (placement), hold repair after the tree
   * - FR-7
     - Two single-cycle paths travel 70 to 150 um: scheduler pick to the
       address registers of the west banks, and the east banks' read
       registers to the reorder buffer.
     - Medium
     - Both are timed at every stage. Run P7's worst placed path was
       inside the scheduler.
     - Placed, global-route and extracted setup
   * - FR-8
     - The arm figures (56.2% and 51.8%) do not add up to the core figure
       (52.7%).
     - Low
     - The arm budget counts the tap cells, placed by then, among cells
       of no unit (166 um2). The core figure counts the synthesized
       netlist alone.
     - Floorplan report
   * - FR-9
     - The APB registers sit near the inner corner, not under the north
       edge as the specification's table gives.
     - Low
     - Their paths have 5 ns, and ``pclk`` is checked against its own
       insertion and skew limits. The table stands as the intended place.
     - ``pclk`` insertion and skew in the clock tree check
   * - FR-10
     - A fifth of the run buffer's logic sits under the north edge, away
       from the run pins.
     - Low
     - The run ports are registered behind their port buffers, and their
       budget is checked by sign-off.
     - Port budgets in the sign-off run
   * - FR-11
     - Hold buffers may not fit beside the macro pins if the halos cut the
       rows there.
     - Low
     - The hard halo is 1.08 um. The strip for hold buffers beside each
       macro's pin edge is a soft blockage, kept empty by global placement
       and open to repair.
     - Floorplan check (no row within a halo), hold repair after the tree
   * - FR-12
     - Slivers of 2.2 to 4.3 um between back-to-back macros and beside the
       core edges stay mostly empty.
     - Note
     - They hold the supply straps' rows, and repair may use them.
     - None
   * - FR-13
     - The record gave P6's overflow without its third part, and said both
       runs had the new port buffers.
     - Note
     - The record gives the run P6 netlist without port buffers, and the
       overflow as the router prints it.
     - Floorplan record

4. Review of the Release 1.1 Change Plan
========================================

The Sort Slice Release 1.1 Change Plan was reviewed once, before its RTL
patch was written, against the requirements and the Sort Slice Interface
alone. The findings are listed below with their fix in the plan, the
interface document or the testbench. Testbench runs are those of the
release 1.1 testbench. RV-7 was found while the netlist change was counted,
after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RV-1
     - A framing error or a report in the ``clk`` cycle in which a transfer
       launches. The launch takes the older count or report, and if the
       launch's clear of the pending flag wins over the new request,
       FRAMING or REPORT_BATCH stays behind with no batch following.
     - High
     - The request wins. The pending flag's next state is the request OR
       the flag held while no launch takes place, so a second transfer
       follows the first. The plan and the interface state it.
     - Runs ``framing_live`` (framing errors and reports swept across
       every ``clk`` phase of a transfer round trip), equivalence of the ECO
       netlist with the patched RTL
   * - RV-2
     - The plan did not say which reset clears each flip-flop of the
       crossing. Under some readings an APB reset alone leaves a phantom
       capture of the old transfer after the reset (with an odd number of
       transfers before it), a core reset tears a transfer at its capture
       edge, or FRAMING after a core reset misses its bound.
     - High
     - The plan now lists them, unchanged from release 1.0: the request
       toggle is cleared by the core reset or the core's copy of the APB
       reset, the acknowledge toggle by the APB reset or the ``pclk`` copy
       of the core reset, and neither synchronizer nor the transfer
       register has a reset. Both toggles are therefore clear, and both
       synchronizers have followed them, before either side leaves a reset,
       and the transfer register changes only at a launch.
     - Runs ``report_apb_reset`` (both toggle parities) and
       ``report_core_reset`` (``rst_n`` falling at every ``clk`` phase of a
       transfer)
   * - RV-3
     - The plan contradicted the Sort Slice Interface, sections 3, 4.2 and
       5.2, and left open what FRAMING reads during a core reset, what a
       read in the first cycle after ``presetn`` rises returns, and the
       order in which software reads the registers.
     - Medium
     - The interface document describes release 1.1, with these values,
       the read order, new rows in its section 6 and its differences from
       release 1.0 in its section 8. The bounds hold while neither reset
       is active.
     - Runs ``reset_access``, ``report_core_reset`` and
       ``report_apb_reset``
   * - RV-4
     - Release 1.0's testbench checks release 1.0's behaviour in places
       that release 1.1 changes on purpose (FRAMING against the count at
       the report, registers kept through a core reset), so those runs
       would fail unchanged.
     - Medium
     - The testbench patch changes those checks to release 1.1's
       behaviour and keeps every run. The changed checks are listed in the
       release 1.1 run record.
     - Every run of the release 1.1 testbench
   * - RV-5
     - The plan said that a core reset discards a dropped response's count,
       which the interface did not state. After a drop, a core reset and a
       report, the interface's wording gave UNMATCHED 1.
     - Low
     - UNMATCHED counts the responses dropped since the previous report or
       the core reset, whichever is later. The tie resolver's count is
       cleared by the core reset in both releases.
     - Run ``report_core_reset``
   * - RV-6
     - Bounds recomputed: capture at most 3 ``pclk`` edges after ``pready``
       rises (the plan said 2), REPORT_VALID low on the 3rd ``pclk`` edge
       after ``rst_n`` falls with no margin to a bound of 3, FRAMING after
       a core reset on the 4th edge.
     - Low
     - The stated bounds are 4 ``pclk`` cycles after ``pready`` rises, 4
       after ``rst_n`` falls, 5 after ``rst_n`` rises and 8 after a framing
       error, each with the synchronizer path that it assumes in the plan.
     - Runs ``report_apb_reset``, ``report_core_reset`` and
       ``framing_live``
   * - RV-7
     - The plan counted 16 cells for the removed framing bits of the
       latest report and their hold logic. Each bit has an AO21 and a NOR2
       besides its flip-flop, and five of the count's inverters serve only
       these bits, so 29 cells go there and about 34 in all.
     - Low
     - The plan's estimate and the ECO's goals were set again from the
       released netlist before the ECO was run.
     - Goals of the ECO's sign-off (cells added, removed and resized, nets
       rerouted)

5. Review of the Release 1.2 Change Plan
========================================

The Sort Slice Release 1.2 Change Plan was reviewed once, against the
requirements, the specification and the plan alone, before its first ECO
run. The findings are listed below with their fix and cover. RV-12 and
RV-13 were found in the first ECO run (run W1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RV-8
     - Run buffer macro 2's pin had 1.8 ps left to the FF window and 5.9
       ps at SS. The gate's own delay and the route of its leaf, which the
       plan counted apart, add up to more than that, and no repair of a
       path can mend the window.
     - High
     - The window is judged on a trial ECO before release. In run W1 the
       run buffer's leaf, routed again, reached its macros up to 19 ps
       later at FF. Release 1.2 gates only the gather banks and the index
       buffer, whose pins moved by 3.5 ps or less, and keeps the run
       buffer's macros on their buffers (plan, section 4.1).
     - Clock check on the ECO block at SS and FF, run W2
   * - RV-9
     - Six hold buffers take two nets each and six resizes more, so the
       plan's repair limits reach 72 nets against a goal of 60. A resize
       to a wider cell can also move a neighbour.
     - Medium
     - A repair swaps a cell's flavour first, which keeps footprint, pins
       and wires. The goals stay as written.
     - ECO change report and the sign-off's goals
   * - RV-10
     - Filler under the gates, if counted, would take the removed cells
       past the goal of 14.
     - Medium
     - The sign-off's frozen check does not count filler, as in release
       1.1; the configuration says so.
     - Frozen check and goals of the ECO's sign-off
   * - RV-11
     - Mutants that hold a gate's enable or test enable change nothing a
       port sees, so the locked bench cannot kill them.
     - Medium
     - The wrappers hold no operator, and the gate is a kit cell, so no
       mutant is drawn there. A mutant of a RAM's pins while idle is set
       aside by the sign-off. The patched copy's mutants are counted as
       for release 1.1.
     - Mutant run on the patched copy (30 of 30, 18 of 20)
   * - RV-12
     - A cell added at the top of the database's module hierarchy under a
       hierarchical name is not found by a SPEF reader that walks the
       hierarchy with ``/``, which then drops its nets' parasitics. In run
       W1 the ECO's own timing and the clock check read the gates' nets
       without their wires and missed five hold violations at FF.
     - High
     - Each gate is put into a module instance ``u_clock_gate`` of its
       wrapper, as synthesis builds it.
     - ECO timing and clock check of run W2 against the sign-off's
   * - RV-13
     - Every clock gate of the kit draws M2 (its clock pin's strap and
       obstructions). Placed on free sites that released M2 wires cross,
       the gates shorted with them in run W1 (56 shorts), which the ECO's
       route, holding the released wires, did not report.
     - High
     - Each gate goes to the nearest free sites in a 12 um window that no
       released M2 shape comes near, and the released nets that cross a
       gate where no such site exists are routed again (six in release
       1.2).
     - Sign-off routing and LVS checks, runs W3 to W5
   * - RV-14
     - The macro inputs' hold was given only at FF. The gate adds 3.8 ps
       at SS and 1.5 ps at TT.
     - Low
     - Hold at SS and TT is part of the sign-off's timing, which the
       record gives before and after.
     - Sign-off timing at SS, TT and FF
   * - RV-15
     - Paths at other sinks of a rerouted leaf move without touching an
       added cell, so a repair limited to paths through the gates could
       not mend them.
     - Low
     - The sinks of the leaves routed again count as touched.
     - Sign-off hold and setup at every corner
   * - RV-16
     - If the power run took its activity from the RTL mapped by name, the
       gated nets would run at the full clock rate and no saving would
       appear.
     - Low
     - The sign-off's workload runs on the final netlist, clock pins
       included, so each gated pin toggles at its macro's duty.
     - Sign-off power, and the macro pins' toggle rates in the record
   * - RV-17
     - The gate's cell in the ECO netlist (ICGx8DC, LVT) differs in drive
       and flavour from synthesis's (ICGx1, RVT), which a checker that
       pairs cells by name could reject.
     - Low
     - Both are the kit's latch-based gate with the same function, and
       the sign-off's equivalence compares functions.
     - Equivalence of the ECO netlist with the patched RTL resynthesized
   * - RV-18
     - The plan left its count of used reads open and its power table
       0.13 mW short of its total.
     - Note
     - The count is in the plan (no unused read), and the table has the
       macros' pin switching.
     - runs/trials/macro_duty.py

6. Findings of Release 1.3
==========================

Release 1.3 repairs two faults found in the signed-off block. They are
listed below with their fix and cover, with a weakness of the new run and
a fault of the first repair, found in run X2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RV-19
     - The five stream handshakes are registers that the core's
       synchronous reset clears, so each fell one edge after the reset
       was asserted. A transfer offered then completed on the edge that
       reset every core register, against the rule that no port accepts
       a transfer while the logic behind it is in reset. No bench run had
       a neighbour ready during a reset, because the bench cleared the
       neighbours' pins while ``rst_n`` was low.
     - High
     - Each handshake is ANDed with the second stage of the core reset
       synchronizer at the port and at every use inside its unit (Sort
       Slice Release 1.3 Change Plan, section 1; RV-22).
     - Testbench run ``reset_handshakes``, which fails on release 1.2's
       RTL for each of the five handshakes (``make reset-runs-fail``);
       equivalence and ``rtl`` on the ECO block
   * - RV-20
     - The 10 ns bound on every path from ``presetn`` outranked the
       one-period bound between the clocks, so up to 5 ns of wire into
       the core's copy of the APB reset, four core periods, passed
       sign-off and moved the hold of a first record three edges later
       than the interface states.
     - Medium
     - The functional constraints bound that path to 6,250 ps, the input
       budget plus one core period. Every release is signed off again
       with them.
     - Sign-off's setup timing of the functional mode at SS, TT and FF
   * - RV-21
     - The run ``reset_handshakes`` makes each traffic state fall at one
       ``clk`` phase only, sets the neighbours ready only from the third
       edge, so a transfer on the second edge is not exercised, and
       checks a handshake that its state does not target only when it
       happens to be high.
     - Note
     - Listed as a weakness of the run. Adding the other phases would
       take the failing count on release 1.2 past the bench's error
       limit.
     - None
   * - RV-22
     - A handshake gated by the units' synchronized core reset takes that
       reset's test bypass too. In the shift mode ``rst_n`` then reaches
       ``load_ready``, ``suffix_req_valid`` and ``gather_valid`` from pin
       to pin, which missed the shift mode's port budgets by up to 0.60 ns
       at SS in run X2.
     - High
     - The gates take the second stage of the core reset synchronizer,
       which equals the inverted core reset in the functional mode and has
       no bypass, as ``pready`` does on the APB side.
     - Sign-off's setup timing of the shift mode, run X3
