..
   ------------------------------------------------------------------
   integration.rst    Integration notes for the sort slice
   ------------------------------------------------------------------

==============================
Sort Slice Integration Notes
==============================

1. Neighbours
=============

The slice sits between four core-clock neighbours and the APB bus of the
accelerator's control processor. The rules below must hold at the top level,
because the slice relies on them and does not check them.

- The ingest, payload source, column buffer and egress neighbours are reset
  by the same ``rst_n`` as the slice, so that no transfer spans a core reset.
  A neighbour that keeps state across the slice's reset will see its
  transfers dropped or answered out of step.
- The column buffer answers every suffix request exactly once, from the
  batch named on ``suffix_req_batch``, with the requested row and batch
  echoed on ``suffix_rsp_row`` and ``suffix_rsp_batch``. It numbers batches
  as the slice does, from 0 after each core reset. The slice waits for the
  answers without a time limit, so a lost response stops the merge.
- The payload source sends a batch's payload only after the batch's first
  run record has been accepted, and never holds back the run stream until a
  payload beat is accepted. Otherwise the two streams deadlock.
- Both clocks run while either reset is asserted, and each reset is held for
  at least eight ``clk`` and four ``pclk`` cycles.
- Software writes CONFIG and waits for ``CONFIG_BUSY`` to fall before the
  first run record of the batch that must use the new value.
- Software writes CONFIG after every APB reset, even with the reset values.
  Until that write arrives, the slice accepts no new batch.

2. Physical
===========

The slice is delivered as an L-shaped block. The column buffer occupies the
notch at the north-east corner, and the key-suffix pins lie on the notch's
west and south edges within about 40 um of the inner corner. Run and payload
inputs are on the west edge, the gathered output on the south edge, and
APB, clocks, resets and scan on the north edge.

Signals use M1 to M7. M8 and M9 carry the supply mesh and the supply pins.
The top level must leave the slice's share of the static drop budget: the
slice is signed off at 3% per rail on its own grid, and the drop of the
levels above adds to it.

3. Hand-off Views
=================

The hand-off views are GDS, LEF, Liberty at SS, TT and FF, the final
netlist, SPEF, and the SDC of each mode, all built from the routed
database. The flow does not reach routing yet, so none of them exists. The
SRAM timing in the Liberty will rest on the kit's typical-only macro views,
so it will be an estimate.
