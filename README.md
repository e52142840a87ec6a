# Kickapoo-RTI

Kickapoo-RTI is the coherent-ray triangle intersector of a ray-tracing GPU.
Eight edge-evaluator tiles (`rti_tile`) each hold one triangle and test it
against one broadcast ray per cycle, under one top level (`kickapoo_rti`)
that projects clusters into each ray group's frame, sets up triangles, feeds
rays, keeps each ray's closest hit and writes hit records. It is built for
ASAP7 at 1.06 GHz (943 ps) at the SS corner, with six SRAM macros.

<img src="runs/kickapoo_rti_final_bd4d915.png" alt="kickapoo_rti final: eight tiles in two columns, SRAMs and top logic in the spine" width="260">

The picture is the current RTL's final top (`6_final.odb` built at
bd4d915: the fifth build from an empty folder at 7636735, its repair stage
run again from the same routed database; drawn with `flow/picture.tcl` and
`flow/picture.py`; cells named by their unit are coloured, the rest grey;
see [fifth-rebuild](runs/fifth-rebuild.rst)). The last top that was signed
off, e5ac815's, is drawn in
[runs/kickapoo_rti_route.png](runs/kickapoo_rti_route.png).

## Status

- `rti_tile` is signed off at the current RTL and bench: `SIGNOFF PASS
  rti_tile: 27 passed`, lock compared, at 7839223 on views built from an
  empty folder at that commit ([bench-reset-bank](runs/bench-reset-bank.rst)).
  Its RTL has not changed since it was first signed off, and its figures are
  those of every earlier build.
- `kickapoo_rti` is not signed off at the current RTL. The RTL changed at
  7636735: the cluster intake took a header that cut the last cluster of the
  only waiting group while no other group waited, so that a core reset then
  lost it and the block stopped answering (see RTL freeze). The fifth build
  from an empty folder, with the repair stage of bd4d915 run again on its
  routed database, reached sign-off: `SIGNOFF OPEN kickapoo_rti (not signed
  off): 28 passed; open: clocks`, lock compared, at 95156e1. Two register
  clock pins read 65.4 and 65.0 ps against the 60 ps clock slew limit at
  TT, in func and shift mode; everything else passes
  ([fifth-rebuild](runs/fifth-rebuild.rst)). Four repair attempts on that
  routed database have missed the clock slew limit, each on other pins; the
  best other result, with the earlier repair stage (sign-off at 027f3f7), had four pins
  up to 63.1 ps.
- The last top that was signed off is e5ac815's, with the RTL before
  7636735 and an earlier floorplan (`SIGNOFF PASS kickapoo_rti: 29 passed`,
  [second-rebuild](runs/second-rebuild.rst)). The top figures in the table
  below are those of the build at bd4d915, at the current RTL.

