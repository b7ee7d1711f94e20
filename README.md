# Sort slice

The sort slice is the key-prefix merge sort and payload gather block of a
columnar analytics accelerator, built in ASAP7 at 800 MHz. It takes batches
of up to 512 key records as sorted runs, merges them in a tree of
compare-select nodes (seven inputs, `FAN_IN` 7, legal from 4 to 12), resolves equal
prefixes with key suffixes fetched from the neighbouring column buffer, and
streams up to four payload columns out in sorted order through a
bank-conflict scheduler and a reorder buffer. It holds 14 SRAM macros in an
L-shaped outline. The block is not signed off: its latest whole sign-off
run (R6) failed on hold after routing, clock skew, clock slew at TT, a few
data slews and one unbuffered scan port, all listed in signoff/pending.
No release has been declared.

![Sort slice, routed](runs/final.png)

The picture shows the routed block of run R6: the run buffers in the
north-west arm, the row of eight gather banks across the south arm under
the tie resolver's band, and the index buffers at the east end of the band
under the row, beside the scheduler. The key-suffix pins lie on the notch's
west and south edges, and the gathered output on the south edge.

## Targets

The table gives each target of the specification against its measured
figure and the run that measured it. The runs are recorded in runs/. Run
R6 built the block with `make` from a clean checkout, through the scan
stitch at commit b947a64, through detailed route at 0e6619f, and the
engineering change report, the final stage, the whole sign-off command
(both modes at SS, TT and FF) and the project's own checks at 872027c,
whose stages are those of 0e6619f. Sign-off ended in SIGNOFF FAIL, with 22
checks passed. Its two failures outside the pending list, the shift-mode
reset crossings and the die area goal's rounding, were mended in the
configuration at 1119817 and pass on run R6's build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | +11.7 ps at SS, +239.7 at TT, +309.0 at FF (func); shift +2.27 ns at SS | R6 |
| Hold at SS, TT and FF | >= 0 | open: -36.9 ps at SS (143 endpoints), -34.3 at TT (165), -44.7 at FF (356) | R6 |
| APB clock, asynchronous | 100 MHz | met; crossings pass | R6 |
| Scan shift | 100 MHz, 8 chains | 7 chains of 1,420 or 1,421 on clk, 1 of 119 on pclk, ordered by clock leaf; the shift simulation passes through all eight chains of the final netlist and fails on a cut chain and on swapped flip-flops | R6 |
| Control outputs after reset | never unknown | XCHECK PASS (fails as planted on a fault) | R6, CI |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles (bench_batch_cycles) | R6, S2 |
| Batch interval, 512 rows in one run, 1 column | <= 600 cycles | 530 cycles (merge_cycles) | S2 |
| Batch number wrap | 65,535 to 0 with suffix traffic in flight | 65,545 batches, 176 suffix requests, 0 errors; fails on a counter wrapping at 65,535 | `make wrap-test`, CI |
| Coverage | 90% of lines and branches | 938 of 938 lines, 380 of 380 branches | R6, S2 |
| Mutants | 85% all, 70% in control | 30 of 30, 18 of 20 | R6, S2 |
| Instances | about 48,000 | 48,068 after synthesis at `FAN_IN` 7 (nearest of 4 to 12); 56,394 placed and 62,046 with taps after routing | S2, R6 |
| Starting utilization | 53%, each arm <= 60% | 52.7% of the core L; north-west arm 56.2%, south 51.8% | P8 |
| Die outline | 53% starting utilization | 203.04 um square less a 99.36 um notch: bounding box 41,225.2 um2 (die_area_um2, a goal), L 31,352.8 um2 | P8, R6 |
| Placed setup | >= -50 ps (placement margin) | +18.3 ps, overflow 0 | P8, R6 |
| SLVT share | <= 28% of instances | 0.0% (27 of 56,394) | R6 |
| Static IR drop per rail | <= 3% | 1.49% (10.4 mV) on the worse rail | R6 |
| Power | reported | 68.7 mW at TT, func, workload activity (53.4 mW of it SRAM estimates) | R6 |
| Layer RC correlation | within 10% a layer | every layer within 5.8% | R6 |
| Global-route against extracted slack | within 40 ps, 500 endpoints | open: 17 of 500 beyond 40 ps (-74.3 to +49.7 ps) | R6 |
| Stage setup margins | met at each stage | placement 18.3 (-50), tree 52.1 (50), global route 50.2 (50) ps | R6 |
| Clock insertion and skew | specification, section 8 | open: clk 300.4 to 412.3 ps at SS (skew 111.9, limit 100), 186.1 to 266.3 ps at FF (80.1, limit 70); pclk skew 11.2 and 7.7 ps | R6 |
| Clock slew at TT | <= 60 ps | open: 61.3 ps at 8 of 10,062 pins | R6 |
| Data slew at SS | <= 0.32 ns | open: 0.357 ns at 8 pins | R6 |
| Port buffers | every port | open: scan_in[7] only | R6 |
| DRC, LVS, routing, gate-level simulation, equivalence | pass | pass | R6 |
| Sign-off at SS, TT and FF with OCV | SIGNOFF PASS | SIGNOFF FAIL in run R6; with the configuration of 1119817 the same block would read OPEN, every miss being in signoff/pending | R6 |

Closed since run R4: the size (`FAN_IN` 7), the floorplan for it, the
port buffers but one, the placement margin, the layer RC, the shift-mode
timing of `scan_en`, and most data and clock slew. Open: hold after
routing, `clk` skew, the global-route slack correlation, eight clock pins
and eight data pins over their slew limits, and `scan_in[7]`'s buffer.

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
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | Scan stitch, clock tree, global route, detailed route, extracted timing of the routed block, fill and GDS |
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

The flow runs from synthesis to GDS in its own stages, and run R6 took
the `FAN_IN` 7 block through the whole sign-off command. Setup closes at
every corner in both modes, and every physical check passes. The open
items are in signoff/pending and in the run record of R6, the main one
being hold after routing: the clock stage balances its gated branches on
the placement estimate, and after routing the bank write branches came out
late. The hold repair on the routed block (`make eco-hold`) works up to its
incremental detailed route, which visits every tile and takes as long as
the first route, so it is not yet part of `make signoff`.
