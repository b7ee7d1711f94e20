# Sort slice

| Release | Commit | Change | Run | Verdict | Open items |
|---|---|---|---|---|---|
| 1.0 | 49067a5 | The block, RTL to GDS | R9 (pass B), again in E4, W4, W5 and, with release 1.3's constraints, X1 | SIGNOFF PASS (27 checks), and under the release bars (28) | Global-route slack check, 6 of 500 endpoints beyond 40 ps (signoff/pending) |
| 1.1 | ceba210 | Report and status registers follow the core, ECO on release 1.0 | E4, again in W4, W5 and X1 | SIGNOFF PASS (28), and under the release bars (29) | None of its own |
| 1.2 | 546745f | Gather bank and index buffer macro clocks gated by their enables, ECO on release 1.1 | W4, W5, again in X1 | SIGNOFF PASS (28 checks), and under the release bars (29) | The run buffer's four macros stay ungated |
| 1.3 | ae063c7 | Stream handshakes low on the edge at which the core reset acts, ECO on release 1.2; `presetn` into the core bounded to one core period | X3, X5 | SIGNOFF PASS (28 checks, X3), and under the release bars (29, X5) | None of its own |

The sort slice is the key-prefix merge sort and payload gather block of a
columnar analytics accelerator, built in ASAP7 at 800 MHz. It takes batches
of up to 512 key records as sorted runs, merges them in a tree of
compare-select nodes (seven inputs, `FAN_IN` 7, legal from 4 to 12), resolves equal
prefixes with key suffixes fetched from the neighbouring column buffer, and
streams up to four payload columns out in sorted order through a
bank-conflict scheduler and a reorder buffer. It holds 14 SRAM macros in an
L-shaped outline. The block is signed off: release 1.0 is commit 49067a5, whose build
(run R9 and its pass B, from clean checkouts) ended in SIGNOFF PASS and in
SIGNOFF PASS under the release bars, with setup and hold met at SS, TT and
FF in both modes and every physical and electrical check passed. One
project check stays open and is listed in signoff/pending: the
global-route slack check, which compares the flow's estimate before
routing with the extraction, finds 6 of 500 endpoints more than 40 ps
apart. See Release below. Release 1.1, an ECO on release 1.0's routed
block that makes the report and status registers follow the core, is
commit ceba210; run E4 signed it off, SIGNOFF PASS and SIGNOFF PASS under
the release bars (see Release 1.1 below). Release 1.2, an ECO on release
1.1 that gates the gather banks' and the index buffer's macro clocks, is
commit 546745f; runs W4 and W5 signed it off at 58.47 mW against a goal
of 60.0 mW (see Release 1.2 below). Release 1.3, an ECO on release 1.2
that holds the stream handshakes low on the edge at which the core reset
acts, is commit ae063c7. It comes with the locked constraints that bound
`presetn` into the core to one core period, under which run X1 signed
off releases 1.0 to 1.2 again (see Release 1.3 below).

![Sort slice, routed](runs/final.png)

The picture shows the routed block of run R9: the run buffers in the
north-west arm, the row of eight gather banks across the south arm under
the tie resolver's band, and the index buffers at the east end of the band
under the row, beside the scheduler. The key-suffix pins lie on the notch's
west and south edges, and the gathered output on the south edge.

## Targets

