Clean rebuild of both levels
============================

The build folder was lost with the machine that held it, so both levels
were built again with ``make -j2 -k signoff`` in a fresh clone, from an
empty build folder. The build started at commit 6c9a3eb and went on while
the top's scripts changed: the clone was brought forward to each commit
named below before the stage that reads the changed file ran, and make
redid a stage only where the content of its inputs changed. The tile and
the top's synthesis ran on 8 threads; the top from its floorplan on, on
12. Logs are in ``build/<level>/logs``.

Tile
----

The tile's stages were not touched by the later commits, so its database is
what the committed scripts give from synthesis. Its tree and hold figures
equal those of the de9cfea rebuild; routing, whose script changed since,
gave +98.0 ps of setup where de9cfea had +90.9 ps. The routing stage took 39
minutes on 8 threads. The same tile also passed ``signoff run
signoff/rti_tile.toml -j 2 --release`` (28 passed, the record check
included). ``signoff run signoff/rti_tile.toml -j 3 --record``
from the project's root, at 46542c0, gave::

   SIGNOFF PASS rti_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - de9cfea
     - this rebuild
   * - Setup slack at SS
     - +90.9 ps
     - +98.0 ps
   * - Hold slack at FF
     - +2.7 ps
     - +5.8 ps
   * - Clock insertion at SS (tree stage)
     - 264.2 to 289.7 ps, skew 25.4 ps
     - 264.2 to 289.7 ps, skew 25.4 ps
   * - Hold buffers after the tree
     - 689
     - 689
   * - Power on the workload (TT)
     - 10.157 mW
     - 10.164 mW
   * - Wire length
     - 76,181 um
     - 76,429 um

Top
---

The top's floorplan (2 minutes) and placement (20 minutes) ran at commit
5c42c4c and were not touched later. Its tree stage ran three times, as
recorded in the top's clock-tree record (attempts 14 to 16); the third, at
ded331c, took 39 minutes with repair. It left setup at -37.0 ps on 17 paths
from ``ray_valid`` into the frame queue, and hold met at both corners with
6,974 hold buffers.

The routing stage (d210ea1's scripts, which for this stage equal
ded331c's) repaired on global routes and routed globally again::

   5_route: global route overflow 0 after repair
   5_global_route: WNS -11.8 ps, TNS -117.1 ps at ss
   5_route: worst hold 7.2 ps at ss on global routes
   5_route: worst hold 4.1 ps at ff on global routes
   5_route: 0 antenna violations on global routes

The repair on global routes took the worst path, ``ray_valid`` into
``u_intake.u_frame_queue.count[0]``, from -37.0 to -0.2 ps, and then met
hold with 2,412 more hold buffers; the full global route after it read
-11.8 ps. Detailed routing on 12 threads, with a peak of 34 GB, was in its
fourth pass when it was stopped to land this work, so the top was not finished, repaired
on extracted wires or signed off in this rebuild. The markers after each
pass and the pass's time::

   [INFO DRT-0199]   Number of violations = 22775.   (48.6 minutes)
   [INFO DRT-0199]   Number of violations = 2344.    (72.2 minutes)
   [INFO DRT-0199]   Number of violations = 1353.    (44.6 minutes)

The markers fell more slowly than on the routed top of bd17802, whose
detailed routing took 1 hour 50 minutes on 8 threads. The build folder
keeps the stages up to the tree; the routing stage must run again.

Top: routing again
------------------

The routing stage ran again on the same tree database at f8f5653 (its
script unchanged since d210ea1), on 14 threads. The global route and its
repair repeated the first run's figures line for line (overflow 0, 2,412
hold buffers, -11.8 ps, +4.1 ps at FF). Detailed routing converged to 0
markers in 2 hours 9 minutes (the stage 2 hours 51 minutes), with a peak of
34.2 GB; 655,243 um of wire and 853,181 vias::

   pass   markers after   minutes
   0      22,775          34.2
   1       2,344          48.9
   2       1,353          25.9
   3          19          12.8
   4           3           2.4
   5           3           0.5
   6           0           4.6

