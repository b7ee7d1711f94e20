# Sort slice

The sort slice is the key-prefix merge sort and payload gather block of a
columnar analytics accelerator, built in ASAP7 at 800 MHz. It takes batches
of up to 512 key records as sorted runs, merges them in a tree of
compare-select nodes (seven inputs, `FAN_IN` 7, legal from 4 to 12), resolves equal
prefixes with key suffixes fetched from the neighbouring column buffer, and
streams up to four payload columns out in sorted order through a
bank-conflict scheduler and a reorder buffer. It holds 14 SRAM macros in an
L-shaped outline.

![Sort slice, routed](runs/final.png)

The picture shows the routed block of run R4: the run buffers in the
north-west arm, the index buffers under the notch, and the row of eight
gather banks across the south arm. The key-suffix pins lie on the notch's
west and south edges.

## Targets

The table gives each target of the specification against its measured
figure and the run that measured it. The runs are recorded in runs/. Run
R4 built the block with `make signoff` from a clean checkout of commit
d7d21ac, to GDS, and ran the whole sign-off command on it in both modes
at SS, TT and FF. The block is not signed off. Run R4 ended in SIGNOFF
FAIL, with 24 checks passed and slack, clocks and electrical failed. Every
miss is listed in signoff/pending with its figure, so the same run would
now read SIGNOFF OPEN.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | +28.8 ps extracted (flow constraints); sign-off setup passes in both modes at SS, TT and FF | R4 |
| Hold at SS, TT and FF | >= 0 | -31.5 ps at FF, 260 endpoints, -0.92 ns in all; -19.7 ps at SS (3 endpoints) | R4 |
| APB clock, asynchronous | 100 MHz | met; crossings pass | R4 |
| Scan shift | 100 MHz, 8 chains | 7 chains of 1,226 or 1,227 on clk, 1 of 119 on pclk, ordered by clock leaf; the shift simulation passes through all eight chains of the final netlist and fails on a cut chain and on swapped flip-flops | R4 |
| Control outputs after reset | never unknown | XCHECK PASS (fails as planted on a fault) | R4, CI |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles (bench_batch_cycles) | testbench workload |
| Batch interval, 512 rows in one run, 1 column | <= 600 cycles | 530 cycles (merge_cycles) | testbench merge |
| Coverage | 90% of lines and branches | 938 of 938 lines, 380 of 380 branches | C1, CI |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | M4 |
| Starting utilization | 53% | 52.5% of the core L (north-west arm 48.9%, south 55.2%; 60% limit per arm) | R4 floorplan |
| SLVT share | <= 28% of instances | 0.1% of 47,553 instances after routing | R4 |
| Instances | about 48,000 | 39,862 after synthesis, 53,087 routed with taps and 5,782 hold buffers | R4 |
| Static IR drop per rail | <= 3% | passes (static, sign-off ir check) | R4 |
| Layer RC correlation | within 10% a layer | M2 to M6 within 3.6%; M7 (0.6% of the wire) 10.7% high in capacitance, so the file is fitted again to run R4 | R4, K1 |
| Global-route against extracted slack | within 40 ps, 500 endpoints | 21 of 500 endpoints beyond 40 ps (-71.5 to +48.3 ps); mean +5.8 ps | R4, K1 |
| Stage setup margins | derived and met | derived from run K1: -50, 50 and 50 ps; run R4 missed placement (-117.9 ps) and met the tree (60.4) and global route (57.0) | K1 |
| Clock insertion and skew | limits of the specification, section 8 | clk 265.7 to 394.1 ps at SS (skew 128.4, limit 100) and 163.2 to 255.5 ps at FF (92.3, limit 70); pclk 13.2 and 9.4 ps skew, within limits | R4 |
| Die outline | 53% starting utilization | 196.56 um square less a 96.12 um notch, 29,396.8 um2 | R4 floorplan |
| Sign-off at SS, TT and FF with OCV | SIGNOFF PASS | SIGNOFF FAIL in run R4 (24 checks passed; slack, clocks and electrical failed), OPEN with the rows now in signoff/pending | R4 |

Since run R4, flow/settings.tcl carries the stage margins that run K1
derived, and flow/layer_rc.tcl is fitted to run R4's extraction. That flow
has been run only through the clock tree (run R5, with a hold margin of
35 ps that ran out of buffers), not to GDS.

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/sort_slice.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) then runs the four-state X check (`make xcheck xcheck-fails`)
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

The flow runs from synthesis to GDS in its own stages, and run R4 took
the block through the whole sign-off command. Setup closes at every corner.
Open items are listed in signoff/pending and in the run records, the main
ones being hold after routing (-31.5 ps at FF), which no stage after the
global route repairs, the spread of the `clk` tree between gated and
free branches, slew on the gathered output's wide nets, and the input
ports that reach logic without a buffer.