The table gives each target of the specification against its measured
figure and the run that measured it. The runs are recorded in runs/. Run
R9 built the block with `make signoff THREADS=8` from a clean checkout of
commit 8c92a80 into an empty build folder: the whole flow to GDS, the
hand-off views, the whole sign-off command (both modes at SS, TT and FF)
and the project's own checks (runs/route_r9.rst). It built the inputs of
run R8 again, whose commits were lost with its build machine, and gave
run R8's figures at every stage and in every check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | +15.8 ps at SS, +234.9 at TT, +304.2 at FF (func); shift +2.33 ns at SS | R9 |
| Hold at SS, TT and FF | >= 0 | met: +11.2 ps at SS, +11.1 at TT, +4.9 at FF, both modes | R9 |
| APB clock, asynchronous | 100 MHz | met; crossings pass | R9 |
| Scan shift | 100 MHz, 8 chains | 7 chains of 1,420 or 1,421 on clk, 1 of 119 on pclk, ordered by clock leaf, each entered through a port buffer; the shift simulation passes through all eight chains of the final netlist and fails on a cut chain and on swapped flip-flops | R9 |
| Control outputs after reset | never unknown | XCHECK PASS (fails as planted on a fault) | R9, CI |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles (bench_batch_cycles) | R9, S2 |
| Batch interval, 512 rows in one run, 1 column | <= 600 cycles | 530 cycles (merge_cycles) | S2 |
| Batch number wrap | 65,535 to 0 with suffix traffic in flight | 65,545 batches, 176 suffix requests, 0 errors; fails on a counter wrapping at 65,535 | `make wrap-test`, CI |
| Coverage | 90% of lines and branches | 938 of 938 lines, 380 of 380 branches | R9, S2 |
| Mutants | 85% all, 70% in control | 30 of 30, 18 of 20 | R9, S2 |
| Instances | about 48,000 | 48,068 after synthesis at `FAN_IN` 7 (nearest of 4 to 12); 63,431 with taps after routing | S2, R9 |
| Starting utilization | 53%, each arm <= 60% | 52.7% of the core L at the floorplan stage, 53.1% in the floorplan check; north-west arm 56.2%, south 51.8% counted by each unit's planned arm (floorplan stage); 49.7% and 54.8% counted where placement put the cells (floorplan check), since a third of the merge tree's cell area (844 of 2,557 um2) is placed south of the arms' boundary | P8, R9 |
| Die outline | 53% starting utilization | 203.04 um square less a 99.36 um notch: bounding box 41,225.2 um2 (die_area_um2, a goal), L 31,352.8 um2 | P8, R9 |
| Placed setup | >= -50 ps (placement margin) | +18.3 ps, overflow 0 | R9 |
| SLVT share | <= 28% of instances | 0.0% (27 of 57,779 instances) | R9 |
| Static IR drop per rail | <= 3% | 1.31% (9.16 mV) on VDD, 1.18% (8.27 mV) on VSS | R9 |
| Power | reported | 68.90 mW at TT, func, workload activity (53.4 mW of it SRAM estimates) | R9 |
| Layer RC correlation | within 10% a layer | every layer within 7.2% (M6 C +7.2%) | R9 |
| Global-route against extracted slack | within 40 ps, 500 endpoints | open: 6 of 500 beyond 40 ps (-45.0 to +42.3 ps): four reset synchronizer paths from `rst_n`, one merge leaf gate enable, one scheduler read tag | R9 |
| Stage margins | met at each stage | placement 18.3 (-50), tree 61.3 (50), global route 53.9 (50) ps | R9 |
| Clock insertion and skew | specification, section 8 | met: clk 284.8 to 380.9 ps at SS (skew 96.1, limit 100), 177.0 to 246.4 ps at FF (69.3, limit 70); pclk skew 11.4 and 7.8 ps | R9 |
| Clock slew at TT | <= 60 ps | met: 53.4 ps, a bank 5 write register | R9 |
| Data slew at SS | <= 0.32 ns | met: 0.275 ns, a payload loader input register | R9 |
| Port buffers | every port | met: 0 ports without a buffer | R9 |
| DRC, LVS, routing, gate-level simulation, equivalence | pass | pass | R9 |
| Sign-off at SS, TT and FF with OCV | SIGNOFF PASS | SIGNOFF PASS (27 checks) and SIGNOFF PASS under the release bars (28) on release 1.0, commit 49067a5; run R9's first sign-off run failed only on two stale pending rows of commit 8c92a80 | R9 |

