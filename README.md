# Kickapoo-RTI

Kickapoo-RTI is the coherent-ray triangle intersector of a ray-tracing GPU.
Eight edge-evaluator tiles (`rti_tile`) each hold one triangle and test it
against one broadcast ray per cycle, under one top level (`kickapoo_rti`)
that projects clusters into each ray group's frame, sets up triangles, feeds
rays, keeps each ray's closest hit and writes hit records. It is built for
ASAP7 at 1.06 GHz (943 ps) at the SS corner, with six SRAM macros.

<img src="runs/kickapoo_rti_route.png" alt="kickapoo_rti routed: eight tiles in two columns, SRAMs and top logic in the spine" width="260">

The picture is the second rebuild's top after detailed routing (drawn from
`5_route.odb` of the routing run at 1bfbe16 with `flow/picture.tcl` and
`flow/picture.py`; cells named by their unit are coloured, the rest grey;
see [runs](runs/runs.rst)). Its final database is that routing with fill
added.

Both levels were rebuilt from an empty build folder twice, the second time
on a new machine ([second-rebuild](runs/second-rebuild.rst)). `rti_tile` is
signed off from both builds (SIGNOFF PASS at 46542c0 and 4d27402 on the
first, at 8d242f8 and fbc35bd on the second, with the same figures). The top
is not signed off. Its latest sign-off figures come from the second
rebuild's routed database taken without the repair stage (`ECO_PASS=1`,
commit 1bfbe16): `SIGNOFF OPEN kickapoo_rti (not signed off): 26 passed;
open: slack, clocks, electrical`. Setup misses by 31.2 ps at SS (the hit
writer's bank select into its output registers), hold by 7.1 ps at SS and
6.6 ps at FF (scan inputs and one SRAM's write pins), port skew is 62.7 ps against 47.15 ps, 6 clock
pins exceed the clock slew limit at TT and 9 pins the slew limit at SS. The
own clock-tree check measures 471.2 to 576.4 ps of insertion and 105.3 ps of
skew at SS, against 127.9 ps on the first rebuild's tree; the latest flop is
the intake's frame queue, whose write gate is fed from a leaf buffer 141 um
away ([second-rebuild](runs/second-rebuild.rst), "Top: views and sign-off
without the repair stage"). The repair stage on that database reached -12.1
ps of setup and +1.6 ps of hold at FF by threshold-voltage swaps alone, and
its further repair did not finish routing ("Top: repair stage on the routed
tree, stopped").
The open items are listed in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, cycles per 32-ray, 64-triangle pair | at most 256 | 256 | da606fc, [tile-signoff](runs/tile-signoff.rst) (bench `+test=workload`) |
| Bench runs on the RTL and on the netlists | all pass | 12 of 12; gate level 24 of 24 at both levels | da606fc, [tile-signoff](runs/tile-signoff.rst); bd17802, [top-signoff](runs/top-signoff.rst) |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 96.7%, 100% in control (survivor: a tile root gate's test enable stuck at 1, which the idle clock-gate unit test catches) | 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst) |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 46542c0, [clean-rebuild](runs/clean-rebuild.rst) |
| Coverage | 90% of lines and branches | 100% of lines, 99.65% of branches | aa3c8d7, CI (`signoff run --only coverage`) |
| Sign-off, `rti_tile` | SIGNOFF PASS | PASS (27 checks, lock compared) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst) (tile built from an empty build folder); again at 4d27402 on the same databases; 8d242f8 and fbc35bd, [second-rebuild](runs/second-rebuild.rst) (built again from an empty build folder, same figures) |
| Sign-off, `kickapoo_rti` | SIGNOFF PASS | OPEN: 26 checks pass; slack, clocks and electrical open | 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst) |
| Setup slack at SS | not negative | tile +98.0 ps; top -31.2 ps (35 endpoints, -454.2 ps in all: the ten worst flat are the hit writer's bank select into `hit_data`), the same flat | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst); own `flat-sta` on the same views |
| Hold slack at SS, TT and FF | not negative | tile +5.8 ps (FF); top -7.1 ps (SS), -5.7 ps (TT), -6.6 ps (FF, 39 endpoints: scan inputs and the ray SRAM's write pins), flat -6.5 ps at FF (one scan input inside a tile among them, -5.9 ps) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst); own `flat-sta` |
| Clock insertion delay, block pin to any flop | at most 595 ps | 576.4 ps at SS (flat, routed, tile flops included), 442.8 ps TT, 367.7 ps FF | 1bfbe16 views, own `clock-tree`, [second-rebuild](runs/second-rebuild.rst) |
| Clock skew across the hierarchy | at most 100 ps | 105.3 ps at SS (471.2 ps at a feeder leaf to 576.4 ps at the intake's frame queue, whose write gate is fed from 141 um away), 87.6 ps TT, 76.5 ps FF; port skew 62.7 ps against 47.15 ps in sign-off | 1bfbe16 views, own `clock-tree`, [second-rebuild](runs/second-rebuild.rst); 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst) |
| Clock, port to tile pin / inside the tile | at most 336 ps (plan's clock section) / 330 ps, 35 ps skew | 238.9 to 259.0 ps at SS / 281.8 to 287.1 ps and 28.6 ps inside each tile (flat) | 1bfbe16 views, own `clock-tree` |
| Total cells | about 234,000 | 244,336 at synthesis; 269,074 placed over all levels (fill and taps aside) | 59b0e50, [synthesis-first](runs/synthesis-first.rst); 1bfbe16 views, own `vt-share` |
| Top's synthesized cells | at most 144,000 (the corrected estimate of 72,000, twice) | 75,690 (sign-off's count; 72,175 without buffers and ties), pass | 84a6edd synthesis, `signoff run --only size` at c8f99f7 |
| Starting utilization, tile / top | 58% / 46% | 57.8% / 45.4%, open (one 0.27 um row step of the frozen tile height moves the top by about half a point) | 84a6edd, floorplan reports; plan's floorplan section |
| Plain channels between tiles | at most 10 um | none over 10 um; 6 of 160 tile repeaters more than 20 um from their tile pins (farthest 24.2 um) | 1bfbe16 views, own `floorplan-final` |
| Die area, tile / top | at most 4,852 / 72,570 um2 | 4,851.6 / 72,569.4 um2 | de9cfea, [tile-rebuild](runs/tile-rebuild.rst) (sign-off figure); 84a6edd, top floorplan report (212.976 x 340.740 um), not yet judged by sign-off |
| Outline | 1.6:1, long side north-south | 212.976 x 340.740 um (1.600:1), frozen | 4cb4767, [top-place](runs/top-place.rst) |
| SLVT share | at most 32% of cells | 0.12% of 269,074 cells over all levels | 1bfbe16 views, own `vt-share` |
| Idle power over full load | at most 15% | 1.34% (1.593 over 118.733 mW of standard cells, TT, both levels flat with extracted parasitics); idle is the top's clock tree (1.145 mW), the tiles' trees do not switch in idle; both windows' SAIFs show 7,679 toggles of `clk`; the check's self-test passes on these views (its stopped-clock case fails as it should) | 1bfbe16 views, own `power-ratio`, [second-rebuild](runs/second-rebuild.rst) |
| Power on the workload (TT) | | tile 10.164 mW; top 146.72 mW with the tiles (clock 7.14 mW of the top's own) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst) |
| Static IR drop | 1% tile, 2% top | tile 0.376%; top 1.36% (9.5 mV) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst) |
| DRC, LVS | no marker | pass and pass at both levels (0 router violations; top 655,491 um of wire, SRAMs as black boxes) | 46542c0, [clean-rebuild](runs/clean-rebuild.rst); 1bfbe16 sign-off (second rebuild, routing 1bfbe16, no repair stage), [second-rebuild](runs/second-rebuild.rst) |
| Scan chains, shifted | every flop on one chain | 23,795 of 23,795 over 9 top chains, 1,575 over 4 in the tile | 1bfbe16 views, own `scan-shift` |
| Control outputs after reset | never unknown | known in every sample | 1bfbe16 views, own `xstate` |

The open items are listed in `signoff/pending`.

## Release 1.0

Release 1.0 has not been made: the top is not signed off. The figures above
for the top come from commit 1bfbe16 (its views built from the routing of
1bfbe16 on the second rebuild's tree, without the repair stage,
`ECO_PASS=1`), and those for the tile from 46542c0, 4d27402, 8d242f8 and
fbc35bd, whose tile figures are the same. The second clean rebuild's build
folder was started empty on a new machine and brought up stage by stage as
the flow changed; one `make signoff` run from a clean checkout, end to end,
has not been made on any commit, so no figure here comes from such a run.

Signed off: `rti_tile` (SIGNOFF PASS; `signoff run --release` at b6afbb4:
SIGNOFF PASS, 28 checks, on the tile databases of 46542c0).
The top's sign-off run at 1bfbe16 ended `SIGNOFF OPEN kickapoo_rti (not
signed off): 26 passed; open: slack, clocks, electrical`.

Open, with the best figure and its cause (`signoff/pending`):

- `kickapoo_rti` setup -31.2 ps at SS, the hit writer's bank select
  launched 66 ps after its output registers' clock through a 61-load
  fan-out buffer; hold -7.1 ps at SS and -6.6 ps at FF on scan inputs and
  the ray SRAM's write pins. The repair stage reached -12.1 ps and +1.6 ps
  at FF by threshold-voltage swaps alone, its worst left being `ray_valid`
  into the frame queue's count, whose leaf cannot be clocked later; routing its further repair (195 cells)
  did not converge in two attempts and was stopped.
- Clock skew across the hierarchy 105.3 ps at SS against 100 ps, and port
  skew 62.7 ps against 47.15 ps: the intake's frame-queue write gate is fed
  from a leaf buffer 141 um away, which makes its registers the latest;
  clock slew at TT on 6 clock pins of one intake leaf.
- 9 pins over the slew limit at SS (worst 353 ps), placement repeaters on
  their routed wires.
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
| `make place-tile`, `cts-tile`, `route-tile`, `eco-tile`, `gds-tile`, and the same for `-top` | One level up to a stage; the `eco` stage extracts the routed database and repairs timing on it, or passes it through when timing and skew are met. With `ECO_PASS=1` the top's `eco` stage takes the routed database as it is, without repair, and with `ECO_PASS=swap` it keeps the stage's threshold-voltage swaps alone, which keep every routed wire (`flow/apply_swaps.tcl` applies them to the routed database); the stage's stamp records the setting, so every later `make` on that build folder needs the same setting or the stage runs again |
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
