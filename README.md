# Kickapoo-RTI

Kickapoo-RTI is the coherent-ray triangle intersector of a ray-tracing GPU.
Eight edge-evaluator tiles (`rti_tile`) each hold one triangle and test it
against one broadcast ray per cycle, under one top level (`kickapoo_rti`)
that projects clusters into each ray group's frame, sets up triangles, feeds
rays, keeps each ray's closest hit and writes hit records. It is built for
ASAP7 at 1.06 GHz (943 ps) at the SS corner, with six SRAM macros.

<img src="runs/kickapoo_rti_route.png" alt="kickapoo_rti routed: eight tiles in two columns, SRAMs and top logic in the spine" width="260">

The picture is the rebuilt top after detailed routing (drawn from
`5_route.odb` of the routing run at f8f5653 with `flow/picture.tcl` and
`flow/picture.py`; cells named by their unit are coloured, the rest grey;
see [runs](runs/runs.rst)). Its final database is that routing with fill
added.

Both levels were rebuilt from an empty build folder twice, the second time
on a new machine ([second-rebuild](runs/second-rebuild.rst)). `rti_tile` is
signed off from both builds (SIGNOFF PASS at 46542c0 and 4d27402 on the
first, at 8d242f8 and fbc35bd on the second, with the same figures). The top is not
signed off. Its latest sign-off figures come from the first rebuild's
routed database taken without the repair stage (`ECO_PASS=1`, commit
b6afbb4): there the top passes every sign-off check but electrical (40 pins
over the slew limit at SS), slack (setup -10.3 ps at SS, hold -12.7 ps at
FF) and clocks (port skew 71.1 ps against 47 ps, clock slew at TT), and its
own clock-tree check measures 432.9 to 560.9 ps of insertion and 127.9 ps of
skew at SS ([clean-rebuild](runs/clean-rebuild.rst), "Top: views and
sign-off without the repair stage"). The second rebuild changes the flow at
each of those causes: the tree splits its buffers by location and balances
the levels by the middles of their windows (491.8 to 584.2 ps, 92.4 ps of
skew at the tree stage, against 101.9 ps before; [top-clock-tree](runs/top-clock-tree.rst),
attempts 17 to 19), the routing stage keeps a third of the slew limit and
25 ps of hold in hand at the top, and the repair stage first tries
threshold-voltage swaps that keep every routed wire. The second rebuild's
top has not been routed in detail: on its global routes it reads -10.2 ps
of setup and +3.3 ps of hold at FF with no overflow (dabe8e3,
[second-rebuild](runs/second-rebuild.rst)).
The open items are listed in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, cycles per 32-ray, 64-triangle pair | at most 256 | 256 | da606fc, [tile-signoff](runs/tile-signoff.rst) (bench `+test=workload`) |
| Bench runs on the RTL and on the netlists | all pass | 12 of 12; gate level 24 of 24 at both levels | da606fc, [tile-signoff](runs/tile-signoff.rst); bd17802, [top-signoff](runs/top-signoff.rst) |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 96.7%, 100% in control (survivor: a tile root gate's test enable stuck at 1, which the idle clock-gate unit test catches) | b6afbb4 sign-off (routing f8f5653, no repair stage), [clean-rebuild](runs/clean-rebuild.rst) |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 46542c0, [clean-rebuild](runs/clean-rebuild.rst) |
| Coverage | 90% of lines and branches | 100% of lines, 99.65% of branches | aa3c8d7, CI (`signoff run --only coverage`) |
| Sign-off, `rti_tile` | SIGNOFF PASS | PASS (27 checks, lock compared) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst) (tile built from an empty build folder); again at 4d27402 on the same databases; 8d242f8 and fbc35bd, [second-rebuild](runs/second-rebuild.rst) (built again from an empty build folder, same figures) |
| Sign-off, `kickapoo_rti` | SIGNOFF PASS | FAIL: 24 checks pass; electrical, slack and clocks open; equiv and rtl failed only on their pending rows, which nothing failed under and which were then removed | b6afbb4 sign-off (routing f8f5653, no repair stage), [clean-rebuild](runs/clean-rebuild.rst) |
| Setup slack at SS | not negative | tile +98.0 ps; top -10.3 ps (9 endpoints, input ports into the intake), flat -38.5 ps (54 endpoints) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); b6afbb4 sign-off (routing f8f5653, no repair stage), [clean-rebuild](runs/clean-rebuild.rst); own `flat-sta` on the same views |
| Hold slack at SS, TT and FF | not negative | tile +5.8 ps (FF); top -1.8 ps (SS), -1.1 ps (TT), -12.7 ps (FF), the same flat | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); b6afbb4 sign-off (routing f8f5653, no repair stage), [clean-rebuild](runs/clean-rebuild.rst); own `flat-sta` |
| Clock insertion delay, block pin to any flop | at most 595 ps | 560.9 ps at SS (flat, routed, tile flops included), 422.4 ps TT, 350.3 ps FF; second rebuild's tree stage: 584.2 ps at SS (top flops, placement estimates, not yet routed) | b6afbb4 views, own `clock-tree`, [clean-rebuild](runs/clean-rebuild.rst); 9c88906 tree stage, [top-clock-tree](runs/top-clock-tree.rst) attempt 19 |
| Clock skew across the hierarchy | at most 100 ps | 127.9 ps at SS (432.9 ps at one feeder leaf's merge flops to 560.9 ps in `u_tile_0`), 99.7 ps TT, 87.5 ps FF; second rebuild's tree stage: 92.4 ps at SS among the top's flops, the tiles' flops inside that window by the flat estimate (placement estimates, not yet routed) | b6afbb4 views, own `clock-tree`, [clean-rebuild](runs/clean-rebuild.rst); 9c88906 tree stage, [top-clock-tree](runs/top-clock-tree.rst) attempt 19 |
| Clock, port to tile pin / inside the tile | at most 336 ps (plan's clock section) / 330 ps, 35 ps skew | 253.4 to 273.7 ps at SS / 282.0 to 287.1 ps and 28.6 ps inside each tile (flat) | b6afbb4 views, own `clock-tree` |
| Total cells | about 234,000 | 244,336 at synthesis; 235,745 logic cells over all levels by sign-off's count; 268,535 placed over all levels (fill and taps aside) | 59b0e50, [synthesis-first](runs/synthesis-first.rst); b6afbb4 sign-off and own `vt-share` |
| Top's synthesized cells | at most 144,000 (the corrected estimate of 72,000, twice) | 75,690 (sign-off's count; 72,175 without buffers and ties), pass | 84a6edd synthesis, `signoff run --only size` at c8f99f7 |
| Starting utilization, tile / top | 58% / 46% | 57.8% / 45.4%, open (one 0.27 um row step of the frozen tile height moves the top by about half a point) | 84a6edd, floorplan reports; plan's floorplan section |
| Plain channels between tiles | at most 10 um | none over 10 um; 6 of 160 tile repeaters more than 20 um from their tile pins (farthest 24.2 um) | b6afbb4 views, own `floorplan-final` |
| Die area, tile / top | at most 4,852 / 72,570 um2 | 4,851.6 / 72,569.4 um2 | de9cfea, [tile-rebuild](runs/tile-rebuild.rst) (sign-off figure); 84a6edd, top floorplan report (212.976 x 340.740 um), not yet judged by sign-off |
| Outline | 1.6:1, long side north-south | 212.976 x 340.740 um (1.600:1), frozen | 4cb4767, [top-place](runs/top-place.rst) |
| SLVT share | at most 32% of cells | 0.12% of 268,535 cells over all levels | b6afbb4 views, own `vt-share` |
| Idle power over full load | at most 15% | 1.31% (1.550 over 118.602 mW of standard cells, TT, both levels flat with extracted parasitics); idle is the top's clock tree (1.102 mW), the tiles' trees do not switch in idle; the check's self-test failed there on its stopped-clock case (a listed miss); since the check counts the clock's toggles in each SAIF (7c2ed2c), its self-test passes on a development input (the tree stage's top, no parasitics), not yet on final views | b6afbb4 views, own `power-ratio` at 5206998, [clean-rebuild](runs/clean-rebuild.rst); self-test at 7c2ed2c, [second-rebuild](runs/second-rebuild.rst) |
| Power on the workload (TT) | | tile 10.164 mW; top 146.59 mW with the tiles (clock 7.04 mW of the top's own) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); b6afbb4 sign-off (routing f8f5653, no repair stage), [clean-rebuild](runs/clean-rebuild.rst) |
| Static IR drop | 1% tile, 2% top | tile 0.376%; top 1.36% (9.5 mV) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); b6afbb4 sign-off (routing f8f5653, no repair stage), [clean-rebuild](runs/clean-rebuild.rst) |
| DRC, LVS | no marker | pass and pass at both levels (tile: 36 of 56 windows; top: 154 of 770 windows, SRAMs as black boxes; 0 router violations, 655,244 um of wire) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); b6afbb4 sign-off (routing f8f5653, no repair stage), [clean-rebuild](runs/clean-rebuild.rst) |
| Scan chains, shifted | every flop on one chain | 23,795 of 23,795 over 9 top chains, 1,575 over 4 in the tile | b6afbb4 views, own `scan-shift` |
| Control outputs after reset | never unknown | known in every sample | b6afbb4 views, own `xstate` |

The open items are listed in `signoff/pending`.

## Release 1.0

Release 1.0 has not been made: the top is not signed off. The figures above
for the top come from commit b6afbb4 (its views built from the routing of
f8f5653 without the repair stage, `ECO_PASS=1`), and those for the tile
from 46542c0 and 4d27402, whose tile databases are the same. The build
folder that made them was started empty at the clean rebuild and brought
up stage by stage as the flow changed. The second clean rebuild, on a new
machine, also started from an empty build folder and went through the tile
and the top's tree stage (the tile's sign-off at 8d242f8 gave the same
figures); its top has not been routed. One `make signoff` run from a clean
checkout, end to end, has not been made on any commit, so no figure here
comes from such a run.