Closed since run R7: clock slew at TT and `clk` skew at SS, by splitting
the 17 clock leaves whose registers spanned more than the tree builder's
cluster diameter (trial C5), and data slew at SS, by a 30% slew margin for
electrical repair at global route. Open: the global-route slack check, in
signoff/pending with its figures and the causes found (runs/correlation_r9.rst,
which also holds trials N1 and N2: an estimate that knows the clock tree's
wider spacing brings the reset paths within the limit and pushes the
scheduler's read paths beyond it; capacitance scaled by the global
route's occupancy along each net takes the pessimistic side within the
limit, 4 of 500 endpoints beyond it, and leaves the scheduler's read paths
out, whose nets run in long parallel bundles on M4).

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/sort_slice.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) runs it beside the bench, coverage and mutants of releases
1.1 to 1.3 on their patched copies (`make eco-test power-test
reset-test`), then the four-state X check of each release (`make xcheck
xcheck-fails`, `eco-xcheck eco-xcheck-fails`, `power-xcheck
power-xcheck-fails`, `reset-xcheck reset-xcheck-fails`), release 1.3's
reset handshake run on release 1.2's RTL, which must fail (`make
reset-runs-fail`), the batch-number wrap run (`make wrap-test
wrap-test-fails`, `eco-wrap-test`, `power-wrap-test`, `reset-wrap-test`)
and the flow through global placement and the scan stitch, with the
placement checks, the early sign-off of the placed database and the
floorplan and scan check with its planted failures (`make ci-flow`).

Other targets:

| Target            | What it does                                           |
|-------------------|--------------------------------------------------------|
| `make model`      | Murphi models and the cycle-level scheduler model      |
| `make synth`      | Synthesis in OpenROAD-flow-scripts                     |
| `make place`      | Floorplan, power grid, scan swap and global placement  |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | Scan stitch, clock tree, global route with setup and hold repair, detailed route, hold and slew repair by flavour swaps on the extracted routed block, fill and GDS |
| `make signoff`    | Everything to GDS, the whole sign-off run, then the project's own checks |
| `make check-floorplan` | The floorplan and scan chain targets on the stitched database |
| `make scan-shift` | Shift simulation through every chain of a netlist (`SCAN_NETLIST`) |
| `make slvt-final` | SLVT share of the routed block                         |
| `make rc-check`, `slack-check` | Layer RC and global-route slack against OpenRCX extraction of the routed block |
| `make layer-rc`   | Fits per-layer unit R and C from the routed block into flow/layer_rc.tcl |
| `make margin-check` | Each stage's setup slack against its margin          |
| `make clock-check` | Insertion delay and skew of each clock on the routed block |
| `make eco-hold`   | Hold repair on the routed block with an incremental route, outside the default flow |
| `make handoff`    | Hand-off views from the final database, then their read-back check |
| `make handoff-check-fails` | The read-back check must fail on three broken copies of the abstract |
| `make wrap-test`  | Testbench run `wrap` across the batch-number wrap (Verilator) |
| `make wrap-test-fails` | The wrap run must fail on a copy whose batch counter wraps at 65,535 |
| `make runs-pictures` | Reduced layout pictures and the unit-coloured placement picture for runs/ |
| `scripts/xcheck.sh` | Four-state simulation: no control output unknown after reset |

Each own check has a `-fails` twin that must fail on a planted fault.
`build/` holds every built file. It may be a link to a cache folder.

The batch number wrap is checked by the testbench run `wrap`, which counts
65,545 batches from the core reset and keeps suffix requests open while
the batch number passes from 65,535 to 0. It is not in the sign-off bench,
which holds twelve runs and repeats each one for every mutant. `make
wrap-test` builds the testbench with Verilator under build/wrap and runs
it in about two minutes, most of it the build, and CI runs it with its
planted fault (`make wrap-test-fails`).

## Hand-off Views

`make handoff`, which `make signoff` also runs, writes the views below
into build/sort_slice/handoff/ from the final database and the sign-off
constraints, and reads them back. The read-back check fails on a port that
is missing from the abstract or a model, has the wrong direction, or lies
on another edge or layer than in the layout, and `make handoff-check-fails`
shows it failing on three broken copies of the abstract. Each timing model
is written at one corner in an OpenROAD session of its own, from the
functional constraints without driving cells or loads. Figures that depend
on an SRAM are estimates, because the kit gives the macros a typical view
only. One SPEF serves all three corners, since the kit has one set of
extraction rules.

| View | File | Use |
|---|---|---|
| Layout | sort_slice.gds | Stream of the block for the top-level merge |
| Abstract | sort_slice.lef | Placement and routing at the top: pins by edge and layer, obstructions by layer |
| Netlist | sort_slice.v | Top-level simulation, timing and equivalence, without taps and filler |
| Physical netlist | sort_slice_physical.v | LVS and power connection, with taps, filler and supply pins |
| Parasitics | sort_slice.spef | Flat timing of the block at SS, TT and FF |
| Constraints | sort_slice_func.sdc, sort_slice_shift.sdc | Each mode as signed off, self-contained |
| Timing models | sort_slice_ss.lib, sort_slice_tt.lib, sort_slice_ff.lib | Block timing at the top, functional mode |

The technology set-up that goes with them is flow/platform.tcl (the
technology view built from the kit), flow/dont_use.txt (the don't-use list
with a reason for each entry) and flow/layer_rc.tcl (per-layer unit R and C
fitted to the extraction by scripts/correlate_rc.py).

## Tools

The project needs `signoff` (the sign-off command, installed on the
machine), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also needs rumur (Debian package).

## Documents

- doc/specification.rst: the specification, floorplan and clocking
- doc/interface.rst: ports, protocols, registers and resets
- doc/design_review.rst: findings of the plan review and their cover
- doc/integration.rst: integration notes
- runs/: the run table and the records of deciding runs

## RTL Freeze

The RTL is frozen again at commit 15d2308, which sets `FAN_IN` to 7, the
legal fan-in whose synthesized count (48,068 cells) lies nearest the
planned 48,000 (run S2). Apart from that parameter, rtl/ is unchanged
since commit 514a882. The whole testbench, coverage and mutants pass at
`FAN_IN` 7. An RTL change from here on needs a reason from a report, a
review or a failing test. At 53% starting utilization the frozen netlist
gives a die of 203.04 um square less a 99.36 um notch (bounding box
41,225.2 um2, which sign-off reports as die_area_um2 and the configuration
holds as a goal in the locked limits, and 31,352.8 um2 of L), with the core L at 52.7%.

## Status

The flow runs from synthesis to GDS in its own stages. Run R8 took the
`FAN_IN` 7 block through the whole sign-off command to SIGNOFF PASS, and
run R9 repeated it from a clean checkout with the same figures. Every own
check passes except the global-route slack check: the flow's estimate
before routing and the extraction differ by more than 40 ps on 6 of the
500 worst endpoints (34 in run R7). The estimate gives every net one unit
capacitance a layer, where the extraction finds the clock tree's
double-spaced trunk at 0.69 of it, the merge tree's nets at about 0.9 and
the scheduler's longer nets at 1.02 to 1.10, following the local routing
density; the row stays in signoff/pending with its figures and the four
attempts made (the fourth, trial N2, scaled each net's capacitance by the
global route's occupancy along it: 4 of 500 beyond 40 ps, the scheduler's
read paths still optimistic by up to 50 ps); a fifth and a sixth, runs
R10 to R12, were stopped in detailed routing before they could be judged
(After release 1.0 below). The hold repair by buffers on the routed block (`make
eco-hold`) stays outside `make signoff`, because its incremental detailed
route takes as long as the first route; hold is closed without it.

## After release 1.0

Two attempts at the global-route slack check followed release 1.0; both
changed only the global-route stage, and neither reached an extraction,
so the flow is again that of release 1.0 (its `flow/global_route.tcl`
equals commit 49067a5's) and release 1.0 stays the signed-off block.

- Commit dfcf60a (run R10): the clock trunk under a rule of double width
  and spacing, the setup-critical long nets under double spacing, and the
  block routed again after the repairs. Detailed routing crawled (31,402
  violations after the first iteration against 18,977 in run R9) and was
  stopped after 3 hours (runs/, Trials N3 and N4, and Run R10).
- Commits 0b685b8 to d3f2a85 (runs R11 and R12, the sixth attempt; runs/,
  Run R11: Trunk and Scheduler Rules, and Read-Backs): chosen by trials N5 to N8 on run R9's
  extraction, the scheduler's long nets on the critical paths got double
  spacing on M3 to M7 (their coupling had made its read paths up to 42 ps
  slower than estimated), and the trunk first a rule of double width (run
  R11), then no rule (run R12). Double width is illegal on ASAP7's M2 to
  M7 (the layers' width tables allow 24, 120, 216 nm and so on on M4), so
  run R11's detailed route, like run R10's, filled with rect-only and
  spacing violations and was stopped. Run R12's detailed route left 275
  violations after five iterations and 3 h 14 min, and was stopped. The
  trials predicted 1 of 500 endpoints beyond 40 ps (a merge leaf gate
  enable, which the merge tree's sparse wiring makes pessimistic) and clk
  skew at FF of 70.1 to 70.3 ps against the limit of 70 without the
  trunk's rule.
- Found on the way: the SPEF that the global route's estimate writes
  leaves out the capacitance of the pin nodes (6.3% of the total), which
  is why reading it back gave other slacks; and a session that reads the
  global-route database back counts port delays from another reference
  register than the stage did, which explains its other hold figures
  (the same record, section 3).

The slack check's row in signoff/pending names all six attempts.

## Release 1.1

Release 1.1 is commit ceba210. It changes the report crossing so that the
report and status registers follow the core (Sort Slice Release 1.1
Change Plan; Sort Slice Interface, section 8; integration notes, section
9) by an ECO on release 1.0's routed database: 12 cells added, 34
removed, none moved or resized, 59 nets routed again and 31 removed with
their cells, every other wire as released. The patches are in eco/, and
`make eco-source`, `eco-synth`, `eco-layout`, `eco-final`, `eco-test`,
`eco-runs-fail`, `eco-picture`, `signoff-1.0` and `signoff-1.1` build and
check it (eco/eco.mk). `make signoff` signs off release 1.0 and, beside
it, the ECO block; `make final` still builds release 1.0 alone. Release
1.1's hand-off views are those of `make eco-handoff`
(build/eco/sort_slice/handoff).

Run E4 (runs/eco_e4.rst) is `make signoff THREADS=8 SIGNOFF_ARGS=--record`
from a clean checkout of ceba210 over run R14's build of release 1.0, in
which the ECO's route sees the held wires as obstructions as well as
special wires (the route of run E3 did not see the corner spacing rule
against them and failed the routing check at seven places). Both blocks
gave SIGNOFF PASS (release 1.0 with 27 checks, the ECO block with 28),
and every own check of both passed but release 1.0's listed slack check. `signoff run
signoff/sort_slice_eco.toml --release` on that build gave the ECO block
SIGNOFF PASS under the release bars (29 checks). The run was made twice
(passes A and B): in pass A the shift simulation of both blocks read a
chain order file that a stage run out of turn in run E3 had left stale,
which was put back from the clock tree stage run again and checked
against the chains traced in the databases (runs/eco_e4.rst, section 5).

| Target | Limit | Release 1.1 (run E4) | Release 1.0 (run R9) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | +15.8 ps at SS, +235.7 at TT, +303.1 at FF (func); shift +2.33 ns at SS | +15.8, +234.9, +304.2 ps; +2.33 ns |
| Hold at SS, TT and FF | >= 0 | +10.9 ps at SS, +11.1 at TT, +3.8 at FF, both modes | +11.2, +11.1, +4.9 ps |
| Coverage | 90% of lines and branches | 947 of 947 lines, 386 of 386 branches (patched bench) | 938 of 938, 380 of 380 |
| Mutants | 85% all, 70% in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles | 816 cycles |
| Control outputs after reset | never unknown | X check passes on the patched RTL, and fails as planted | passes |
| Batch number wrap | 65,535 to 0 | 65,545 batches, 0 errors on the patched bench | same |
| ECO goals | change plan, section 3.1 | 12 cells added (<= 20), 34 removed (<= 40), 0 resized (<= 10), 0 moved, 90 nets rerouted (<= 100) | - |
| Frozen layout | ports, pins, pin order, outline, placement | 0 changes (34 removed cells listed) | - |
| SLVT share | <= 28% of instances | 0.0% of 57,757 instances | 0.0% |
| Static IR drop per rail | <= 3% | 1.31% on VDD, 1.18% on VSS | same |
| Power | reported | 68.89 mW at TT, func, workload activity | 68.90 mW |
| Clock insertion and skew | specification, section 8 | clk 284.8 to 380.9 ps at SS (skew 96.1, limit 100), 177.0 to 246.4 ps at FF (69.4, limit 70); pclk skew 11.4 and 7.8 ps | clk skew 96.1 ps at SS, 69.3 at FF |
| Scan shift | 8 chains | the shift simulation passes through all eight chains of the ECO netlist (1,420, 1,421, 1,416, 1,419, 1,420, 1,421, 1,420 and 119 flip-flops) and fails on a cut chain and on swapped flip-flops | 8 chains |
| DRC, LVS, routing, gate-level simulation, equivalence | pass | pass | pass |
| Sign-off at SS, TT and FF with OCV | SIGNOFF PASS | SIGNOFF PASS (28 checks), and SIGNOFF PASS under the release bars (29) | SIGNOFF PASS |

The slack check stays with release 1.0, since the ECO does not route the
block again; its row in signoff/pending is release 1.0's.

![ECO region, new cells framed](runs/eco_region.png)

## Release 1.2

Release 1.2 is commit 546745f (its ECO scripts are those of d7af1dc). It gates the clock of each gather bank and
index buffer macro by the macro's own enable, through the project's clock
gate wrapper, to recover power (Sort Slice Release 1.2 Change Plan;
specification, section 3.1; integration notes, section 10). Nothing that a
port or software sees changes. It is an ECO on release 1.1's routed
database: ten clock gates take the places of the ten macros' clock
buffers in the tree, on free sites that no released M2 wire comes near,
and 40 nets are routed again. The run buffer's four macros keep their
clocks, because their leaf, routed again for the gates, reached them 19
ps later at FF and broke hold and the clock window (run W1). The patch is
eco/power.patch, applied on top of release 1.1's, and `make power-source`,
`power-synth`, `power-layout`, `power-final`, `power-test`,
`power-handoff`, `power-picture` and `signoff-1.2` build and check it
(eco/power.mk). Release 1.2's hand-off views
are those of `make power-handoff` (build/power/sort_slice/handoff).

Run W4 (runs/power_w4.rst) is `make signoff THREADS=8 SIGNOFF_ARGS=--record`
from a clean checkout of d7af1dc over run E4's build, with the release 1.2
ECO run again from its committed scripts. It gave all three releases
SIGNOFF PASS (27, 28 and 28 checks), and release 1.2's shift simulation
stopped for want of a model of the new gate cell, which commit 546745f
adds. Run W5 is `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a
clean checkout of 546745f over the same build: releases 1.0, 1.1 and 1.2
gave SIGNOFF PASS under the release bars (28, 29 and 29 checks), and every
own check of the three passed but release 1.0's listed slack check.