The first three passes gave the same counts as the stopped run on 12
threads, in about 30% less time each. Why the passes are slow was looked at on the tree database
(``scratch`` script, cell area and pins in 10 um bins, not committed): the
global route uses 23.6% of the resources and M3 at most 42.4%, so the wires
are not crowded, but the spine's bins carry up to 2,765 cell pins in 100
um2 at 56 to 73% cell area, and the bins along the north edge, where the
ray and cluster ports enter, hold up to 253 hold buffers each (7,128 hold
cells over the die before the global-route repair added 2,412). Pin access
in those bins, not track supply, is the likely cost; spreading the port
hold buffers (padding or a lower placement density by the ports) is the
change to judge at global route in a later run. It was not tried here.

Top: repair on extracted wires
------------------------------

The repair stage (``flow/eco.tcl``) extracts the routed top and reads it at
SS and FF. On the routed top of f8f5653::

   5_eco_before: WNS -8.3 ps at ss
   5_eco_before: worst hold -1.8 ps at ss
   5_eco_before: worst hold -12.7 ps at ff
   5_eco_before: clk at flops 432.9 to 548.0 ps at ss, skew 115.1 ps

The clock figures are the stage's own: the rising ``clk`` arrival at each
top flop, and each tile pin plus the tile's largest insertion in its slow
view (258.8 ps). On the routed wires the tile pins read 253.1 to 273.4 ps,
about 25 ps earlier than the tree stage's placement estimates (280.1 to
294.0 ps), so the tile flops lie at about 462 to 532 ps, inside the top's
window. The window's late end is the intake's frame queue on the intake
gate's leaves (``u_intake.u_frame_queue.tags[25]`` at 548.0 ps), its early
end the merge unit's ``slot_stage`` flops on one feeder leaf (432.9 ps).
Top flops by arrival at SS, in 20 ps bins (from a script on the routed
database, not committed)::

   420-440 ps     138
   440-460 ps   2,743
   460-480 ps   4,573
   480-500 ps   3,117
   500-520 ps     313
   520-540 ps      83
   540-548 ps      91