Signed off: `rti_tile` (SIGNOFF PASS; `signoff run --release` at b6afbb4:
SIGNOFF PASS, 28 checks, on the tile databases of 46542c0).
The top's sign-off run at b6afbb4 ended `SIGNOFF FAIL kickapoo_rti (not
signed off): 24 passed; failed: equiv, rtl; open: slack, clocks,
electrical`; equiv and rtl failed only because nothing failed under their
pending rows any more, and the rows were removed (confirming run `signoff run ... --only equiv,rtl` on the same views, after the removal: equiv 6 of 6, rtl 7 of 7 pass).

Open, with the best figure and its cause (`signoff/pending`):

- `kickapoo_rti` setup -10.3 ps at SS (-38.5 ps flat), the input ports
  `ray_valid` and `clu_valid` into the intake's counters and the intake
  gate's leaf enables; hold -12.7 ps at FF (12 endpoints: setup's flops into the intake's
  ray registers' scan inputs, the vertex SRAM's address, `ray_data` into
  the frame queue). The repair stage
  that mends them on the routed database has not finished a run: its
  detailed routing costs as much as a full route of the top.
- Clock skew across the hierarchy 127.9 ps at SS against 100 ps, and port
  skew 71.1 ps against 47 ps: the early feeder leaves against the tiles'
  flops and the intake gate's late leaves; clock slew at TT on 10 clock
  pins of the ungated registers beside the tiles.
- 40 pins over the slew limit at SS, on the placement's repeaters of the
  tiles' load data; the repair stage now repairs slew, not yet run.
- 6 of 160 tile repeaters more than 20 um from their tile pins.
- Starting utilization of the top 45.4% against 46%, set by the frozen
  outline's row step.
- `signoff run --release` was not run on `kickapoo_rti`: its bars allow
  nothing open, and three checks are open.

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
| `make -j2 test` | The CI checks: unit tests of the tile, setup (16 and 48 rays) and ring, and the idle clock-gate test (the unit gates and tile root gates stay off while the block idles, and each forced test enable fails it); `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,bench` at the tile; the tile through placement and the top through synthesis; `signoff run --early` at both levels; the floorplan and scan check; the self-tests of the own timing checks |
| `make` | Both levels to GDS, with the hand-off views in `build/<level>/`: `6_final.gds`, `6_final.v`, `6_final.spef`, `6_final.def`, `6_final.odb`, the LEF and Liberty at SS, TT and FF (`<level>.lef`, `<level>_<corner>.lib`); the constraints are `constraints/<level>.sdc` |
| `make handoff` | Collects the hand-off views of both levels in `build/handoff/<level>/` with `MANIFEST.tsv` (level, kind, corner or mode, commit, dirty tree and SHA-256 of each file) and `README.txt`: GDS, LEF, Liberty at SS, TT and FF, the netlist with and without supply pins, one SPEF for every corner (ASAP7 has one set of extraction rules), and the `func` and `shift` constraints resolved from the final database so that they read without the repository. It stops on a missing or empty view, on an abstract pin off its edge or layer, and on constraints that OpenSTA cannot read back on their own. `make handoff-selftest` must see the checks fail on broken abstracts and an empty netlist; `HANDOFF_LEVELS=rti_tile` limits either to the tile |
| `make -k signoff` | `make`, then `signoff run --record` on `rti_tile` and on `kickapoo_rti`, then every own check |
| `make place-tile`, `cts-tile`, `route-tile`, `eco-tile`, `gds-tile`, and the same for `-top` | One level up to a stage; the `eco` stage extracts the routed database and repairs timing on it, or passes it through when timing and skew are met. With `ECO_PASS=1` the top's `eco` stage takes the routed database as it is, without repair; the stage's stamp records the setting, so every later `make` on that build folder needs the same setting or the stage runs again |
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