| Target | Limit | Release 1.2 (runs W4, W5) | Release 1.1 (run E4) |
|---|---|---|---|
| Power at TT, func, workload run | <= 60.0 mW (goal) | 58.47 mW (43.00 mW of it SRAM estimates) | 68.89 mW |
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | +15.8 ps at SS, +234.9 at TT, +302.7 at FF (func); shift +2.31 ns at SS | +15.8, +235.7, +303.1 ps; +2.33 ns |
| Hold at SS, TT and FF | >= 0 | +11.3 ps at SS, +11.1 at TT, +3.2 at FF, both modes | +10.9, +11.1, +3.8 ps |
| Coverage | 90% of lines and branches | 947 of 947 lines, 386 of 386 branches (patched bench) | same |
| Mutants | 85% all, 70% in control | 30 of 30, 18 of 20 | same |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles | 816 cycles |
| Control outputs after reset | never unknown | X check passes on the patched RTL, and fails as planted | passes |
| Batch number wrap | 65,535 to 0 | 65,545 batches, 0 errors on the patched bench | same |
| ECO goals | change plan, section 6 | 10 cells added (<= 20), 10 removed (<= 14), 0 resized (<= 6), 0 moved, 40 nets rerouted (<= 60) | - |
| Frozen layout | ports, pins, pin order, outline, placement | 0 changes (10 removed buffers listed) | - |
| SLVT share | <= 28% of instances | 0.0% of 57,757 instances | 0.0% |
| Static IR drop per rail | <= 3% | 1.00% on VDD, 1.06% on VSS | 1.31% on VDD |
| Clock insertion and skew | specification, section 8 | clk 286.2 to 380.7 ps at SS (skew 94.5, limit 100), 178.5 to 246.3 ps at FF (67.8, limit 70); pclk skew 11.4 and 7.8 ps | clk skew 96.1 ps at SS, 69.4 at FF |
| Scan shift | 8 chains | the shift simulation passes through all eight chains of the release 1.2 netlist and fails on a cut chain and on swapped flip-flops | 8 chains |
| DRC, LVS, routing, gate-level simulation, equivalence | pass | pass (routing 0 markers, 0 shorts) | pass |
| Sign-off at SS, TT and FF with OCV | SIGNOFF PASS | SIGNOFF PASS (28 checks, W4), and under the release bars (29, W5) | SIGNOFF PASS (28), and under the release bars (29) |

