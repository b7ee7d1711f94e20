..
   ------------------------------------------------------------------
   release_1_3.rst    Release 1.3 change plan for the reset handshakes
   ------------------------------------------------------------------

====================================
Sort Slice Release 1.3 Change Plan
====================================

Release 1.3 makes every stream port refuse transfers on the clock edge at
which the core's synchronous reset acts, and bounds the ``presetn`` path
into the core's copy of the APB reset to one core period. The change is an
ECO on release 1.2's final database. The RTL of releases 1.0 to 1.2 stays
as it is, and the RTL and testbench changes are two more patches that the
build applies on top of release 1.2's to a copy.

1. The handshakes
=================

The core reset acts from the second rising ``clk`` edge after ``rst_n``
falls (Sort Slice Interface, section 4.2). The five stream handshakes below
are registers that this reset clears, so each fell one edge later, and a
transfer offered then completed on the edge that reset every core register.

==================== ==================== =====================================
Port                 Unit                 Register (netlist)
==================== ==================== =====================================
``run_ready``        run buffer           ``u_run_buffer/run_ready``
``load_ready``       payload loader       ``u_gather/u_payload_loader/load_ready``
``suffix_rsp_ready`` tie resolver         ``u_tie_resolver/suffix_rsp_ready``
``suffix_req_valid`` tie resolver         ``u_tie_resolver/suffix_req_valid``
``gather_valid``     gather output        ``u_gather/u_output/gather_valid``
==================== ==================== =====================================

In release 1.3 each port and every use of the register inside its unit see
the register ANDed with the second stage of the core reset synchronizer
(``released``). In the functional mode that stage is the inverted core
reset, so the handshake is low from the edge at which the reset is
asserted, and no transfer completes at the port or inside the unit while
the core is in reset. The synchronized reset that the units use carries
the test bypass as well, which in the shift mode would make a path from
``rst_n`` to the ports, so the register stage is used instead, as for
``pready``. Registers keep
their reset values and their timing out of reset, so nothing changes once
the core has left reset.

2. The gate
===========

Every handshake register is an SDFHx1 scan flip-flop, which has only QN.
The ECO adds one OR2x2 (LVT) beside each register, with inputs QN and the
synchronizer stage's QN, which one BUFx4 beside the stage drives to the
five gates. Every load of QN moves to the gate's output, except the next
flip-flop of the scan chain, so the chains and the shift mode stay as in
release 1.2. Each new cell lies on free sites within 12 um of its
register, where no released M2 wire comes near its pins. The changed nets
are routed again, and no released cell moves or is removed.

The added paths run from the synchronizer stage to the ports, whose output
budgets leave at least 570 ps after the core's mean clock arrival, and
into the handshakes' own logic. Each QN path gains the delay of one OR2.

3. The presetn bound
====================

The functional constraints bound the path from ``presetn`` into the clk
domain, which is the first stage of the core's copy of the APB reset, to
6,250 ps from the ``pclk`` edge that launches the input. That is the
input budget of 5,000 ps plus one core period, so the stage takes a fall
at the fifth or sixth ``clk`` edge after it (Sort Slice Interface, section
4.3). The path into the ``pclk`` synchronizer keeps its 10,000 ps bound.
The flow's own constraints keep 10,000 ps for both, because with
``test_mode`` free the bypass reaches the clk reset registers, which the
shift mode times. Every release is signed off again with these
constraints.

4. Verification
===============

The testbench run ``reset_handshakes`` resets the core with each handshake
high and checks each one at the third rising ``clk`` edge after ``rst_n``
falls and at every edge until the core leaves reset. On release 1.2's RTL
it must fail for every one of the five handshakes (``make
reset-runs-fail``). Equivalence compares the ECO's netlist with the patched
RTL, synthesized with release 1.0's settings, and ``rtl`` compares it with
the patched RTL itself.

5. Goals
========

The bounds on the change, set before the first ECO run, are given in the
table below. Power keeps release 1.2's goal.

==================== ========
Figure               Bound
==================== ========
``power_mw``         60.0
``cells_added``      10
``cells_removed``    0
``cells_resized``    5
``cells_moved``      0
``nets_rerouted``    30
==================== ========