The open items are listed in `signoff/pending`, with the best figure and
cause of each.

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, cycles per 32-ray, 64-triangle pair | at most 256 | 256 | da606fc, [tile-signoff](runs/tile-signoff.rst) (bench `+test=workload`) |
| Bench runs on the RTL and on the netlists | all pass | RTL 12 of 12 (the `reset_core` run with a core reset on the hit writer's second bank); gate level 24 of 24 on the tile's netlists; 24 of 24 on the top's with the earlier `reset_core` vectors, not run with the new ones | 7da92f8, `signoff run --only lock,design,bench,coverage,mutants`; the tile's sign-off at 7839223, [bench-reset-bank](runs/bench-reset-bank.rst); the top's sign-off at 95156e1 on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst) |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control (survivor: a tile root gate's test enable stuck at 1, which the idle clock-gate unit test catches); the hit writer's lost bank reset, outside the draw, is caught by `reset_core` | 7da92f8, `signoff run --only mutants`, [bench-reset-bank](runs/bench-reset-bank.rst) |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 7839223 sign-off, [bench-reset-bank](runs/bench-reset-bank.rst); bb2e805 sign-off, [fifth-rebuild](runs/fifth-rebuild.rst); the same at 46542c0, [clean-rebuild](runs/clean-rebuild.rst) |
| Coverage | 90% of lines and branches | 100% of lines, 99.647% of branches | 7da92f8, `signoff run --only coverage`, [bench-reset-bank](runs/bench-reset-bank.rst) |
| Sign-off, `rti_tile` | SIGNOFF PASS | PASS (27 checks, lock compared; gate level 24 of 24 with the new `reset_core` vectors) | 7839223 on views built from an empty folder at that commit, [bench-reset-bank](runs/bench-reset-bank.rst); bb2e805, cffa959 and f9a281d on the fifth build's views, [fifth-rebuild](runs/fifth-rebuild.rst); the same figures at 46542c0, [clean-rebuild](runs/clean-rebuild.rst), and at 8d242f8, [second-rebuild](runs/second-rebuild.rst) |
| Sign-off, `kickapoo_rti` | SIGNOFF PASS | OPEN at the current RTL (28 checks pass, lock compared; clocks open: 2 of 11,195 register clock pins, 65.4 and 65.0 ps against 60 ps at TT); PASS (29 checks) at e5ac815, with the RTL before 7636735 | 95156e1 sign-off on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst); e5ac815 sign-off, [second-rebuild](runs/second-rebuild.rst) |
| Setup slack at SS | not negative | tile +98.0 ps; top +0.61 ps; flat -13.3 ps (own `flat-sta`, open: 46 endpoints, the enables of the cluster intake's leaf clock gates from `ray_valid`; its budgets count from a mean that includes the tiles' flops) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 95156e1 sign-off on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst); own checks at 95156e1 on the build at bd4d915 |
| Hold slack at SS, TT and FF | not negative | tile +5.8 ps (FF); top +7.9 ps (SS), +8.9 ps (TT), +3.1 ps (FF) in func and shift; flat +7.9, +8.9, +3.1 ps | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 95156e1 sign-off on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst); own checks at 95156e1 on the build at bd4d915 (`flat-sta`) |
| Clock insertion delay, block pin to any flop | at most 595 ps | 564.9 ps at SS (flat, routed, tile flops included), 436.7 ps TT, 363.1 ps FF | own checks at 95156e1 on the build at bd4d915 (`clock-tree`), [fifth-rebuild](runs/fifth-rebuild.rst) |
| Clock skew across the hierarchy | at most 100 ps | 99.4 ps at SS, pass (465.5 ps at a setup flop to 564.9 ps inside tile 4; the balance stage's estimate was 93.2 ps), 90.1 ps TT, 82.6 ps FF; port skew 39.3 ps against 47.15 ps in sign-off, pass; clock-pin slew 65.4 ps against 60 ps at TT in sign-off, open | own checks at 95156e1 on the build at bd4d915 (`clock-tree`); 95156e1 sign-off on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst) |
| Clock, port to tile pin / inside the tile | at most 336 ps (plan's clock section) / 330 ps, 35 ps skew | 233.7 to 271.8 ps at SS / 281.5 to 293.1 ps and 28.6 ps inside each tile (flat) | own checks at 95156e1 on the build at bd4d915 (`clock-tree`) |
| Total cells | about 234,000 | 244,336 at synthesis; 268,142 placed over all levels (fill and taps aside) | 59b0e50, [synthesis-first](runs/synthesis-first.rst); own checks at 95156e1 on the build at bd4d915 (`vt-share`) |
| Top's synthesized cells | at most 144,000 (the corrected estimate of 72,000, twice) | 75,710 (sign-off's count; 72,193 without buffers and ties), pass | 95156e1 sign-off on the build at bd4d915; 7636735 synthesis, [fifth-rebuild](runs/fifth-rebuild.rst) |
| Starting utilization, tile / top | 58% / 46% | 57.8% / 45.4%, open (one 0.27 um row step of the frozen tile height moves the top by about half a point) | 84a6edd, floorplan reports; plan's floorplan section |
| Plain channels between tiles | at most 10 um | none over 10 um; 0 of 160 tile repeaters more than 20 um from their tile pins (farthest 13.4 um), pass | own checks at 95156e1 on the build at bd4d915 (`floorplan-final`), [fifth-rebuild](runs/fifth-rebuild.rst) |
| Die area, tile / top | at most 4,852 / 72,570 um2 | 4,851.6 / 72,569.4 um2 | de9cfea, [tile-rebuild](runs/tile-rebuild.rst) (sign-off figure); 84a6edd, top floorplan report (212.976 x 340.740 um); sign-off's goal on the top at 95156e1 (build at bd4d915): 72,569 um2, pass |
| Outline | 1.6:1, long side north-south | 212.976 x 340.740 um (1.600:1), frozen | 4cb4767, [top-place](runs/top-place.rst) |
| SLVT share | at most 32% of cells | 0.18% of 268,142 cells over all levels (top 0.53%, tile 0%) | own checks at 95156e1 on the build at bd4d915 (`vt-share`) |
| Idle power over full load | at most 15% | 1.43% (1.707 over 119.365 mW of standard cells, TT, both levels flat with extracted parasitics), pass | own checks at 95156e1 on the build at bd4d915 (`power-ratio`); its self-test last ran on the ee3981f views (passed) |
| Power on the workload (TT) | | tile 10.164 mW; top 147.4 mW with the tiles | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 95156e1 sign-off on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst) |
| Static IR drop | 1% tile, 2% top | tile 0.376%; top 1.31% (9.19 mV) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 95156e1 sign-off on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst) |
| DRC, LVS | no marker | pass and pass at both levels (0 router violations; top 6.6798e+05 um of wire in sign-off, SRAMs as black boxes) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 95156e1 sign-off on the build at bd4d915, [fifth-rebuild](runs/fifth-rebuild.rst) |
| Scan chains, shifted | every flop on one chain | 23,795 of 23,795 over 9 top chains, 1,575 over 4 in the tile | own checks at 95156e1 on the build at bd4d915 (`scan-shift`) |
| Control outputs after reset | never unknown | known in every sample | own checks at 95156e1 on the build at bd4d915 (`xstate`) |

