..
   ------------------------------------------------------------------
   eco_e1.rst    Hold repair by flavour swaps on the routed block, trial E1
   ------------------------------------------------------------------

==============================================
Trial E1: Hold Repair by Flavour Swaps
==============================================

1. Cause
========

Hold repair by buffers on the routed block (``make eco-hold``) needs an
incremental detailed route, which visits every tile and took as long as the
first route on run R4's block. The engineering change stage therefore only
reported the extracted timing, and run R6 ended with hold misses at every
corner (-35.3 ps at SS on 133 endpoints and -44.7 ps at FF on 356 by the
flow's constraints).

The kit's LVT, RVT and SLVT cells share footprint and pins. A swap to a
slower flavour changes a cell's delay and nothing of the routing.

2. Stage
========

``flow/eco.tcl`` now extracts the routed block in a session of its own
(extraction rewrites the wires that it reads and drops the router's
patches), reads the untouched routed database and the SPEF at SS and FF,
and lists the
endpoints that miss hold by the flow's 5 ps margin, FF first. For each
endpoint it finds the worst hold path again, walks its data path from the
start point (an input port or the launching register's clock pin) to the
capturing register, which it leaves alone, and swaps the cell nearest the
end that is LVT or SLVT and has 30 ps of setup slack at SS to RVT. Clock
gates and macros are never swapped. A swap that takes the cell's setup
slack below the flow's setup margin (0 ps), or the slew on its nets above
256 ps at SS (the repair's 20% inside the 320 ps limit), is undone. One
cell an endpoint is swapped in a round, for six rounds. The database is
written with the routed wires unchanged, and the stage fails if setup at SS
ends below the margin.

3. Trial on Run R6's Routed Block
=================================

Run R6's ``5_route.odb`` and its SPEF from the engineering change stage
(the same extraction), 4 threads, outside ``make``. In these first two
tries the stage extracted on copies of the wires in its own session; that
left the extraction's segments in the written database, so the extraction
moved to a session of its own before the stage was run again.

The first version took the clock source port, which begins every register
path's pins, for an input start point, and swapped clock tree buffers
(46 ``BUFx12f``, 40 ``BUFx16f``) with the data cells. It also checked
slew by the whole block's count after each swap, which was slow. Result::

    After the swaps
      slow  wns      -7.7  tns        -7.7  whs     -59.8  ths     -3970.9 ps
      fast  wns     304.7  tns         0.0  whs     -33.5  ths     -1549.4 ps
      limits missed: slew 27  capacitance 0

With the data path taken from the path's start point and slew read on the
swapped cell's nets only::

    Routed, extracted, flow constraints, before the swaps
      slow  wns      11.7  tns         0.0  whs     -35.3  ths     -1497.5 ps
      fast  wns     308.9  tns         0.0  whs     -44.7  ths     -4084.0 ps
      limits missed: slew 8  capacitance 0
      slow  hold misses    133 endpoints
      fast  hold misses    356 endpoints
    Flavour swaps
      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R                 175
      SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R               277
      BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R                 181
      OA221x2_ASAP7_75t_L -> OA221x2_ASAP7_75t_R              62
      AO22x2_ASAP7_75t_L -> AO22x2_ASAP7_75t_R                49
      (ten more masters, 54 cells)
      799 cells in 6 rounds, 92 swaps undone, 301 endpoints left without a cell to swap
    After the swaps
      slow  wns      11.7  tns         0.0  whs     -21.3  ths      -330.7 ps
      fast  wns     308.9  tns         0.0  whs     -35.6  ths     -1520.1 ps
      limits missed: slew 8  capacitance 0
      slow  hold misses     42 endpoints
      fast  hold misses    201 endpoints
    Stage 795 s

The swaps recover 10 to 14 ps on a path of a register and an inverter. On
run R6's block, whose misses reach 45 ps, most endpoints ran out of cells
to swap (301 after six rounds); the stage is meant for the few picoseconds
that remain after the global route's hold repair (trial G1). The swapped
database of this trial was not taken through fill or sign-off.
