..
   ------------------------------------------------------------------
   reset_x1.rst    Runs X1 to X5, release 1.3 and the presetn bound
   ------------------------------------------------------------------

======================================
Runs X1 to X5: Release 1.3
======================================

Release 1.3 is an ECO on release 1.2's routed block that holds the five
stream handshakes low from the edge at which the core reset acts (Sort
Slice Release 1.3 Change Plan), and it takes the locked constraints that
bound ``presetn`` into the core's copy of the APB reset to 6,250 ps. The
constraints enter the flow's stage hashes, so release 1.0 was built again
from synthesis with them (``make final THREADS=8``, 4,647 s of stages, of
them 3,325 s in detailed route), and releases 1.1 and 1.2 were made again by their ECOs on
it.

1. Runs
=======

The runs are listed below with their command and result.

==== =========== ===================================================== ==============================================
Run  Commit      Command                                               Result
==== =========== ===================================================== ==============================================
X1   179aa71     The steps of ``make signoff THREADS=8`` from a clean  Releases 1.0, 1.1 and 1.2: SIGNOFF PASS under
                 checkout, each sign-off started once its release was  the release bars (28, 29 and 29 checks). The
                 built, releases 1.0 to 1.2 with ``--release``         release 1.3 ECO stopped on two M2 shorts
X2   6c1f904     ``make signoff-1.3 SIGNOFF_ARGS=--record``, clean     Slack failed in the shift mode (section 4),
                 checkout                                              stopped after 11 minutes
X3   8dcc502     ``make signoff-1.3 SIGNOFF_ARGS=--record``, clean     SIGNOFF PASS (28 checks), and release 1.3's
                 checkout                                              record. The shift simulation and the
                                                                       floorplan check failed on chain 2 (section 5)
X4   cf90317     ``make signoff-1.3 SIGNOFF_ARGS=--release``, clean    Stopped after 10 minutes, when run X3's own
                 checkout                                              checks had failed
X5   ae063c7     ``make signoff-1.3 SIGNOFF_ARGS=--release``, clean    SIGNOFF PASS under the release bars (29
                 checkout                                              checks). Every own check passed
==== =========== ===================================================== ==============================================

The new bound adds one exception, so the figures ``exceptions`` (15 to
16), ``excepted_endpoints`` (690 to 691 in release 1.0, 694 to 695 in 1.1
and 1.2) and ``max_delays_ns`` (11.25 to 17.5) moved beyond the record's
2%. They were renewed in runs/signoff.csv with ``signoff run CONFIG
--record --only sdc,constrained,exceptions`` on each rebuilt block before
its sign-off under the release bars. Every other figure of the three
releases matched the record, and the rebuilt release 1.0 gave run R9's
slacks, power and drop.

2. The presetn bound
====================

Sign-off's setup report of the functional mode
(``timing/func/CORNER/setup.rpt``) times the path from ``presetn`` through
its port buffer to ``u_apb_reset_to_core/stage1`` against the 6,250 ps
bound. Release 1.0 at SS, from run X1::

    5.0000    5.1154 ^ input external delay
    0.0016    5.1169 ^ presetn (in)
    0.0353    5.1522 ^ input270/Y (BUFx4_ASAP7_75t_L)
    0.0348    5.1871 ^ u_apb_reset_to_core/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              6.2500   max_delay
             -0.0364   library setup time
              1.0265   slack (MET)

The slack of that path in each release is given in the table below.

======== ========== ========== ==========
Release  SS (ns)    TT (ns)    FF (ns)
======== ========== ========== ==========
1.0      1.0265     1.0808     1.1109
1.1      1.0264     1.0807     1.1108
1.2      1.0264     1.0807     1.1108
1.3      1.0264     1.0807     1.1108
======== ========== ========== ==========

3. The ECO
==========

Each handshake register's QN loads, all but the scan chain's next
flip-flop, move to an OR2 of QN and the reset, beside the register. Run
X1's ECO placed the gates by release 1.2's M2 rule, which looks only at a
cell's own M2 shapes. The payload loader's gate then sat under a released
M2 wire, and the route of its output met that wire::

    violation type: Short
        srcs: net:u_gather/u_payload_loader/_0572_ net:u_gather/u_payload_loader/load_ready_gated_n
        bbox = (104.5930, 84.8520) - (104.6390, 84.8700) on Layer M2

