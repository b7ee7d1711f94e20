..
   ------------------------------------------------------------------
   eco_e4.rst    Release 1.1 sign-off, run E4
   ------------------------------------------------------------------

=================================================
Run E4: Sign-off of the Release 1.1 ECO Block
=================================================

1. Build
========

Run E4 starts from run R14's build of release 1.0 (eco_e3.rst, section
1), whose stages were all reused by content. The ECO's route script
changed (section 3), so ``make eco-final THREADS=8`` at commit ceba210
redid the ECO stage (730 s, 255 s of it in the route sessions) and the
ECO block's final stage (231 s). The same stage run earlier outside make,
from the same scripts into a folder of its own, wrote the same routed
wires byte for byte.

Run E4 is then ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a
clean checkout of commit ceba210 over that build folder, in which every
stage of both blocks came unchanged by content. It signs off release 1.0
and, beside it, the ECO block, and runs the own checks of both. It ran
twice (pass A and pass B, section 4), since pass A's shift simulation
read a chain order file that no longer matched release 1.0's database
(section 5).

2. Cause of Run E3's Routing Failure
====================================

Run E3's ECO block failed the sign-off command's routing check on seven
corner spacing markers (eco_e3.rst, section 4). The ECO routes its
changed nets in a session of their own, on the block read from DEF, with
every other net held as special wires, and there neither the router nor
``drt::check_drc`` found them. Trial V1 (``runs/trials/corner_visibility.tcl``)
read run E3's final ECO database and the ECO route's wire file, gave the
nets that the ECO did not route the form that the route session gives
them, and ran ``drt::check_drc`` once a session over the APB region (60 to
96 um by 88 to 130 um).

========================================= ======= ==============================
Held nets' form                           Markers Corner spacing markers of run E3
========================================= ======= ==============================
As read (regular wires)                   27      all seven
Special wires                             17      none
Special, the seven neighbours regular     28      all seven
Special, shapes also as obstructions      42      all seven, against the
                                                  obstructions
========================================= ======= ==============================

So the router's check does not see the corner rule at these seven places
when the neighbour is held as a special net, and it does see it against
an obstruction. It is not blind to every special net: with the seven
neighbours regular, it also found a corner spacing marker between
``u_apb_registers/u_report_crossing/_320_`` and the held
``u_merge_tree/_0493_`` (88.0 um, 96.9 um), which the form as read does not
show. Why the check differs between these cases was not traced in the
router's source. The check also gives markers that the sign-off
command does not report. In the form as read, five corner spacing
markers between released nets lie in this region on release 1.0's own
database as well, at the same coordinates, and four of them on the ECO
block; and the ECO block has single-net end of line markers on
``net1038``, which kept its wire with fewer pins, on
``u_apb_registers/u_report_crossing/_436_``, which the ECO routed
again, and in run E3 on two clock leaf nets.

Of the three trials of run E3 that did not remove the markers, two are
not explained by this: with the neighbours routed again the seven pairs
were both regular nets in the route, and a blockage of 36 nm round each
marker is an obstruction, which the table shows to be seen. Why both
kept the same wires was not found; their scripts were not committed.

3. Change
=========

In the first route session (``eco/route_changed.tcl``), each held shape
that lies within about 2 um of a changed net's global-route guides (bins
of 1 um round the guides) is also drawn as an obstruction on its layer.
The obstructions go into that session's DEF only; the ECO's database
never holds them. The route then keeps every rule against the held
wires, corner spacing included, and the held wires stay as they were.

=================================== ==================== ====================
Figure                              Run E3               Run E4
=================================== ==================== ====================
Obstructions drawn                  -                    86,239 in 762 bins
Router markers, iterations 0 to 3   100, 8, 4, 0         146, 14, 6, 0
Route sessions (s)                  -                    255
Nets routed again                   59                   59
Other nets changed                  0                    0
Router's check of the APB region    the seven corner     none of the seven;
                                    spacing markers      release 1.0's four,
                                                         7 single-net end of
                                                         line markers
=================================== ==================== ====================

The router's check is ``drt::check_drc`` over the APB region with the
wires as read, as in section 2.

4. Results
==========

In pass A, both blocks gave SIGNOFF PASS: release 1.0 with 27 checks
passed, the ECO block with 28 (lock, antenna, rebuilt, levels, faults and
record not applicable; frozen also for release 1.0). The ECO block's
routing check passed 5 of 5 items, with 0 rule violations. Its own checks
and release 1.0's passed but for the listed slack check and the shift
simulation of both blocks, whose cause is in section 5. Pass A was
stopped during the hand-off views, the ECO stage was run again (section
5), and pass B ran the whole target again from the same clean checkout.