Three runs of the stage were started; none finished in this session.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Commit
     - Change
     - Result
   * - 84b88f0
     - new step: leaves whose earliest flop lies more than 96 ps before the window's end get BUFx2 stages
     - stopped before it wrote anything: it took the SRAM macros, which are blocks too, for tiles, put the window's end at 737.2 ps (304.3 ps of skew) and began moving 40 leaves by up to 13 stages
   * - 1756541
     - tiles alone set the window's end
     - 164 leaves clocked one or two BUFx2 later for skew; one intake-gate leaf, ``u_intake_gate.u_cell_leaf_2``, needed 13.8 ps later for input-port setup but its flops launch with 11.0 ps, so it was left; 221 hold buffers (218 endpoints); setup repair took the estimate from -8.3 to +0.5 ps with 4 resized cells. The 392 new and resized cells freed 24,733 nets within 2 um of them. Detailed routing's first pass found 23,540 markers in 43.5 minutes, as many as the full routing's; the second pass ran 55 minutes (6,690 markers at 90%) and was stopped, as it could not end before this work had to land
   * - bc7e0e1
     - nets freed only within 0.3 um of the new cells (row neighbours and the rows above and below)
     - the same 164 leaves, 221 hold buffers and setup repair as at 1756541; 6,100 nets freed, 5,420 of them beside new or resized cells (a quarter of the 2 um margin's). Its detailed routing was still in its first pass when it had to be stopped to land this work, so its markers and its timing after repair are not known
   * - bc7e0e1, run again to its end (14 threads)
     - none
     - the same cells and freed nets. Detailed routing: 13,724 markers after the first pass (40.6 min), 1,541 after the second (46.8 min); in the third pass, at 40% (13.9 min), the router stopped with ``[ERROR DRT-1231] Pin u_merge.bank_depth\[433\]$_DFFE_PP_/D does not have access point``, and the stage failed after 6,870 s (``FLW-0055``) instead of freeing that net and routing again: the retry read the error's text, which gives only its number, and looked for another wording

Pin access run again on the routed database alone (a script on the build's
database, not committed; 388 s on 14 threads) found no signal pin without an
access point and moved none of the 292,740 pins' preferred points. The
router picks one access pattern for each run of abutting cells, so a new
cell in a row can move the access points of cells that it does not touch,
and a kept wire then ends off its pin's point. The stage now records each
signal pin's access point before the repair, runs pin access after it,
frees the nets whose points moved and names any pin left without one; and
its retry reads the router's log for the pin's name (e06c753).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Commit
     - Change
     - Result
   * - e06c753 (14 threads)
     - pin access after the repair, compared with the routing stage's access points; the retry reads the router's log
     - the same 164 leaves, 221 hold buffers, setup repair and 6,100 freed nets; the comparison found 0 pins without an access point and 0 moved points, so it freed no net. Detailed routing took another course than at bc7e0e1 with the same nets: 22,523 markers after the first pass (38.1 min; 13,724 at bc7e0e1) and 12,230 at 60% of the second (33 min). At that pace the stage would have ended about 3 h 15 min after it began, too late for views and sign-off before this work had to land, so it was stopped at 1 h 32 min. The explicit pin access is the only change before routing, so it is the likely cause of the different course; it found nothing and was taken out again, keeping the retry that reads the log

On each run the repair stage's routing costs about what a full detailed
route of the top costs (two to three hours on 14 threads), so one run of it
has to start at the beginning of a working session. The views and the
sign-off below were made instead from the routed database without repair
(``ECO_PASS=1``, 2968315).

Top: views and sign-off without the repair stage
------------------------------------------------

Runs: ``ECO_PASS=1 THREADS=14 make views`` (finishing, GDS, abstract at three
corners, about 12 minutes), then ``signoff run signoff/kickapoo_rti.toml -j
10 --record``, ``ECO_PASS=1 make handoff`` and ``ECO_PASS=1 make -k
own-checks`` on the rebuilt top routed at f8f5653, taken as it is. Logs:
``build/kickapoo_rti/logs/6_finish.log``, ``build/signoff/kickapoo_rti``,
``build/checks``.

The first sign-off run on these views (commit 2968315) failed ``structure``::

   FAIL  structure    6 of 7 items passed
         fail drivers: 9 nets with drivers that can fight not listed under
         [[allow]] what = "drivers": scan_out[0], scan_out[1], ... and 4 more

The database was right: each ``scan_out[k]`` port sits on its buffered net
(``scan_out[0]5935`` and so on), and the port's old net, still named
``scan_out[k]``, runs from chain k's tile to the next top flop. The Verilog
writer names nets by their names, so the netlist joined the two and drove
each port from the tile and from the port buffer; the own ``scan-shift``
check had read the same short as chains that fork at the tile. The
finishing stage now renames such a net ``<port>_internal`` before it writes
anything (b6afbb4); the tile has none, and its views came out byte for
byte the same. That run was stopped, and the one below was made on the
rebuilt views.

.. list-table:: Sign-off of the top at b6afbb4 (routing f8f5653, no repair stage)
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Result
     - Finding
   * - lock, size, placement, bench, design, structure, crossings, grid, coverage, parasitics, gatesim, corners, mutants, macros, power, lvs, ir, exceptions, constrained, sdc, routing
     - pass
     - structure passes with the renamed nets; gate-level bench 24 of 24; mutants pass (survivor: a tile root gate's test enable stuck at 1); LVS with the SRAMs as black boxes and the tiles traced to their pins
   * - equiv
     - pass but for its pending row
     - the restitched chains keep each tile's ``scan_in[0]`` on the RTL's driver; the check asks for the row ``kickapoo_rti:equiv`` to go, and it went
   * - rtl
     - pass but for its pending row
     - the row ``kickapoo_rti:rtl`` went likewise; 9 of 36,116 compare points (the setup lane's ``bias_carry`` bits) rest on 20,000 random cycles rather than a proof, as the check's note says. After the removal, ``--only equiv,rtl`` on the same views (``build/signoff/top_equiv_rtl``) passed both: equiv 6 of 6, rtl 7 of 7
   * - electrical
     - open
     - 40 pins over the 320 ps slew limit at SS, worst 370.4 ps at ``place10343/Y``, a BUFx3 placement repeater of ``tile_load_data[110]``; most of the 40 are those repeaters, whose routed wires to the tiles are longer than their placement estimates; 5 pins at FF, worst 321.9 ps
   * - slack
     - open
     - setup -10.3 ps at SS, ``ray_valid`` to ``u_intake.u_frame_queue.count[0]`` (9 endpoints, -41.3 ps in all); hold -12.7 ps at FF (12 endpoints: worst from ``u_setup.g_lane[0].u_lane.depth_sum[26]`` into the scan input of ``u_intake.u_ray_intake.upper_entry[43]``, then the vertex SRAM's address from setup's fetch and ``ray_data[125]`` into the frame queue's tags), -1.8 ps at SS and -1.1 ps at TT (worst on the hit writer's scan inputs)
   * - clocks
     - open
     - port skew 71.1 ps at SS against 47.15 ps (63.5 TT, 57.6 FF): the intake's frame-queue registers on the intake gate's leaves at 507.6 ps against the port registers' mean of 436.5 ps, 107 of 666 over; clock slew 116.7 ps against 60 ps at TT on 10 clock pins of the ungated registers beside the tiles (``tile_load_valid[4]`` worst)

The run ended::

   SIGNOFF FAIL kickapoo_rti (not signed off): 24 passed; failed: equiv, rtl;
   open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   faults, record

with 146.59 mW on the workload at TT (the tiles at their own 10.16 mW),
1.36% static IR drop over the M9 pins, DRC on 154 of 770 windows with no
judged marker, 0 router violations and 655,244 um of wire. The tile's
``signoff run --release`` at the same commit passed (SIGNOFF PASS, 28
checks).

The own checks on the same views:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure
   * - floorplan-final
     - fail
     - every item passes at both levels (top: 45.5% of the free rows at the floorplan, no channel over 10 um, 447 pins on their edges, 14 macros facing the logic, 9 chains hold all 11,195 scan flops, supply pins on M9) but ``repeaters``: 6 of 160 repeaters more than 20 um from their tile pins, farthest 24.2 um (``tile_clock_enable[0]``, ``tile_clock_enable[4]``, ``tile_load_valid[0]``)
   * - scan-shift
     - pass
     - tile 4 chains of 393 to 394 flops, 1,575 of 1,575; top 9 chains of 137 to 2,958 flops, 23,795 of 23,795 shifted
   * - xstate
     - pass
     - control outputs known in every sample at both levels
   * - flat-sta
     - fail
     - setup -38.5 ps at SS func (54 endpoints, -711.2 ps: ``ray_valid`` and ``clu_valid`` into the intake's frame-queue and ray counters, and the intake gate's leaf enables at -20.5 ps), TT +74.9, FF +128.0; hold -1.8 ps SS, -1.1 ps TT, -12.7 ps FF (11 endpoints), both modes; nothing inside a tile
   * - clock-tree
     - fail
     - clk at SS 432.9 to 560.9 ps (mean 503.4), 127.9 ps of skew; TT 322.7 to 422.4 ps, 99.7 ps; FF 262.8 to 350.3 ps, 87.5 ps. Tile pins 253.4 to 273.7 ps at SS (limit 336), 28.6 ps of skew inside each tile. The latest flops are ``u_tile_0``'s: pin 273.7 ps plus 287.1 ps inside the tile, flat, where the tile's slow view gives at most 258.8 ps; the earliest is ``u_merge.slot_stage[2]``
   * - vt-share
     - pass
     - SLVT 0.12% of 268,535 cells over all levels
   * - power-ratio
     - pass
     - idle 1.550 mW over full load 118.602 mW of standard cells = 1.31% (limit 15%), TT, both levels flat with extracted parasitics and propagated clocks, 100% of 886,075 pins annotated. Full load: sequential 26.692, combinational 69.885, clock 22.030, leakage 0.183 mW. Idle: clock 1.163 (the trunk to the gates, the intake's whole tree, the ungated flops and the SRAMs' clock pins), sequential 0.222, combinational 0.165, leakage 0.259 mW. The SRAMs (17.9 mW) are left out. The report gives the clock as one group, not split into tree and gates, and does not split the levels

The skew is now set by the tiles, not by the intake gate's leaves: flat
timing puts each tile's flops about 28 ps later inside the tile than the
tile's slow view (287.1 against 258.8 ps). Why was not examined: the
check's late derate of 5% would account for about 13 ps of it, and the edge
that the top gives the tile's clock pin may account for the rest. The repair stage's skew
step took the window's end from the view, so it aimed at 96 ps against a
window about 13 ps too short. The next run of it should take the tile's
insertion at the slew that the top gives its pin.

The slew misses at SS are a class of their own: the placement's BUFx3
repeaters of the tiles' load data, whose routed wires are longer than the
placement estimated. The repair stage now runs ``repair_design`` on the
extracted wires before hold and setup repair; it has not run yet.

Top: repair with clock-slew buffers and the tiles' flat insertion
-----------------------------------------------------------------

Run: ``THREADS=14 make eco-top`` at 941c0fa (the stage's script as committed
there; the tile's stage passed its database through unchanged: WNS +98.0 ps,
hold +18.4 ps SS and +5.8 ps FF, skew 28.6 ps). Two changes since the runs
above, both from the b6afbb4 sign-off and own checks:

- Register clock pins over 75 ps of slew at SS on the extracted wires get a
  buffer beside them (one for the pins of a net within 15 um of each other).
  A script on the b6afbb4 database with sign-off's SS parasitics (not
  committed) found 10 such pins, the same 10 that sign-off's clock slew
  check had over 60 ps at TT: ``tile_load_valid[1]`` and ``[4]`` at 168 and
  170 ps on one split buffer (``split_100_0``, a BUFx2 midway between
  flops 70 um apart), ``tile_load_valid[7]`` and ``tile_load_data[73]`` at
  103 and 105 ps on ``split_99_0``, and six flops of the cluster intake at
  88 ps, 90 um from their leaf gate ``u_intake_gate.u_cell_leaf_3``. Every
  other register clock pin read under 72 ps at SS.
- The skew step's window end takes the tiles' flat insertion: the tile
  view's 258.8 ps plus the 28.3 ps that the own clock-tree check found
  flat on the b6afbb4 views.

The stage's report (``build/kickapoo_rti/reports/5_eco.txt``)::

   5_eco_before: WNS -8.3 ps at ss
   5_eco_before: worst hold -1.8 ps at ss
   5_eco_before: worst hold -12.7 ps at ff
   5_eco_before: clk at flops 432.9 to 560.5 ps at ss, skew 127.6 ps
   5_eco: 2 clock pins on split_99_0_clk over 75 ps at ss get 2 buffers
   5_eco: 2 clock pins on split_100_0_clk over 75 ps at ss get 2 buffers
   5_eco: 6 clock pins on clknet_2_1__leaf_intake_clk_regs over 75 ps at ss get 1 buffers
   5_eco: 429 leaves clocked later
   5_eco: 12242 nets freed for routing, 10643 of them beside new or resized cells

With the window's end at 560.5 ps the skew step moved 429 leaves (164 at
bc7e0e1) by one or two BUFx2; 10 leaves could not move, since their flops
launch with less slack than the delay needed (worst
``u_intake_gate.u_cell_leaf_2``: 15.6 ps needed, 11.0 ps of launch slack).
``repair_design`` found 26 slew misses on the estimates and inserted 4
buffers; hold repair inserted 453 buffers for 426 endpoints (estimate +4.0
ps); setup repair took the estimate from -8.3 ps to +0.5 ps with 4 resized
cells and 3 pin swaps.

Detailed routing, attempt by attempt (14 threads; markers after each pass
and the pass's time)::

   attempt 1  pass 0  19,647  44.9 min
              pass 1   1,701  51.9 min
              pass 2  stopped at 30%: [ERROR DRT-1231] Pin
                      u_merge.bank_depth\[433\]$_DFFE_PP_/D does not have access point
   attempt 2  (that pin's net freed; the router began from the kept routes,
              1,543 markers, and rerouted the die again)
              pass 0  21,202  43.7 min
              pass 1   3,244  53.1 min
              pass 2  stopped at about 60%: [ERROR DRT-1231] Pin
                      u_merge.bank_depth\[1166\]$_DFFE_PP_/SI does not have access point
   attempt 3  (that net freed too) stopped by hand in its first pass, since
              it could not end before this work had to land

The retry read the pin's name from the router's log and freed its net, as
it should (e06c753). The first pin also stopped the bc7e0e1 run, whose
repair added other cells (164 leaves moved, 221 hold buffers). The flop
sits in a dense row of the merge unit at (88.614, 42.660) um on the routed
database, 0.108 um and 0.054 um from its row neighbours (a script on
``5_route.odb``, not committed); why its pins lose their access points in
the third pass was not found. Each attempt cost a full detailed route of
the top, and every attempt so far has stopped in a third pass on a
``u_merge.bank_depth`` flop's pin. The repair was not finished, so this run
gave no views, no sign-off and no own check.

Next change, committed after this run and not yet run: the stage frees the
wires of every signal net and routes the whole top again from its global
routes after pin access, as the routing stage does, which converged to 0
markers on the same placement in 2 hours 9 minutes on 14 threads. A run of
the stage costs that much either way.

Own power-ratio check with the split by level and group
-------------------------------------------------------

``make power-ratio POWER_THREADS=4`` at 75524ad's check (the split added at
5206998) on the b6afbb4 views, ``build/checks/power/ratio/report.txt``::

                                        full load          idle
   Clock tree, top (mW)                     6.696         1.102
   Clock gates, top (mW)                    0.328         0.032
   Sequential, top (mW)                     6.954         0.154
   Combinational, top (mW)                 14.231         0.000
   Leakage, top (mW)                        0.078         0.098
   Standard cells, top (mW)                28.288         1.386
   Clock tree, 8 tiles (mW)                14.607         0.000
   Clock gates, 8 tiles (mW)                0.380         0.003
   Sequential, 8 tiles (mW)                19.673         0.000
   Combinational, 8 tiles (mW)             55.555         0.000
   Leakage, 8 tiles (mW)                    0.105         0.161
   Standard cells, 8 tiles (mW)            90.320         0.164
   Clock tree, switching (mW)               8.933         0.535

   Idle is dominated by: Clock tree, top, 1.102 mW of 1.550 mW (71.1%)
   PASS power-ratio: idle 1.550 mW / full load 118.602 mW = 1.31% (limit 15%), 100.00% of pins annotated

Idle is the top's own clock tree (the trunk to the unit gates and the
tiles' root gates, the ungated registers beside the tiles and the SRAMs'
clock pins); the tiles' trees do not switch in idle, their root gates
being off. The clock tree's switching is in both figures (8.933 and 0.535
mW).

``make power-ratio-selftest`` on the same views: FAIL. The cases
``tight_limit`` and ``wrong_scope`` failed as they must; the new case
``stopped_clock``, which zeroes the toggles of every net named like a clock
in the idle SAIF, passed (idle 1.530 mW, 1.29%). OpenSTA takes the clock
network's activity from the clock's definition, not from the SAIF, so that
input does not take the tree's switching out of the idle figure, and the
check's test that the tree's switching is in both figures has not been seen
to fail. The case stays in, as a listed miss, until a bad input that does
take it out is found.

Top sign-off configuration without ``[[retimed]]``
--------------------------------------------------

``signoff run <configuration without the [[retimed]] entry> --only rtl -j 2``
on the b6afbb4 netlist (a scratch copy of ``signoff/kickapoo_rti.toml``,
not committed; 397 s): rtl passed, 11,259 of 11,268 registers' next states
proved, the 9 setup-lane ``bias_carry`` registers on 20,000 random cycles,
0 differences in 64 random runs of 20,000 cycles. The entry was removed
(75524ad); no register lacks a namesake in the netlist.