![Release 1.2, gates framed](runs/power_region.png)

## Release 1.3

Release 1.3 is commit ae063c7. It holds `run_ready`, `load_ready`,
`suffix_rsp_ready`, `suffix_req_valid` and `gather_valid` low from the
edge at which the core's synchronous reset is asserted, so that no
transfer completes while the logic behind a port is in reset (Sort Slice
Release 1.3 Change Plan; Sort Slice Interface, sections 4.2 and 8;
integration notes, section 4). Each handshake register now reaches its
port and every use inside its unit through an OR2 with the second stage
of the core reset synchronizer, which is the core reset in the functional
mode and, unlike the units' reset, has no test bypass. It is an ECO on
release 1.2's routed database: 6 cells added (an OR2 beside each
register and one buffer beside the synchronizer stage), on sites with no
released M2 near their pins, no cell removed, resized or moved, and
12 nets routed again. The patches are eco/reset.patch (RTL) and
eco/reset_tb.patch (the testbench run `reset_handshakes`), applied on top
of release 1.2's, and `make reset-source`, `reset-synth`, `reset-layout`,
`reset-final`, `reset-test`, `reset-runs-fail`, `reset-handoff`,
`reset-picture` and `signoff-1.3` build and check it (eco/reset.mk). The
ECO script, eco/reset_gates.tcl, runs the steps of release 1.2's script
before and after its gate step from that script's text, so both ECOs
route, fill and report alike. Every ECO of releases 1.1 and 1.2 stays in
the build, because release 1.3 is made on their result. `make signoff`
builds the four releases and signs them off side by side, four sign-off
jobs each. Release 1.3's hand-off views are those of `make reset-handoff`
(build/reset/sort_slice/handoff).