The open items are listed in `signoff/pending`.

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` run from a clean
checkout that ends with both levels signed off. The current RTL's top
reaches sign-off and is open on clock slew. The release
bars last passed on e5ac815's databases (`signoff run --release` at
3988566: `SIGNOFF PASS kickapoo_rti: 30 passed`; at b4f6a11: `SIGNOFF PASS
rti_tile: 28 passed`), with the RTL before 7636735.

Open, with the best figure and its cause (`signoff/pending`):

- The top's register clock pins over the 60 ps clock slew limit at TT:
  2 of 11,195 on the build at bd4d915, 65.4 and 65.0 ps, in func and
  shift; four pins up to 63.1 ps with the repair stage before it. The slew
  of a register far from its driver on an upper net of the tree comes from
  the wire and from the signal nets that the repair stage routes beside it
  after it has judged the slew. Four repair attempts on the same routed
  database have each missed on other pins.
- The own `flat-sta` check: setup at SS in func on the enables of the
  cluster intake's leaf clock gates from `ray_valid` (-13.3 ps, 46
  endpoints, on the build at bd4d915). The cause lies in the RTL:
  `ray_valid` feeds the intake's clock enable directly.
- Starting utilization of the top 45.4% against 46%, set by the frozen
  outline's row step.

## RTL freeze

The RTL was frozen at commit 59b0e50, with the outline fixed in the plan's
floorplan section (212.976 x 340.740 um, 1.6:1). It has changed once since,
at 7636735: the cluster intake took a header that cut the last cluster of
the only waiting group while no other group waited, so a core reset then
lost it and the block stopped answering. `clu_ready` now stays low for such
a header until the next group is accepted. The tile's RTL is unchanged.
Coverage runs in CI with the bench. A later change to the RTL needs a
reason from a report, a review or a failing test, and names it in its
commit.

## Using the repository

You need the tools of this machine on the PATH: Yosys (with `read_slang`),
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`FLOW_HOME`,
default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make -j2 test` | The CI checks: unit tests of the tile, setup (16 and 48 rays) and ring, and the idle clock-gate test (the unit gates and tile root gates stay off while the block idles, and each forced test enable fails it); `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,bench` at the tile; the tile through placement, and the top through its floorplan and placement (with their guards against unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies) on LEF and timing views written from the placed tile into `build/ci/`; `signoff run --early` at both levels (the top on its synthesis netlist); the floorplan and scan check on both placed levels, and its self-test, which must see a copy of the placed top with an SRAM moved, a tile turned, a north pin on the south edge and two chains merged fail exactly those items; the self-tests of the own timing checks. It took 20 min 41 s on 4 threads from an empty build folder at 54fb6d9 (`.ci/run` in a clean clone with an empty HOME), 14 min 26 s at f9a281d with nothing else running, 21 min 5 s at 95156e1 on 3 threads beside the repair stage's routing, 16 min 45 s at 639da6c and 18 min 47 s at 032608b on 4 threads with nothing else running, 17 min 46 s at 7839223 on 4 threads beside the tile's build, and 19 min 57 s at 9eeba78 on 4 threads with nothing else running, most of it the top's placement |
| `make` | Both levels to GDS, with the hand-off views in `build/<level>/`: `6_final.gds`, `6_final.v`, `6_final.spef`, `6_final.def`, `6_final.odb`, the LEF and Liberty at SS, TT and FF (`<level>.lef`, `<level>_<corner>.lib`); the constraints are `constraints/<level>.sdc` |
| `make handoff` | Collects the hand-off views of both levels in `build/handoff/<level>/` with `MANIFEST.tsv` (level, kind, corner or mode, commit, dirty tree and SHA-256 of each file) and `README.txt`: GDS, LEF, Liberty at SS, TT and FF, the netlist with and without supply pins, one SPEF for every corner (ASAP7 has one set of extraction rules), and the `func` and `shift` constraints resolved from the final database so that they read without the repository. It stops on a missing or empty view, on an abstract pin off its edge or layer, and on constraints that OpenSTA cannot read back on their own. `make handoff-selftest` must see the checks fail on broken abstracts and an empty netlist; `HANDOFF_LEVELS=rti_tile` limits either to the tile |
| `make -k signoff` | `make`, then `signoff run --record` on `rti_tile` and on `kickapoo_rti`, then every own check |
| `make place-tile`, `cts-tile`, `route-tile`, `eco-tile`, `gds-tile`, and the same for `-top`, with `balance-top` | One level up to a stage; the `eco` stage extracts the routed database and repairs timing on it, or passes it through when timing and skew are met: threshold-voltage swaps first, applied to the routed database with every wire kept, then, where those do not meet everything, clock-slew buffers, later clock leaves, upsized slow drivers and hold buffers on the swapped database, after which the top routes every signal net again (`ECO_STOP_BEFORE_ROUTE=1`, outside make, stops before routing with the repaired placement in `5_eco_placed.odb`); where the routed result still misses setup or hold on its extracted wires, the threshold-voltage swaps run once more on it, again keeping every wire (`5_eco_routed.odb` is the routed database before them, `reports/5_eco_last.txt` their report). With `ECO_PASS=1` the top's `eco` stage takes the routed database as it is, without repair, and with `ECO_PASS=swap` it keeps the stage's threshold-voltage swaps alone, which keep every routed wire (`flow/apply_swaps.tcl` applies them to the routed database); the stage's stamp records the setting, so every later `make` on that build folder needs the same setting or the stage runs again. The top's `balance` stage follows: where the routed top's clock window across the hierarchy (earliest top flop to the latest tile flop, estimated from the tile's slow view) is over 96 ps at SS, the leaf clock buffers of the earliest flops go one Vt slower, on the routed database with every wire kept, where their flops keep 12 ps of setup and hold slack; otherwise it passes the database through (`reports/5_balance.txt`) |
| `CTS_TREE_ONLY=1` in the environment of `flow/cts.tcl` | Stops the clock-tree stage after the tree, before repair, writing `4_cts_tree.odb`, the tree report `reports/4_cts_tree_clock.txt` and its picture `reports/4_cts_tree_clock_tree.png`, to judge a tree; the tree attempts in `runs/` were run so on copies of the placement, outside make, since the stage then writes no `4_cts.odb` |
| `make own-checks` | The own checks on the final views: `floorplan-final`, `scan-shift`, `xstate`, `flat-sta`, `clock-tree`, `vt-share`, `power-ratio`. All but the floorplan check have a `-selftest` target that must see the check fail on a broken copy; the floorplan check was seen to fail on a broken database (see the tile placement record) |
| `python3 tests/cases/gen_bench_vectors.py` | Regenerates the bench's vectors from the reference model |

Every result goes to `build/`, and a stage runs again only when the content
of its inputs changes. A flow script must not be edited while a stage that
reads it runs, because OpenROAD reads it as it goes.

## Documents

- `doc/plan.rst`: the specification, with sizes, floorplan and clock plan
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/design_review.rst`: the plan's review findings and the tests that cover them
- `doc/integration.rst`: integration notes for the chip: outline, pins, power, clocks, resets, port budgets, scan and SRAMs
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
