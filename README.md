# Sort slice

The sort slice is the key-prefix merge sort and payload gather block of a
columnar analytics accelerator, built in ASAP7 at 800 MHz. It takes batches
of up to 512 key records as sorted runs, merges them in a tree of
compare-select nodes (four inputs, `FAN_IN` 4, legal from 4 to 12), resolves equal
prefixes with key suffixes fetched from the neighbouring column buffer, and
streams up to four payload columns out in sorted order through a
bank-conflict scheduler and a reorder buffer. It holds 14 SRAM macros in an
L-shaped outline.

![Sort slice after the clock tree](runs/cts.png)

The picture shows the block after the clock tree and its repair (run R1):
the run buffers in the north-west arm, the index buffers under the notch,
and the row of eight gather banks across the south arm. The key-suffix
pins lie on the notch's west and south edges.

## Targets

The table gives each target of the specification against its measured
figure and the run that measured it. The runs are recorded in runs/. The
block is not signed off: the flow reaches detailed routing, which has not
finished yet, so no GDS and no whole sign-off run exist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | WNS +26.3 ps at global route (estimated parasitics, propagated clocks) | R1 |
| Placed setup at SS | margin 100 ps | -78.2 ps, TNS -3,690 ps, ideal clocks | P5 |
| Clock tree setup at SS | margin 60 ps | +59.8 ps after repair | R1 |
| Global route setup at SS | margin 40 ps | +26.3 ps (margin missed) | R1 |
| Hold at SS and FF | >= 0 | -20.6 ps at SS, -28.0 ps at FF after global route | R1 |
| APB clock, asynchronous | 100 MHz | constrained; early sign-off passes | P5 |
| Scan shift | 100 MHz, 8 chains | 7 chains of 1,226 or 1,227 on clk, 1 of 119 on pclk; shift simulation passes on the stitched netlist | SC1, R1 |
| Control outputs after reset | never unknown | XCHECK PASS (fails as planted on a fault) | `make xcheck` |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles (bench_batch_cycles) | testbench workload |
| Batch interval, 512 rows in one run, 1 column | <= 600 cycles | 530 cycles (merge_cycles) | testbench merge |
| Coverage | 90% of lines and branches | 938 of 938 lines, 380 of 380 branches | C1 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | M4 |
| Starting utilization | 53% | 52.7% (north-west arm 51.7%, south 53.2%; 60% limit per arm) | P5, floorplan check |
| SLVT share | <= 28% of instances | 0.0% after synthesis | P5 |
| Instances | about 48,000 | 39,849 after synthesis, 57,373 after global route with 5,534 taps and 10,242 hold buffers | P5, R1 |
| Static IR drop per rail | <= 3% | not yet measured | |
| Layer RC correlation | within 10% a layer | not yet measured (needs the routed block) | |
| Global-route against extracted slack | within 40 ps, 500 endpoints | not yet measured | |
| Stage setup margins | stated and met | stated (100, 60 and 40 ps) before correlation; all three missed: -78.2, +59.8 and +26.3 ps (`make margin-check`) | P5, R1 |
| Clock insertion and skew | limits of the specification, section 8 | 292 to 374 ps for `clk` registers at SS after the tree; not yet measured on a routed block | R1 |
| Sign-off at SS and FF with OCV | SIGNOFF PASS | not yet run | |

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
| `make stitch`, `cts`, `grt`, `route`, `final` | Scan stitch, clock tree, global route, detailed route, fill and GDS |
| `make signoff`    | Everything to GDS, the whole sign-off run, then the project's own checks |
| `make check-floorplan` | The floorplan and scan chain targets on the stitched database |
| `make scan-shift` | Shift simulation through every chain of a netlist (`SCAN_NETLIST`) |
| `make slvt-final` | SLVT share of the routed block                         |
| `make rc-check`, `slack-check` | Layer RC and global-route slack against OpenRCX extraction of the routed block |
| `make layer-rc`   | Fits per-layer unit R and C from the routed block into flow/layer_rc.tcl |
| `make margin-check` | Each stage's setup slack against its margin          |
| `make clock-check` | Insertion delay and skew of each clock on the routed block |
| `scripts/xcheck.sh` | Four-state simulation: no control output unknown after reset |

Each own check has a `-fails` twin that must fail on a planted fault.
`build/` holds every built file. It may be a link to a cache folder.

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

## Status

The RTL, the testbench, the models and the flow stages through detailed
routing are in place. The testbench passes all twelve runs on the RTL,
and CI runs coverage and the mutants. The first back-end run (R1) closed
setup after the clock tree and the global route, but hold after global
route is -28 ps at FF, and detailed routing had not finished when it was
stopped. Open items are listed in signoff/pending and in the run records:
the routed block and its GDS, the whole sign-off run, the correlation
record and stage margins, the scan hold buffers (10,242), and the RTL
freeze, which is not declared yet.
