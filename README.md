# Kickapoo-RTI

Kickapoo-RTI is the coherent-ray triangle intersector of a ray-tracing GPU.
Eight edge-evaluator tiles (`rti_tile`) each hold one triangle and test it
against one broadcast ray per cycle, under one top level (`kickapoo_rti`)
that projects clusters into each ray group's frame, sets up triangles, feeds
rays, keeps each ray's closest hit and writes hit records. It is built for
ASAP7 at 1.06 GHz (943 ps) at the SS corner, with six SRAM macros.

LAYOUT_PICTURE

## Targets and measured results

MEASURED_TABLE

## Using the repository

You need the tools of this machine on the PATH: Yosys (with `read_slang`),
OpenROAD, Verilator 5, Icarus Verilog, Python 3, GNU make, and the
`signoff` command, which is the project's sign-off. Nothing else is
installed by the build.

| Command | What it does |
|---|---|
| `make test` | The CI checks: unit tests, `signoff run --only lock,design,bench` at both levels, the tile's flow through global placement, `signoff run --early` at both levels, and the floorplan and scan check |
| `make place-tile`, `make place-top` | Synthesis, floorplan and placement of a level |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clock plan
- `doc/interface.rst`: ports, formats and registers
- `doc/design_review.rst`: the plan's review findings and their tests
- `runs/`: the table of runs and a record of each run that decided something
