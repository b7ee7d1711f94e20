..
   ------------------------------------------------------------------
   synth_fanin.rst    Merge-tree fan-in chosen from synthesis counts
   ------------------------------------------------------------------

=================================
Run S1: Fan-in at First Synthesis
=================================

The first synthesis of the complete RTL ran in OpenROAD-flow-scripts
(``make synth``, CORNER WC, LVT only, ``-noabc``, hierarchy kept) at three
values of ``FAN_IN``, by the top parameter alone. The counts below are the
flow's own ``synth_stat.txt`` lines.

======= ============ ============= ============== ==================
FAN_IN  Cells        Flip-flops    Cell area      Area with macros
======= ============ ============= ============== ==================
4       53,242       8,668         6,537 um2      15,686 um2
6       58,495       9,574         7,195 um2      16,344 um2
8       63,724       10,480        7,843 um2      16,993 um2
======= ============ ============= ============== ==================

Each step of two in the fan-in adds about 5,200 cells, two leaves of four
records and two compare-select nodes with their queues. The gather alone
maps to about 22,400 cells, mostly in the 32-entry reorder buffer's write
selection, so the slice lands above the planned 48,000 instances at every
legal fan-in. The rate does not depend on the fan-in, and the run length
follows it.

``FAN_IN`` was therefore set to 4, the legal value nearest 48,000. No logic
was added or removed to move the count.

The lane crossbar of run P2 then removed the reorder buffer's per-slot
selection, and synthesis gave the counts below.

======= ============ ============= ==================
FAN_IN  Cells        Flip-flops    Area with macros
======= ============ ============= ==================
4       39,910       8,668         14,357 um2
6       45,183       not recorded  not recorded
======= ============ ============= ==================

The growth measured so far is small. The scan swap adds no cell, and the
placement repair of run P4 added 320 buffers to the 39,896 synthesized
cells (0.8%), for 40,216 placed. The clock tree and hold repair are not run
yet. A few hundred tree buffers and one to five thousand hold buffers (the
SRAM inputs need up to five each) are expected, which puts the routed count
near 41,000 to 45,000 at ``FAN_IN`` 4 and near 46,500 to 50,500 at ``FAN_IN``
6. ``FAN_IN`` 6 would therefore come nearest 48,000 routed instances.

Its placement (run P3) missed the placed setup target by far, because the
larger merge tree pushed the gather scheduler east and split it across the
bank row. ``FAN_IN`` stays at 4, and ``FAN_IN`` 6 remains the count-based
choice, open until the scheduler's placement is guided.