Pass B gave the same sign-off results, and every own check of both blocks
passed but the listed slack check of release 1.0 (6 of 500 endpoints
beyond 40 ps, as in run R9), so the target ended with an error for that
check alone. The sign-off command's last lines of pass B:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1240 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS sort_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sort_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures below are pass B's; pass A's were equal.

============================== ============= =============
Figure                         Release 1.0   ECO block
============================== ============= =============
Setup, func, SS / TT / FF (ps) 15.8 / 234.9  15.8 / 235.7
                               / 304.2       / 303.1
Hold, func, SS / TT / FF (ps)  11.2 / 11.1   10.9 / 11.1
                               / 4.9         / 3.8
Setup, shift, SS/TT/FF (ps)    2,333.7 /     2,333.5 /
                               2,838.8 /     2,839.6 /
                               3,132.8       3,131.7
Hold, shift, SS / TT / FF (ps) 11.2 / 11.1   10.9 / 11.1
                               / 4.9         / 3.8
Power, TT, workload (mW)       68.90         68.89
Static drop, VDD / VSS         1.31% / 1.18% 1.31% / 1.18%
DRC markers                    0             0
LVS                            pass          pass
Routing rule violations        0             0
Cells added, removed           -             12, 34
Cells resized, moved           -             0, 0
Nets rerouted                  -             90 (59 routed
                                             again, 31 removed)
Frozen changes                 -             0 (34 removed
                                             cells listed)
Mutants, control mutants       30 of 30,     30 of 30,
                               18 of 20      18 of 20
Lines, branches                938, 380      947, 386
============================== ============= =============

Every figure but the routing check's equals run E3's: the ECO's netlist,
placement and changed nets are the same, and only the changed nets'
wires moved. Hold at FF on the ECO block is the input ``load_data[138]``
into the payload loader, 1.1 ps less than release 1.0's, as in run E3;
section 7 gives the cause (trial V2): the port budgets' reference
register changed.

``signoff run signoff/sort_slice_eco.toml --release -j 8 --out
build/signoff/eco_release``, from the same clean checkout on pass B's
build and after its record, gave the ECO block SIGNOFF PASS under the
release bars, with 29 checks passed (the record check among them, 16 of
16 figures equal to those of runs/signoff.csv):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sort_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a checkout that has no locked copy
beside it, as in release 1.0's run under the release bars.

5. Chain Order Files
====================

Pass A's shift simulation failed on both blocks with every flip-flop out
of place (release 1.0, chain 0: 1,413 of 1,420). The simulation follows
the chains of the final netlist and compares them with the order file in
the build's reports folder, which the stitch stage writes and the clock
tree stage writes again after it reorders the chains by clock leaf. In
run E3's incident (eco_e3.rst, section 5) the stitch stage ran again and
wrote its order file, and the clock tree stage, whose stamp stood, did
not, so release 1.0's folder held the stitch's order beside run R14's
database. Run E4's ECO stage read that file and wrote the ECO block's
order from it. Run E3's own checks had run before the incident.

The clock tree stage was run again, outside make, into a folder of its
own from the same ``3_stitch.odb`` and scripts with eight threads. It
wrote a ``4_cts.odb`` and a ``cts.rpt`` byte for byte equal to run R14's,
and an order file equal to the chains traced in release 1.0's
``final.odb`` (``runs/trials/chain_trace.tcl``, which follows each chain
back from its scan_out buffer). Its order file, chain report and log
replaced the stale ones in release 1.0's folder. The ECO stage was then
run again by make (its stamps removed): it wrote a ``5_eco.odb``,
``6_final.odb``, ``final.odb`` and ``final.v`` byte for byte equal to those
of pass A, and a ``final.gds`` and ``final.spef`` that differ, as both hold
the time they were written (their content was not compared further).
Its order file equals the chains traced in its ``5_eco.odb``.

The order files were put back by hand, not by the flow. A stage that
writes a file that a later stage writes again leaves a stale copy when
only the first is run again; the flow's stage scripts, which are
release 1.0's, were left as they are.

6. Own Checks
=============

Pass B ran every own check of both blocks, in the order of ``make
signoff``. On the ECO block:

