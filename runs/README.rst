..
   ------------------------------------------------------------------
   README.rst    Run table of the sort slice
   ------------------------------------------------------------------

===============
Sort Slice Runs
===============

1. Run Table
============

Every run of the flow that decided something is listed below, failed ones
too. Timing is at SS in the ``func`` mode with 5% derates and 40 ps of setup
uncertainty. Before the clock tree, clocks are ideal and hold is indicative
only. Overflow is the global-route estimate after placement (total, and the
largest horizontal and vertical overflow in one gcell). Area is the
standard-cell area without macros. From the clock tree on, hold is given
at the worse corner, marked FF where that is the fast corner, and the DRC
column holds the detailed router's violation count (at the sign-off stage,
the sign-off command's routing markers). A dash marks a figure that the
stage does not give.

===== ============================= ========= ========== ========= ========= ================== ===== ========== ==========
Run   Change                        Stage     WNS (ps)   TNS (ps)  Hold (ps) Overflow           DRC   Area (um2) Commit
===== ============================= ========= ========== ========= ========= ================== ===== ========== ==========
S1    First synthesis, FAN_IN 8     synthesis -          -         -         -                  -     7,843      8f43909
S1    FAN_IN 6                      synthesis -          -         -         -                  -     7,195      8f43909
S1    FAN_IN 4                      synthesis -          -         -         -                  -     6,537      8f43909
P1    L outline, FAN_IN 4           placement -28.0      -569.3    4.3       137,108 (46 / 24)  -     6,743      04ae3f3
P2    Lane crossbar                 placement -66.4      -1,291.7  -         747 (4 / 1)        -     5,414      work tree
P3    FAN_IN 6, placement repair    placement -404.9     -58,875.2 -4.6      0 (0 / 0)          -     6,092      work tree
P4    FAN_IN 4, placement repair    placement -53.4      -981.3    4.2       2 (1 / 0)          -     5,414      ee7ef46
P5    Suffix batch, CONFIG hold     placement -78.2      -3,690.5  -         1 (1 / 0)          -     -          30e5305
R1    Clock tree, SS and FF repair  tree      59.8       0.0       -1.3 FF   -                  -     -          35c0591
R1    Global route and repair       global    26.3       0.0       -28.0 FF  0 (0 / 0)          -     -          35c0591
R1    Detailed route, 2 h limit     detailed  -          -         -         -                  145   -          35c0591
R2    Correlated layer RC           placement -119.4     -         -         1 (1 / 0)          -     -          f68ca94
R2    Correlated layer RC           global    62.4       0.0       -21.6 FF  0 (0 / 0)          -     -          f68ca94
R3    pready register, repair stage tree      60.0       0.0       2.3 FF    -                  -     -          514a882
R3    pready register, repair stage global    57.1       0.0       -27.1 FF  0 (0 / 0)          -     -          514a882
R3    pready register, repair stage extracted 25.8       0.0       -25.3 FF  -                  0     16,648     514a882
T1    Chains by clock leaf          tree      60.4       0.0       1.2 FF    -                  -     16,297     b6258c7
R4    Chains by clock leaf          global    57.0       0.0       -21.9 FF  0 (0 / 0)          -     -          b6258c7
R4    Chains by clock leaf          extracted 28.8       0.0       -31.5 FF  -                  0     16,300     d7d21ac
R5    Hold margin 35 ps, K1 margins tree      -          -         -65.3     -                  -     -          c236852
S2    Frozen RTL, FAN_IN 6          synthesis -          -         -         -                  -     6,108      4e4d735
S2    Frozen RTL, FAN_IN 7          synthesis -          -         -         -                  -     6,459      4e4d735
S2    Frozen RTL, FAN_IN 8          synthesis -          -         -         -                  -     6,796      4e4d735
P6    FAN_IN 7, R4 floorplan        placement -216.6     -21,924.5 -         3 (2 / 0)          -     -          15d2308
P7    Index buffers under the row   placement 4.5        0.0       16.8      0 (0 / 0)          -     -          work tree
P8    Tie band 21.6 um              placement 18.3       0.0       16.7      0 (0 / 0)          -     -          b947a64
T2    Gated branches balanced       tree      51.0       0.0       6.2 FF    -                  -     17,481     b947a64
R6    FAN_IN 7, balanced branches   placement 18.3       0.0       16.7      0 (0 / 0)          -     -          b947a64
R6    FAN_IN 7, balanced branches   tree      52.1       0.0       6.1 FF    -                  -     17,490     0e6619f
R6    FAN_IN 7, balanced branches   global    50.2       0.0       -29.6     0 (0 / 0)          -     17,509     0e6619f
R6    FAN_IN 7, balanced branches   extracted 11.7       0.0       -44.7 FF  -                  0     17,509     872027c
G1    ICGx3 gates, scan_in buffers  tree      58.3       0.0       9.4 FF    -                  -     17,474     9684278
G1    Hold at global route, 10 ps   global    50.1       0.0       10.0 FF   0 (0 / 0)          -     17,530     9684278
G1    Hold at global route, 15 ps   global    50.1       0.0       14.4 FF   0 (0 / 0)          -     17,595     9684278
E1    Flavour swaps on R6's block   extracted 11.7       0.0       -35.6 FF  -                  -     -          work tree
R7    ICGx3, hold at global route   placement 18.3       0.0       16.7      0 (0 / 0)          -     -          9684278
R7    ICGx3, hold at global route   tree      58.3       0.0       9.4 FF    -                  -     17,474     9684278
R7    ICGx3, hold at global route   global    50.1       0.0       14.4 FF   0 (0 / 0)          -     17,595     9684278
R7    ICGx3, hold at global route   extracted 25.4       0.0       -3.1 FF   -                  0     17,595     9684278
R7    Hold swaps (pass A)           extracted 25.4       0.0       5.0 FF    -                  0     17,595     8697370
R7    Hold and slew swaps (pass B)  extracted 25.4       0.0       5.0 FF    -                  0     17,595     914c4d1
C5    Wide leaves split (two-means) tree      61.3       0.0       9.5 FF    -                  -     17,482     8c92a80 *
R8    Split leaves, 30% slew margin placement 18.3       0.0       16.7      0 (0 / 0)          -     -          8c92a80 *
R8    Split leaves, 30% slew margin tree      61.3       0.0       9.5 FF    -                  -     17,482     8c92a80 *
R8    Split leaves, 30% slew margin global    53.9       0.0       13.3 FF   0 (0 / 0)          -     17,621     8c92a80 *
R8    Split leaves, 30% slew margin extracted 15.8       0.0       -3.3 FF   -                  0     17,621     8c92a80 *
R8    Hold swaps, SIGNOFF PASS      extracted 15.8       0.0       5.0 FF    -                  0     17,621     8c92a80 *
R8    Sign-off again (pass B)       extracted 15.8       0.0       5.0 FF    -                  0     17,621     8c92a80 *
R9    R8's inputs, clean checkout   placement 18.3       0.0       16.7      0 (0 / 0)          -     -          8c92a80
R9    R8's inputs, clean checkout   tree      61.3       0.0       9.5 FF    -                  -     17,482     8c92a80
R9    R8's inputs, clean checkout   global    53.9       0.0       13.3 FF   0 (0 / 0)          -     17,621     8c92a80
R9    R8's inputs, clean checkout   extracted 15.8       0.0       -3.3 FF   -                  0     17,621     8c92a80
R9    Hold swaps, figures met       extracted 15.8       0.0       5.0 FF    -                  0     17,621     8c92a80
R9    Release 1.0 (pass B)          extracted 15.8       0.0       5.0 FF    -                  0     17,621     49067a5
N1    Trunk C at extracted ratio    global    -          -         -         -                  -     -          8c92a80
N2    C scaled by GRT occupancy     global    -          -         -         -                  -     -          fc95b35
N3    2S on critical nets (void)    global    29.2       -         -         -                  -     -          c819ed3
N4    R9's block routed again       global    30.8       -         -         0 (0 / 0)          -     -          c819ed3
R10   Trunk 2W2S, critical 2S       global    52.2       0.0       7.4 FF    0 (0 / 0)          -     17,621     dfcf60a
R10   Trunk 2W2S, critical 2S       detailed  -          -         -         -                  10492 -          dfcf60a
N5    Trunk rule off                extracted 12.5       -         -         -                  -     -          20fc633
N6    Trunk 2W2S on M4 to M7        extracted 15.8       -         -         -                  -     -          20fc633
N7    Trunk 2W on M4 to M7          extracted 15.8       -         -         -                  -     -          20fc633
N8    N7, scheduler 2S on M3 to M7  extracted 57.5       -         -         -                  -     -          20fc633
H1    Hold repair under the rules   global    -          -         -         -                  -     -          20fc633
B1    Estimate's SPEF read back     global    53.9       -         -         -                  -     -          20fc633
B2    GRT database read back        global    53.9       -         13.3 FF   -                  -     -          20fc633
R11   Trunk 2W, scheduler 2S        global    55.3       0.0       10.4 FF   0 (0 / 0)          -     17,622     44d7952
R11   Trunk 2W, scheduler 2S        detailed  -          -         -         -                  25287 -          44d7952
R12   Trunk rule off, scheduler 2S  global    49.9       0.0       10.5 FF   0 (0 / 0)          -     17,607     d3f2a85
R12   Trunk rule off, scheduler 2S  detailed  -          -         -         -                  275   -          d3f2a85
R13   R9 built again, new host      extracted 15.8       0.0       5.0 FF    -                  0     17,621     50beed4
E2    Release 1.1 ECO, attempt 8    extracted 15.8       0.0       5.0 FF    -                  0     17,618     3c0aa02
R14   R9 built again, new host      extracted 15.8       0.0       5.0 FF    -                  0     17,621     7cf6eac
E3    Release 1.1 ECO, sign-off     sign-off  15.8       0.0       3.8 FF    -                  7     17,618     62be8ac
V1    Corner rule, held wire forms  trial     -          -         -         -                  -     -          ceba210
E4    Held wires as obstructions    sign-off  15.8       0.0       3.8 FF    -                  0     17,618     ceba210
V2    Port reference at FF          trial     -          -         -         -                  -     -          532d483
W1    Release 1.2 ECO, 14 gates     sign-off  15.8       0.0       -11.0 FF  -                  66    17,624     work tree
W2    10 gates in their modules     extracted 15.8       0.0       2.2 FF    -                  0     17,622     d7911c9
W3    Gates on clear M2 sites       sign-off  15.8       0.0       3.2 FF    -                  0     17,622     work tree
W4    Release 1.2, clean checkout   sign-off  15.8       0.0       3.2 FF    -                  0     17,622     d7af1dc
W5    Three releases, release bars  sign-off  15.8       0.0       3.2 FF    -                  0     17,622     546745f
X1    Releases 1.0 to 1.2 again     sign-off  15.8       0.0       3.2 FF    -                  0     17,622     179aa71
X2    Release 1.3, reset tree gates sign-off  -          -         -         -                  -     17,623     6c1f904
X3    Gates on the sync's register  sign-off  15.8       0.0       3.2 FF    -                  0     17,623     8dcc502
X4    Release bars on run X3        sign-off  -          -         -         -                  -     17,623     cf90317
X5    Chains kept, release bars     sign-off  15.8       0.0       3.2 FF    -                  0     17,623     ae063c7
===== ============================= ========= ========== ========= ========= ================== ===== ========== ==========

