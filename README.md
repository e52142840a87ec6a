# Kickapoo-RTI

Kickapoo-RTI is the coherent-ray triangle intersector of a ray-tracing GPU.
Eight edge-evaluator tiles (`rti_tile`) each hold one triangle and test it
against one broadcast ray per cycle, under one top level (`kickapoo_rti`)
that projects clusters into each ray group's frame, sets up triangles, feeds
rays, keeps each ray's closest hit and writes hit records. It is built for
ASAP7 at 1.06 GHz (943 ps) at the SS corner, with six SRAM macros.

<img src="runs/kickapoo_rti_place.png" alt="kickapoo_rti placed: eight tiles in two columns, SRAMs and top logic in the spine" width="260">

The design is placed at both levels. It has not reached the clock tree,
routing or GDS, and it is not signed off.

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, cycles per 32-ray, 64-triangle pair | at most 256 | 256 | d25c6b7, bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | d25c6b7, `signoff run --only lock,design,bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | d25c6b7, `signoff run --only bench,mutants` |
| Coverage (required from RTL freeze) | 90% of lines and branches | 100% of lines, 99.65% of branches | d25c6b7, `signoff run --only coverage` |
| Setup slack, `rti_tile` placed at SS | WNS no worse than -47 ps | +134.8 ps | 4cb4767, [tile-place](runs/tile-place.rst) |
| Setup slack, `kickapoo_rti` placed at SS | WNS no worse than -47 ps | -1.8 ps (TNS -2.2 ps) | 4cb4767, [top-place](runs/top-place.rst) |
| Total cells | about 234,000 | 244,336 at 32 rays per group | 59b0e50, [synthesis-first](runs/synthesis-first.rst) |
| Top's synthesized logic cells | at most 54,000 (1.5 x 36,000) | 71,915, open | 59b0e50, [synthesis-first](runs/synthesis-first.rst) |
| Starting utilization, tile | 58% | 57.8% | 4cb4767, [tile-place](runs/tile-place.rst) |
| Starting utilization, top | 46% | 45.2% | 4cb4767, [top-place](runs/top-place.rst) |
| Plain channels between tiles | at most 10 um | 4.32 um, 8.64 um for the ring | 4cb4767, [top-place](runs/top-place.rst) |
| Outline | 1.6:1, long side north-south | 212.976 x 340.740 um (1.600:1), not yet frozen | 4cb4767, [top-place](runs/top-place.rst) |
| SLVT share | at most 32% of cells | 0.0% in both levels at placement | 4cb4767, [top-place](runs/top-place.rst) |
| Clock insertion delay and skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| Hold at SS and FF | no violation | not measured | |
| Idle power over full load | at most 15% | not measured | |
| Static IR drop | 1% tile, 2% top | not measured | |
| DRC, LVS, sign-off | SIGNOFF PASS at both levels | not run | |

The open items are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 59b0e50: nothing in `rtl/` has changed since,
and the outline is fixed in the plan's floorplan section (212.976 x 340.740
um, 1.6:1). Coverage runs in CI with the bench: 100% of lines and 99.65% of
branches at commit 412ef7e. A later change to the RTL needs a reason from a
report, a review or a failing test, and names it in its commit.

## Using the repository

You need the tools of this machine on the PATH: Yosys (with `read_slang`),
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`FLOW_HOME`,
default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make -j2 test` | The CI checks: unit tests of the tile, setup (16 and 48 rays) and ring; `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,bench` at the tile; the tile through placement and the top through synthesis; `signoff run --early` at both levels; the floorplan and scan check; the self-tests of the own timing checks |
| `make` | Both levels to GDS, with the hand-off views in `build/<level>/`: `6_final.gds`, `6_final.v`, `6_final.spef`, `6_final.def`, `6_final.odb`, the LEF and Liberty at SS, TT and FF (`<level>.lef`, `<level>_<corner>.lib`); the constraints are `constraints/<level>.sdc` |
| `make -k signoff` | `make`, then `signoff run --record` on `rti_tile` and on `kickapoo_rti`, then every own check |
| `make place-tile`, `cts-tile`, `route-tile`, `gds-tile`, and the same for `-top` | One level up to a stage |
| `make own-checks` | The own checks on the final views: `floorplan-final`, `scan-shift`, `xstate`, `flat-sta`, `clock-tree`, `vt-share`, `power-ratio`; each has a `-selftest` target that must see it fail |
| `python3 tests/cases/gen_bench_vectors.py` | Regenerates the bench's vectors from the reference model |

Every result goes to `build/`, and a stage runs again only when the content
of its inputs changes. A flow script must not be edited while a stage that
reads it runs, because OpenROAD reads it as it goes.

## Documents

- `doc/plan.rst`: the specification, with sizes, floorplan and clock plan
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/design_review.rst`: the plan's review findings and the tests that cover them
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
