# Sort slice

The sort slice is the key-prefix merge sort and payload gather block of a
columnar analytics accelerator, built in ASAP7 at 800 MHz. It takes batches
of up to 512 key records as sorted runs, merges them in a tree of
compare-select nodes (seven inputs, `FAN_IN` 7, legal from 4 to 12), resolves equal
prefixes with key suffixes fetched from the neighbouring column buffer, and
streams up to four payload columns out in sorted order through a
bank-conflict scheduler and a reorder buffer. It holds 14 SRAM macros in an
L-shaped outline. The block is not signed off: its latest whole sign-off
run (R7, pass B) ended in SIGNOFF OPEN, with setup and hold met at SS, TT
and FF in both modes and every physical check passed, and two items open:
clock slew at TT on six clock pins of one leaf, and data slew at SS on one
net. Both are listed in signoff/pending. The project's own checks on clock
skew (0.1 ps over at SS) and global-route slack correlation fail as well.
No release has been declared.

![Sort slice, routed](runs/final.png)

The picture shows the routed block of run R7: the run buffers in the
north-west arm, the row of eight gather banks across the south arm under
the tie resolver's band, and the index buffers at the east end of the band
under the row, beside the scheduler. The key-suffix pins lie on the notch's
west and south edges, and the gathered output on the south edge.

## Targets

The table gives each target of the specification against its measured
figure and the run that measured it. The runs are recorded in runs/. Run
R7 built the block with `make signoff` from a clean checkout of commit
9684278 through detailed route. Its pass B then ran the engineering change
stage (hold and slew repair by flavour swaps) and the final stage at
commit 914c4d1, and the whole sign-off command (both modes at SS, TT and
FF) and the project's own checks with `make signoff` from a clean checkout
of commit 2cc23e6, over the same build folder: each stage is redone only
when the content of its inputs changes, and those commits change no input
of the stages before. Pass B ended in SIGNOFF OPEN: 25 checks passed, and
clocks and electrical are open on items of the pending list.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | +25.4 ps at SS, +236.4 at TT, +305.3 at FF (func); shift +2.39 ns at SS | R7 B |
| Hold at SS, TT and FF | >= 0 | met: +16.9 ps at SS, +10.6 at TT, +5.0 at FF, both modes | R7 B |
| APB clock, asynchronous | 100 MHz | met; crossings pass | R7 B |
| Scan shift | 100 MHz, 8 chains | 7 chains of 1,420 or 1,421 on clk, 1 of 119 on pclk, ordered by clock leaf, each entered through a port buffer; the shift simulation passes through all eight chains of the final netlist and fails on a cut chain and on swapped flip-flops | R7 B |
| Control outputs after reset | never unknown | XCHECK PASS (fails as planted on a fault) | R7 B, CI |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles (bench_batch_cycles) | R7 B, S2 |
| Batch interval, 512 rows in one run, 1 column | <= 600 cycles | 530 cycles (merge_cycles) | S2 |
| Batch number wrap | 65,535 to 0 with suffix traffic in flight | 65,545 batches, 176 suffix requests, 0 errors; fails on a counter wrapping at 65,535 | `make wrap-test`, CI |
| Coverage | 90% of lines and branches | 938 of 938 lines, 380 of 380 branches | R7 B, S2 |
| Mutants | 85% all, 70% in control | 30 of 30, 18 of 20 | R7 B, S2 |
| Instances | about 48,000 | 48,068 after synthesis at `FAN_IN` 7 (nearest of 4 to 12); 63,187 with taps after routing | S2, R7 |
| Starting utilization | 53%, each arm <= 60% | 52.7% of the core L; north-west arm 56.2%, south 51.8% | P8 |
| Die outline | 53% starting utilization | 203.04 um square less a 99.36 um notch: bounding box 41,225.2 um2 (die_area_um2, a goal), L 31,352.8 um2 | P8, R7 B |
| Placed setup | >= -50 ps (placement margin) | +18.3 ps, overflow 0 | R7 |
| SLVT share | <= 28% of instances | 0.1% (30 of 57,535 instances; 9 made SLVT by the slew repair) | R7 B |
| Static IR drop per rail | <= 3% | 1.31% (9.16 mV) on VDD, 1.16% (8.1 mV) on VSS | R7 B |
| Power | reported | 68.85 mW at TT, func, workload activity (53.4 mW of it SRAM estimates) | R7 B |
| Layer RC correlation | within 10% a layer | every layer within 7.0% (M6 C +7.0%) | R7 B |
| Global-route against extracted slack | within 40 ps, 500 endpoints | open: 34 of 500 beyond 40 ps (-61.9 to +32.7 ps), all pessimistic ones in the merge leaves, where the estimate loads short nets more than the extraction | R7 B |
| Stage margins | met at each stage | placement 18.3 (-50), tree 58.3 (50), global route 50.1 (50) ps | R7 |
| Clock insertion and skew | specification, section 8 | open: clk 286.2 to 386.3 ps at SS (skew 100.1, limit 100), 180.3 to 248.1 ps at FF (67.8, limit 70); pclk skew 11.3 and 7.8 ps | R7 B |
| Clock slew at TT | <= 60 ps | open: 81.9 ps at 6 of 10,062 pins, one leaf of the payload loader's input branch | R7 B |
| Data slew at SS | <= 0.32 ns | open: 0.337 ns at 3 pins of one net (write data bit 6 to banks 0 and 4) | R7 B |
| Port buffers | every port | met: 0 ports without a buffer | R7 B |
| DRC, LVS, routing, gate-level simulation, equivalence | pass | pass | R7 B |
| Sign-off at SS, TT and FF with OCV | SIGNOFF PASS | SIGNOFF OPEN in run R7, pass B | R7 B |

Closed since run R6: hold at every corner (hold repair at global route on
routed parasitics, then flavour swaps on the extracted block), the
`scan_in` port buffers, most data slew (24 pins to 3 by faster drivers),
and `clk` skew at FF. Open: clock slew at TT at one leaf whose 20 registers
spread over 47 um, one data-slew net, `clk` skew at SS by 0.1 ps at the
same leaf, and the global-route slack correlation.

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/sort_slice.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) then runs the four-state X check (`make xcheck xcheck-fails`),
the batch-number wrap run (`make wrap-test wrap-test-fails`)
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
holds as a goal, and 31,352.8 um2 of L), with the core L at 52.7%.

## Status

The flow runs from synthesis to GDS in its own stages, and run R7 took
the `FAN_IN` 7 block through the whole sign-off command with setup and
hold met everywhere. The two sign-off items left open, clock slew at TT
and one data-slew net, and the `clk` skew at SS of the project's clock
check all sit at wires that the placement and tree left long: one clock
leaf of the payload loader's input branch drives 20 registers up to 47 um
away, and one write-data inverter drives two banks across the row. A
smaller clock cluster for that branch and a stronger driver need a new
tree and route. The hold repair by buffers on the routed block (`make
eco-hold`) stays outside `make signoff`, because its incremental detailed
route takes as long as the first route; hold is closed without it.