\* Runs C5 and R8 were made from commits on a build machine that stopped
before those commits reached this history. Their flow files, and every
input of the stages they ran, are those of commit 8c92a80; their records
and reports were kept, their build folders were not. Run R9 builds the
same flow again from a clean checkout.

Trials N1 to N8, H1, B1 and B2 ran outside the flow on run R9's databases
and have no stage figures of their own beyond those given; their figures
are those of the slack check (Run R9: Correlation and Stage Margins,
sections 4 and 5; Trials N3 and N4, and Run R10; Run R11: Trunk and
Scheduler Rules, and Read-Backs, section 1). The WNS of trials N5 to N8 is
that of run R9's extraction scaled as each trial's rule would change it,
not of a route; that of B1 and B2 is run R9's global route's, read back as
the record's section 3 says, with the pin nodes' capacitance put back (B1)
and with the stage's reference registers (B2). Trial V1 ran outside the flow on run
E3's ECO database; its figures are the router's marker counts in four
forms of the held wires (eco_e4.rst, section 2). Trial V2 read run E4's
two sign-off timing runs at FF; its figures are the clock arrivals of
eco_e4.rst, section 7. The detailed rows of runs
R10 to R12 give the violations left after the last iteration before each
was stopped (the second for run R10, the first for run R11, the fifth for
run R12). The trials' commit is the one whose scripts ran them. Run W2's
row is its ECO stage's own extraction under the flow's constraints, since
its sign-off was stopped; run W1's DRC figure is the sign-off's routing
markers (56 shorts, 9 end-of-line and 1 corner spacing marker on M2). Runs
W1 and W3 ran from a work tree whose release 1.2 scripts were committed
afterwards (W3's unchanged, as d7af1dc).

2. Records
==========

- Runs S1 and S2: synth_fanin.rst
- Run P1: place_p1.rst
- Runs P2 to P4: place_p2.rst
- Runs M1 and M2: mutants_m1.rst
- Run M3: mutants_m2.rst
- Run M4: mutants_m4.rst
- Run C1: coverage_c1.rst
- Run SC1: scan_sc1.rst
- Run R1: route_r1.rst
- Runs R2 and R3: route_r3.rst
- Run T1: cts_t1.rst
- Run T2: cts_t2.rst
- Runs P6 to P8: floorplan_f1.rst
- Runs R4, the sign-off run, and R5: route_r4.rst
- Run K1, correlation and stage margins: correlation_k1.rst
- Run R6, the first sign-off run at FAN_IN 7: route_r6.rst
- Run R6, correlation and stage margins: correlation_r6.rst
- Trial G1, clock gates and hold at global route: grt_g1.rst
- Trial E1, hold repair by flavour swaps on the routed block: eco_e1.rst
- Run R7, hold closed, and its two sign-off passes: route_r7.rst
- Run R7, correlation and stage margins: correlation_r7.rst
- Trial C5, wide clock leaves split: cts_c5.rst
- Run R8, the first SIGNOFF PASS, and its pass B: route_r8.rst
- Run R8, correlation and stage margins: correlation_r8.rst
- Run R9, run R8 built again from a clean checkout, and release 1.0: route_r9.rst
- Run R9, worst setup and hold paths: paths_r9.rst
- Run R9, correlation and stage margins, trials N1 (the clock trunk's estimate) and N2
  (capacitance that follows the routing density): correlation_r9.rst; the trials' scripts:
  trials/README.rst
- Trials N3 and N4 (the global route done again, with rules for the clock trunk and the
  critical nets), and run R10, stopped in detailed routing: correlation_r10.rst
- Trials N5 to N8 (the clock trunk's rule and the scheduler's spacing), H1 (the hold
  repair's pace under the rules), B1 and B2 (the two read-back mismatches), and run R11:
  correlation_r11.rst; the trials' scripts: trials/README.rst
- Run E2, the release 1.1 ECO, and run R13, release 1.0 built again: eco_e2.rst
- Run E3, the release 1.1 ECO block through the sign-off command, and run R14, release 1.0
  built again: eco_e3.rst; the ECO region: eco_region.png
- Trial V1 (which held wires the router's check sees), run E4, release 1.1 signed off, and
  trial V2 (the port budgets' reference register at FF): eco_e4.rst; the trial's scripts: trials/README.rst; the ECO region: eco_region.png
- Runs W1 to W5, release 1.2's macro clock gating, and trial scripts macro_clock_arrival.tcl,
  leaf_swap.tcl, gate_m2_conflicts.tcl and macro_duty.py: power_w4.rst; the gates:
  power_region.png
- Runs X1 to X4, releases 1.0 to 1.2 under the presetn bound and release 1.3's handshake
  gates: reset_x1.rst; the new cells: reset_region.png
