# Sort slice

The sort slice is the key-prefix merge sort and payload gather block of a
columnar analytics accelerator, built in ASAP7 at 800 MHz. It takes batches
of up to 512 key records as sorted runs, merges them in an eight-input
compare-select tree, resolves equal prefixes with key suffixes fetched from
the neighbouring column buffer, and streams up to four payload columns out
in sorted order through a bank-conflict scheduler and a reorder buffer. It
holds 14 SRAM macros in an L-shaped outline.

LAYOUT_PICTURE

## Targets

The table gives each target of the specification against its measured
figure and the run that measured it.

TARGET_TABLE

## Use

The test command, which CI runs, is

    make test

It runs `signoff run signoff/sort_slice.toml --only lock,design,bench,mutants`.
CI (`.ci/run`) then runs the flow through global placement, the early
sign-off of the placed database and the floorplan check (`make ci-flow`).

Other targets:

| Target            | What it does                                           |
|-------------------|--------------------------------------------------------|
| `make model`      | Murphi models and the cycle-level scheduler model      |
| `make synth`      | Synthesis in OpenROAD-flow-scripts                     |
| `make place`      | Floorplan, power grid, scan swap and global placement  |
| `make signoff`    | Every stage to GDS, then the whole sign-off run        |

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

STATUS
