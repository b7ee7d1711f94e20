# Sort slice

The sort slice is the key-prefix merge sort and payload gather block of a
columnar analytics accelerator, built in ASAP7 at 800 MHz. It takes batches
of up to 512 key records as sorted runs, merges them in a tree of
compare-select nodes (four inputs, `FAN_IN` 4, legal from 4 to 12), resolves equal
prefixes with key suffixes fetched from the neighbouring column buffer, and
streams up to four payload columns out in sorted order through a
bank-conflict scheduler and a reorder buffer. It holds 14 SRAM macros in an
L-shaped outline.

![Placed sort slice](runs/place.png)

The picture shows the placed block (run P4): the run buffers in the
north-west arm, the index buffers under the notch, and the row of eight
gather banks across the south arm.

## Targets

The table gives each target of the specification against its measured
figure and the run that measured it. The runs are recorded in runs/, and
the figures are from commit ee7ef46. The block is not signed off: the flow
stops at global placement so far.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | WNS -53.4 ps placed, ideal clocks | P4 |
| Placed setup at SS (stage target) | WNS >= -62 ps | -53.4 ps, TNS -981 ps | P4 |
| Hold at SS and FF | >= 0 | not yet measured | |
| APB clock, asynchronous | 100 MHz | constrained; early sign-off passes | P4 |
| Scan shift | 100 MHz, 8 chains | flip-flops swapped; chains not stitched yet | P4 |
| Control outputs after reset | never unknown | XCHECK PASS (fails as planted on a fault) | `make xcheck` |
| Batch interval, 512 rows, 4 columns | <= 1,300 cycles | 816 cycles (bench_batch_cycles) | testbench workload |
| Starting utilization | 53% | 52.7% (north-west arm 51.9%, south 53.1%; 60% limit per arm) | P4, floorplan check |
| SLVT share | <= 28% of instances | 0.0% after synthesis | P4 |
| Instances | about 48,000 | 39,896 after synthesis, 40,216 placed (FAN_IN 4) | S1, P4 |
| Static IR drop per rail | <= 3% | not yet measured | |
| Layer RC correlation | within 10% a layer | not yet measured | |
| Global-route against extracted slack | within 40 ps, 500 endpoints | not yet measured | |
| Stage setup margins | stated and met | not yet derived | |
| Sign-off at SS and FF with OCV | SIGNOFF PASS | not yet run | |


## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/sort_slice.toml --only lock,design,bench,mutants`.
CI (`.ci/run`) then runs the four-state X check (`make xcheck xcheck-fails`)
and the flow through global placement, with the placement checks, the
early sign-off of the placed database and the floorplan check
(`make ci-flow`).

Other targets:

| Target            | What it does                                           |
|-------------------|--------------------------------------------------------|
| `make model`      | Murphi models and the cycle-level scheduler model      |
| `make synth`      | Synthesis in OpenROAD-flow-scripts                     |
| `make place`      | Floorplan, power grid, scan swap and global placement  |
| `make signoff`    | The whole sign-off run (fails until the flow reaches GDS) |
| `make check-floorplan` | The floorplan and scan targets on the placed database |
| `scripts/xcheck.sh` | Four-state simulation: no control output unknown after reset |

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

The RTL, the testbench, the models and the flow through global placement
are in place. The testbench passes all ten runs on the RTL, and CI runs the
mutants. Open items are listed in signoff/pending and in the run records.
The main ones are the scan chains, the clock tree, routing, the correlation
record and the whole sign-off run, and the choice of `FAN_IN` 6 (nearer the
planned size, but its placement missed by 400 ps).