The same release takes the locked constraints, which bound the path from
`presetn` into the core's copy of the APB reset to 6,250 ps, the input
budget plus one core period. Sign-off's setup report of the functional
mode (timing/func/CORNER/setup.rpt) shows that path, `presetn` to
`u_apb_reset_to_core/stage1`, with +1.03 ns of slack at SS in every release (+1.08 at TT, +1.11 at FF).

The runs are recorded in runs/reset_x1.rst.

- Run X1 is the steps of `make signoff THREADS=8` from a clean checkout of
  179aa71, each sign-off started once its release was built. Releases 1.0,
  1.1 and 1.2 gave SIGNOFF PASS under the release bars (28, 29 and 29
  checks), after their exception figures had been renewed in
  runs/signoff.csv for the new bound, and every own check passed but
  release 1.0's listed slack check. Its release 1.3 ECO stopped on two M2
  shorts at a gate's output pin.
- Run X2 is `make signoff-1.3 SIGNOFF_ARGS=--record` from a clean checkout
  of 6c1f904, whose ECO counts released M2 near a gate's pins as a
  conflict of its site and routed clean. Sign-off failed the shift mode's
  output budgets by up to 0.60 ns: the gates took the units' reset, whose
  test bypass made a path from `rst_n` to three ports. The run was
  stopped.