From commit 6c1f904 a site's conflicts also count the released M2 shapes
near the cell's signal pins, and every gate found a clear site within 12
um. Run X2's ECO routed clean, but its gates took the nearest buffered
copy of the units' reset, which carries the test bypass (section 4). From
commit 8dcc502 the gates take QN of the synchronizer's second stage
through one BUFx4 beside it, and from commit ae063c7 the scan path of
each register stays on QN (section 5). The ECO report of release 1.3's
block::

    Change
      cells added              6
      cells removed            0  (and 21 filler cells)
      cells resized            0
      cells moved              0
      nets routed again       12, of which stuck 0
    Route
      drc markers              0
      iterations               2 in 1 rounds
      detailed route         118 s on 10 threads
    Paths through the added cells
      slow  setup    206.0  hold     86.7 ps
      fast  setup    361.3  hold     33.3 ps

Its extracted timing, under the flow's constraints, kept release 1.2's
worst slacks (SS setup +15.8 ps, FF hold +5.0 ps).

4. Shift mode in run X2
=======================

Run X2's sign-off failed only the slack check, in the shift mode::

    fail output_setup/shift/SS: -0.60139 ns (at least 0), rst_n to load_ready; 5 of 338 endpoints miss, by 2.713 ns in all
    fail output_setup/shift/TT: -0.46416 ns (at least 0), rst_n to load_ready; 5 of 338 endpoints miss, by 2.058 ns in all
    fail output_setup/shift/FF: -0.38311 ns (at least 0), rst_n to load_ready; 5 of 338 endpoints miss, by 1.682 ns in all

In test mode each reset synchronizer passes its pin straight to the
reset that the units use, so the gates made paths from ``rst_n`` to
``load_ready``, ``suffix_req_valid`` and ``gather_valid``, each with half
the shift period on both sides. ``pready`` avoids the same path by coming
from the APB synchronizer's second stage. The RTL patch now gates the
handshakes with the core synchronizer's second stage (``released``),
which equals the inverted core reset in the functional mode, so the
equivalence and the behaviour of the functional mode are those of the
first patch. The testbench, coverage and mutants were run again on the
new patch (``make reset-test``: 947 of 947 lines, 386 of 386 branches,
mutants 30 of 30 and 18 of 20), as were the X check and the wrap run.

5. Chain 2 in run X3
====================

Run X3's block passed the sign-off command, but the project's shift
simulation and floorplan check failed on chain 2::

    2      clk      1416         -      137       1287  FAIL
    FAIL chain 2: 1287 flip-flops out of place, first at position 104 (u_gather/u_reorder_buffer/gen_slot\[8\].stored\[1\]$_DFF_P_)
    FAIL    chains                   1 faults: chain 2 from scan_out[2] reaches '' after 1313 flip-flops

The scan input that follows ``gather_valid``'s register in chain 2 is fed
through a hold buffer, not from QN itself, and the ECO, which kept only
SI pins on QN, moved that buffer to the gate. In the shift mode the gate
then ORed the chain with the synchronizer stage. From commit ae063c7 a
load that reaches only scan inputs, directly or through buffers, stays on
QN. The functional mode was not affected, and equivalence passed in run
X3. Run X5 was started on the record of run X3, whose figures the repair
was not expected to move by more than the record's 2%.

6. Release 1.3 against release 1.2
==================================

The figures of run X5's sign-off and of release 1.2's in run X1 are
listed below.

====================================== ====================== ======================
Figure                                 Release 1.2 (X1)       Release 1.3 (X5)
====================================== ====================== ======================
Setup, func, SS / TT / FF (ps)         15.8 / 234.9 / 302.7   15.8 / 234.9 / 302.7
Setup, shift, SS (ns)                  2.31                   2.31
Hold, both modes, SS / TT / FF (ps)    11.3 / 11.1 / 3.2      11.3 / 11.1 / 3.2
Power, TT, workload (mW)               58.47                  58.47
Static IR drop                         1.06%                  1.06%
Placed cells                           57,757                 57,763
Wire length (um)                       467,476                467,709
Cells added / removed / resized        10 / 10 / 0            6 / 0 / 0
Nets routed again                      40                     12
Routing markers, DRC, LVS              0, pass, pass          0, pass, pass
Equivalence                            pass                   pass, 10,066 registers
Sign-off, release bars                 PASS, 29 checks        PASS, 29 checks
====================================== ====================== ======================

.. image:: reset_region.png

The picture shows the region of the six new cells, each framed in white
(``make reset-picture`` on run X3's block). At this scale the frames are
small: the gates lie in the tie resolver's band and beside the run
buffer, the payload loader and the gathered output.

7. Not Checked
==============

- The reset handshake run makes each traffic state fall at one ``clk``
  phase only and never exercises a transfer on the second edge (design
  review, RV-21).
- The ECO's own timing uses the flow's constraints, in which the shift
  mode's port budgets are not set, so run X2's failure was first seen at
  sign-off.