================================ ======= ====================================
Check                            Result  Figure
================================ ======= ====================================
X check, and its planted fault   pass    no unknown control output
Wrap run of the patched bench    pass    65,545 batches, 0 errors
New runs on release 1.0's RTL    pass    each of the four fails as it must
Shift simulation, every chain    pass    8 chains, 10,056 flip-flops
Shift check's planted faults     pass    each fails on its own chain
SLVT share                       pass    0.0% of 57,757 instances
Floorplan check                  pass    core L 53.1% at start
Clock check, and its faults      pass    clk skew 96.1 ps at SS, 69.4 at FF
Hand-off views and read-back     pass    828 ports, 0 failed
Hand-off check's planted faults  pass    each fails on its own port
================================ ======= ====================================

On release 1.0 every own check passed (X check, shift simulation of its
eight chains, SLVT share 0.0% of 57,779 instances, floorplan, layer RC,
stage margins, clock check with ``clk`` skew 96.1 ps at SS and 69.3 ps at
FF, hand-off views with 828 ports and 0 failed, and each check's planted
faults) but the slack check. The slack check judges the global route,
which the ECO does not redo, so it is not run on the ECO block.

7. Port Reference at FF (Trial V2)
==================================

The functional constraints count the input and output delays of the
``clk`` ports from the register that the sign-off command's helper for
port budgets chooses (``at_mean_arrival``): the ``clk`` register whose mid
arrival, halfway between its early and late arrival, lies nearest the
mean of all ``clk`` registers' mid arrivals. Its early arrival is the
reference of every input's hold check. Trial V2
(``runs/trials/reference_register.tcl``) loaded each block as the
sign-off command's timing run of the functional mode at FF does (its
Liberty list, final database and FF extraction), read the functional
constraints with the helper, and printed the registers' mean, the chosen
register and the arrivals of the two registers that the two blocks'
hold reports name:

=============================== ================== ==================
FF, functional mode             Release 1.0        ECO block
=============================== ================== ==================
``clk`` registers               9,943              9,937
Mean mid arrival                207.8268 ps        207.8361 ps
Chosen register                 merge leaf 2       reorder slot 17
                                ``read_left[1]``   ``stored[6]``
``read_left[1]``: early, late,  192.71, 222.94,    192.74, 222.98,
mid                             207.8264           207.8600
``stored[6]``: early, late,     191.63, 224.04,    191.63, 224.04,
mid                             207.8361           207.8350
=============================== ================== ==================

The ECO leaves six fewer ``clk`` registers, and the mean moves by 0.009 ps;
``read_left[1]``'s mid arrival moves by 0.034 ps with the changed
extraction of its leaf. The two registers' mid arrivals lie within
0.03 ps of each other on both blocks, so these shifts flip the choice
between them. Their early
arrivals differ by 1.1 ps, since ``stored[6]`` sits behind a slot's clock
gate and has a wider early-to-late spread. Every input's hold reference
at FF thus moves 1.1 ps earlier (192.7 to 191.6 ps in the hold reports),
which is the whole of the change on ``load_data[138]``: its data arrival
and its capture clock are the same in both reports to the tenth of a
picosecond. The same choice is made wherever the block is timed with this
helper, so a top that reads the constraints on another layout may get
another register and a hold figure at the inputs a picosecond or so
either way (integration notes, section 9). The shift mode and the other
corners were not read in this trial.

The steps, from the repository's top folder after ``make signoff``::

    env TRIAL_STA=build/signoff/sort_slice_eco/timing/func/FF/sta.tcl \
        TRIAL_SDC=constraints/sort_slice_func.sdc TRIAL_HELPER=/opt/signoff/sdc.tcl \
        TRIAL_PINS='u_merge_tree/g_leaf[2].u_leaf/read_left[1]$_DFFE_PP_/CLK,u_gather/u_reorder_buffer/gen_slot[17].stored[6]$_DFF_P_/CLK' \
        openroad -no_init -exit -threads 2 runs/trials/reference_register.tcl

with ``sort_slice`` in place of ``sort_slice_eco`` for release 1.0.

8. Not Done
===========

- The order files were mended by hand after a stage ran again out of
  turn (section 5). The flow still lets the stitch stage's order file
  stand when the clock tree stage is not run after it.
- The route's obstructions cover held shapes within about 2 um of the
  changed nets' guides; the power nets' shapes are not drawn, since the
  router's check reads them as special nets too. No marker against them
  was found, but the route does not exclude one.
- Why the router's check misses the corner rule against some special
  nets and not others (section 2), and why two of run E3's trials kept
  their wires, was not traced.
- The ECO's sign-off figures of run E3 and E4 are equal but for the
  routing check. The hold at FF on ``load_data[138]``, 1.1 ps below
  release 1.0's, comes from the choice of the port budgets' reference
  register (section 7), not from a change near the port; trial V2 read
  the functional mode at FF only.