- Run X3 is `make signoff-1.3 SIGNOFF_ARGS=--record` from a clean checkout
  of 8dcc502, whose gates take the synchronizer's register stage. It gave
  SIGNOFF PASS (28 checks) and wrote release 1.3's record, but the shift
  simulation and the floorplan check failed on chain 2: a hold buffer
  between a handshake register and the next scan input had been moved to
  the gate. Run X4, under the release bars on the same block, was stopped.
- Run X5 is `make signoff-1.3 SIGNOFF_ARGS=--release` from a clean
  checkout of ae063c7, whose ECO keeps every load that reaches only scan
  inputs on the register. It gave SIGNOFF PASS under the release bars (29
  checks) against run X3's record. Every own check of release 1.3 passed.

The targets of release 1.3 against release 1.2 are given below.

| Target | Limit | Release 1.3 (run X5) | Release 1.2 (run X1) |
|---|---|---|---|
| Stream handshakes after a core reset | no transfer while the core is in reset | low from the second `clk` edge after `rst_n` falls; run `reset_handshakes` passes, and fails on release 1.2's RTL for all five | high until the third edge |
| `presetn` into the core's synchronizer | 6,250 ps | +1.03 ns at SS, +1.08 at TT, +1.11 at FF | +1.03, +1.08, +1.11 ns |
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | +15.8 ps at SS, +234.9 at TT, +302.7 at FF (func); shift +2.31 ns at SS | same |
| Hold at SS, TT and FF | >= 0 | +11.3 ps at SS, +11.1 at TT, +3.2 at FF, both modes | same |
| Power at TT, func, workload run | <= 60.0 mW (goal) | 58.47 mW | 58.47 mW |
| Coverage | 90% of lines and branches | 947 of 947 lines, 386 of 386 branches (patched bench) | same |
| Mutants | 85% all, 70% in control | 30 of 30, 18 of 20 | same |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles | 816 cycles |
| ECO goals | change plan, section 5 | 6 cells added (<= 10), 0 removed, 0 resized (<= 5), 0 moved, 12 nets rerouted (<= 30) | - |
| Frozen layout | ports, pins, pin order, outline, placement | 0 changes | - |
| Static IR drop per rail | <= 3% | 1.06% (7.43 mV) | 1.06% |
| Clock insertion and skew | specification, section 8 | clk 286.2 to 380.8 ps at SS (skew 94.5, limit 100), 178.5 to 246.3 ps at FF (67.8, limit 70); pclk skew 11.4 and 7.8 ps | same |
| Clock slew at TT, port registers | 60 ps; 62.5 ps of the mean | 53.4 ps; port registers within 34.7 ps at SS | same |
| DRC, LVS, routing, gate-level simulation, equivalence, rtl | pass | pass (routing 0 markers, 0 shorts; 10,066 registers proved) | pass |
| Sign-off at SS, TT and FF with OCV | SIGNOFF PASS | SIGNOFF PASS under the release bars (29 checks, X5); SIGNOFF PASS (28, X3, before the chain repair) | under the release bars (29, X1) |
| Own checks | pass | all pass: X check, wrap run, failing run on release 1.2's RTL, shift simulation, SLVT share, floorplan, clock check, hand-off, each with its planted failures (X5) | all pass (X1) |

![Release 1.3, new cells framed](runs/reset_region.png)

## Release

Release 1.0 is commit 49067a5. Its build is pass B of run R9: `make
signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of 49067a5
over run R9's build folder, where every stage from synthesis to the final
stage came unchanged by content, so that the hand-off views, the sign-off
run and the own checks ran again. It gave SIGNOFF PASS with 27 checks
passed and the figures of run R9 (runs/signoff.csv unchanged). `signoff
run signoff/sort_slice.toml --release` on the same build, from another
clean checkout of 49067a5, gave SIGNOFF PASS with 28 checks passed. The own
checks of pass B gave run R9's results: all pass but the global-route
slack check (6 of 500 endpoints beyond 40 ps), which stays in
signoff/pending, so `make signoff` exits with an error. The hand-off views
of the release are those of `make handoff` in that build
(build/sort_slice/handoff). The record is runs/route_r9.rst, section 7.
Release 1.0 was first built as pass B of run R8, on a commit that did not
reach this history.
