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

Run S2: Fan-in at the Frozen RTL
================================

The frozen RTL of commit 4e4d735 was synthesized again at three values of
``FAN_IN``, each in a build folder of its own, with the top parameter as
the only change and the flow's own settings (``make synth``, four
threads). Cells are sign-off's ``synth_cells`` figure from ``signoff run
--only size`` on each netlist, and the other columns are from the flow's
``synth_stat.txt``.

======= ============ ============= ============== ============ ==================
FAN_IN  Cells        Logic cells   Flip-flops     Clock gates  Area with macros
======= ============ ============= ============== ============ ==================
6       45,349       41,738        9,609          100          15,052 um2
7       48,068       44,253        10,062         106          15,402 um2
8       50,725       46,659        10,515         112          15,739 um2
======= ============ ============= ============== ============ ==================

Each step of one in the fan-in adds about 2,700 cells: a leaf with its
four prefetch slots and one compare-select node with its queues. ``FAN_IN``
7 lies 68 cells from the planned 48,000 and is the delivered value. No
logic was added or removed to move the count.

The whole testbench, coverage and mutants ran at ``FAN_IN`` 7 (``make
test``, six threads). The testbench's expected ``PARAMETERS`` value
follows the delivered fan-in, and its runs of one to ``FAN_IN`` runs then
reach seven runs a batch.

====================== ============= ===========
Figure                 FAN_IN 7      Limit
====================== ============= ===========
Testbench runs         16 of 16 pass -
bench_batch_cycles     816           1,300
merge_cycles           530           600
Line coverage          100%          90%
Branch coverage        100%          90%
Mutants caught         30 of 30      85%
Control mutants caught 18 of 20      70%
====================== ============= ===========

The two control survivors are the same tie-resolver slot-7 mutants as in
run M4.

The RTL is frozen again at commit 15d2308, which holds ``FAN_IN`` 7 and
the testbench's expected ``PARAMETERS`` value. Apart from the parameter,
rtl/ is unchanged since commit 514a882.
