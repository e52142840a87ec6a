Second clean rebuild
====================

The machine that held the build folder was replaced, so both levels were
built again from an empty build folder with ``THREADS=14 make -j2 -k
signoff`` in the project's checkout, starting at commit edcf8c7. As in the
first clean rebuild, make was stopped and started again where a stage's
script changed before that stage ran, and redid a stage only where the
content of its inputs changed; each figure below names the commit whose
scripts made it. Logs are in ``build/<level>/logs``.

Tile
----

Synthesis (21 s), floorplan (24 s), placement (102 s) and the tree stage
(60 s) ran at edcf8c7's scripts; routing at cec79b8 (657 s on 14 threads),
whose changes to the routing stage concern the top alone; the repair stage
passed the routed database through (7d1784d's script, 31 s). The tile's
figures equal those of the first clean rebuild (46542c0)::

   4_cts: 1575 flops at ss clk, insertion 264.2 to 289.7 ps (mean 275.2), skew 25.4 ps, within the 330/35 ps budget
   4_cts: 210 tree buffers, 689 hold buffers
   5_route: WNS 56.8 ps at ss on global routes
   5_route: 0 DRC violations after detailed routing
   5_eco_before: WNS 98.0 ps at ss
   5_eco_before: worst hold 5.8 ps at ff
   5_eco_before: clk at flops 256.8 to 285.4 ps at ss, skew 28.6 ps
   5_eco: 0 slew and 0 capacitance misses
   5_eco: timing, skew, clock slew and the electrical limits met on extracted wires, nothing to repair

``signoff run signoff/rti_tile.toml -j 4 --record`` on these databases, at
commit 8d242f8 (the figures it records in ``runs/signoff.csv`` came out
unchanged)::

   figures: ... synth_cells=21101 die_area_um2=4851.6 cell_area_um2=2750 wire_length_um=76429 power_mw=10.164 period_ns=0.943 setup_slack_ns=0.098003 hold_slack_ns=0.005794 ...
   SIGNOFF PASS rti_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The routing stage's script changed again at dabe8e3 (the top's hold
margin), so make routed the tile again (583 s); its routed and final
databases differ from the earlier ones in their bytes, its reports and its
LEF and Liberty views do not. ``signoff run signoff/rti_tile.toml -j 4
--record`` on those databases, at fbc35bd, gave the same figures and
``SIGNOFF PASS rti_tile: 27 passed``.

Top
---

Synthesis (69 s) gave 75,756 cells (72,175 without buffers and ties), the
floorplan (62 s) 45.4% starting utilization, and placement (597 s) -4.3 ps
of setup at SS with 78,001 cells, at edcf8c7's scripts. The tree stage ran
three times (attempts 17 to 19 in `top-clock-tree`_).

Changes made before the top's later stages ran, each from a figure of the
routed top of f8f5653 and its sign-off at b6afbb4:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Cause
   * - 88d0bae
     - the routing stage's repair on global routes keeps 30% of the slew
       limit in hand at the top (10% in the tile)
     - 40 pins up to 370.4 ps against 320 ps at SS in sign-off, most on
       the tiles' load-data repeaters, whose routed wires read about 1.3
       times their global-route estimates
   * - cec79b8
     - the same repair meets hold with 25 ps in hand at the top (10 ps in
       the tile)
     - +4.1 ps at FF on global routes, -12.7 ps in sign-off
   * - fb9fa08, 8d242f8, 9c88906
     - the tree's split buffers and intake copies by location; the levels
       balanced by the middles of their windows with the tiles' flat
       insertion; leaves raised to within 10 ps of the mean
     - ten clock pins 88 to 170 ps of clock slew; 127.9 ps of skew
       (`top-clock-tree`_, attempts 17 to 19)
   * - 7d1784d
     - the repair stage first swaps threshold voltages on the routed
       wires, and writes the database without routing again where that
       meets timing, skew, clock slew, slew and capacitance
     - each repair that added cells cost a full detailed route of about
       2 hours and 9 minutes, and none finished

The repair stage's swaps were tried on a copy of the tile's routed
database under a scratch SDC with 110 ps more setup and 8 ps more hold
uncertainty (files under the build cache, not committed): setup went from
-12.0 to +3.7 ps at SS and hold from -2.2 to +2.2 ps at FF with 101 cells
swapped, none moved or resized, on freshly extracted wires. Its check that
only threshold voltages changed stopped the same run with ``FLW-0059`` when
one buffer was resized by hand. Two faults were found on the way and are
mended in the committed script: OpenSTA kept stale delays after a swapped
master (the worst slack read -962.1 ps until ``sta::delays_invalid``), and
a swap without the incremental global router's state crashed its callback.
``sta::max_fanout_violation_count`` crashed on the tile's database, so the
stage counts slew and capacitance misses only (the constraints set no
fanout limit).

The tree stage's third run (attempt 19, 9c88906), after its repair::

   4_cts: 11058 flops at ss clk, insertion 491.8 to 584.2 ps (mean 523.4), skew 92.4 ps, within the 595/100 ps budget
   4_cts: u_tile_0/clk at ss clk 255.4 ps, within 336 ps
   4_cts: worst hold 6.3 ps at ss
   4_cts: worst hold 2.7 ps at ff
   4_cts: 1761 tree buffers, 7149 hold buffers
   4_cts: WNS -39.6 ps, TNS -238.6 ps at ss

against the first clean rebuild's tree (ded331c): top flops 460.4 to 562.3 ps
(101.9 ps of skew with the tiles' flops, on the view's insertion), 6,974
hold buffers, -37.0 ps. The stage ran once more at ba7e0e4, whose change to
the tree script only moves six repeated lines into a procedure, and gave
the same figures line for line; ``build/kickapoo_rti/4_cts.odb`` is that
run's.

Top: routing with 25 ps of hold in hand, stopped
------------------------------------------------

The routing stage at cec79b8 (14 threads) routed the tree globally without
overflow and repaired slew (411 misses: 135 cells resized, 249 buffers) and
setup (178 endpoints, to -6.6 ps at ``u_intake.u_frame_queue.count[0]``) on
the global routes. The hold repair with 25 ps in hand then found 13,071
endpoints, worst -23.0 ps at FF, and had printed no iteration past the
first after 50 minutes on one thread; it was stopped, since the stage could
not end before this work had to land. A count on the tree database's own
global routes, before any repair (a scratch script, not committed), gave
the endpoints under each hold slack::

   slack under      0     5      10     15      20      25 ps
   SS               1     2      10     26     140     712
   FF              75   402   2,411  5,046  10,514  13,065
   worst hold -8.5 ps at SS, -23.0 ps at FF; setup -63.9 ps at SS

The routed top of f8f5653 had missed hold after a 10 ps margin on 12
endpoints only, so the margin went back to 10 ps (dabe8e3) and those few
misses stay with the repair stage. The same commit lets the stage stop
after its global routes (``ROUTE_GLOBAL_ONLY=1``), to judge a tree there.

Top: global routes of the tree with 10 ps of hold in hand
---------------------------------------------------------

The routing stage at dabe8e3, stopped at its global routes by hand
(``ROUTE_GLOBAL_ONLY=1``, 10 threads, 77 minutes, most of it in the hold
repair on one thread), on attempt 19's tree::

   5_route: global route overflow 0
   5_route: global route overflow 0 after repair
   5_route: WNS -10.2 ps at ss on global routes
   5_route: worst hold 10.6 ps at ss on global routes
   5_route: worst hold 3.3 ps at ff on global routes
   5_route: 0 antenna violations on global routes
   [INFO RSZ-0032] Inserted 2449 hold buffers.

against the first clean rebuild's -11.8 ps, +7.2 ps at SS, +4.1 ps at FF
and 2,412 hold buffers on the tree of ded331c. The worst setup paths are
``u_hit_writer.read_bank`` into ``u_hit_writer.hit_data[33]`` (-10.2 ps)
and ``ray_valid`` into the enable of ``u_intake_gate.u_cell_leaf_3``
(-9.6 ps). The database is ``build/kickapoo_rti/5_global_route.odb``
(from the tree database of 9c88906); detailed routing was not started,
since it could not end before this work had to land.

Repair stage: routing a small repair's nets alone
-------------------------------------------------

A repair of up to 200 new or resized cells now frees only the nets on
those cells (a larger one still routes every signal net again). It was
tried on the copy of the tile's routed database with 14 ps more hold
uncertainty (-8.2 ps at FF), with the threshold raised to 2,000 in the
scratch copy so that the path ran:

- the Vt swaps took hold from -8.2 to -2.1 ps at FF (782 cells), not met,
  so the repair went on from the routed database: 854 hold buffers, 1,687
  nets freed;
- detailed routing: 1,748 markers, then 243, then ``DRT-1231`` on
  ``depth_exponent5[1]/SI`` in the third pass, as on the top; the retry
  freed that net and routed again: 1,940, 425, 369, and the later passes
  stayed at 197 markers (16 minutes on 5 threads);
- timing after: setup +97.0 ps, hold +1.4 ps at FF, skew 29.2 ps.

The stage wrote that database with 197 markers and only noted them. It now
routes every signal net again where the changed nets alone leave markers,
and stops with ``FLW-0061`` (writing ``5_eco_unclean.odb``) where any are
left at the end. The same trial at the committed script (af04bed's, with
the threshold again raised in the scratch copy) went that way::

   5_eco: 197 DRC violations after routing the changed cells' nets; every signal net is routed again
   [INFO DRT-0199]   Number of violations = 4099.
   [INFO DRT-0199]   Number of violations = 283.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 0.
   5_eco: 0 DRC violations after detailed routing
   5_eco_after: WNS 85.7 ps at ss
   5_eco_after: worst hold 1.9 ps at ff
   5_eco_after: clk at flops 256.7 to 285.9 ps at ss, skew 29.2 ps

The full route took 14.6 minutes on 5 threads. Whether a repair of up to
200 cells routes clean on its own nets has not been tried; the retry and the
full route stand behind it.

Power-ratio self-test with the clock's toggles
----------------------------------------------

OpenSTA takes the clock network's activity from the clock's definition, so
the self-test's ``stopped_clock`` case, an idle SAIF whose clock-named nets
do not toggle, passed on the b6afbb4 views. The check now counts the toggles
of the nets named ``clk`` in each window's SAIF and misses where idle's are
under nine tenths of full load's (7c2ed2c). With no final top in this
rebuild, the self-test ran on a development input: ``make
power-ratio-selftest POWER_TOP_NETLIST=build/kickapoo_rti/4_cts.odb
POWER_TOP_SPEF=none POWER_TILE_SPEF=none POWER_THREADS=8
POWER_OUT=build/checks/power-dev`` (the tree stage's top, the tile's final
netlist, no parasitics, ideal clocks)::

   stopped_clock: status 1, FAIL power-ratio: idle 1.307 mW / full load 104.438 mW = 1.25% (limit 15%), 100.00% of pins annotated [development run, no parasitics, ideal clocks]; the clock tree's own switching is missing from the idle figure: its SAIF's clk toggles 0 times against 7679 at full load
   PASS power-ratio-selftest: a 0.01% limit, a SAIF scope that matches no pin and an idle SAIF whose clock nets do not toggle each gave FAIL

The figures of a development run are not the block's: the ratio on the
final views, with extracted parasitics and propagated clocks, waits for the
routed top.

Continuous integration
----------------------

``.ci/run`` from a clean clone of fbc35bd, with an empty HOME and
``THREADS=8``, passed (``make test: every check passed``) in about ten
minutes, beside the tile's sign-off and the top's tree stage.

Top: routing in detail
----------------------

``THREADS=14 make eco-top`` at 1bfbe16 (routing script unchanged since
dabe8e3) routed attempt 19's tree in 9,341 s (2 h 36 min). Its global routes
and their repair gave the same figures as the run stopped at its global
routes (overflow 0; 411 slew misses, 249 buffers; 2,413 hold endpoints,
2,449 hold buffers; -10.2 ps at SS, +10.6 ps at SS and +3.3 ps at FF for
hold). Detailed routing took 64 minutes (peak 34.8 GB), against 2 h 9 min
for the first rebuild's tree::

   [INFO DRT-0199]   Number of violations = 22453.
   [INFO DRT-0199]   Number of violations = 2227.
   [INFO DRT-0199]   Number of violations = 1263.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   5_route: 0 DRC violations after detailed routing
   Total wire length = 655491 um.

``kickapoo_rti_route.png`` is now drawn from this ``5_route.odb``; the
first rebuild's routed top (f8f5653) is kept as
``kickapoo_rti_route_f8f5653.png``.

Top: repair stage on the routed tree, stopped
---------------------------------------------

The same make went on to the repair stage (``flow/eco.tcl`` at 1bfbe16).
On the extracted wires, before any repair::

   5_eco_before: WNS -31.2 ps at ss
   5_eco_before: worst hold -7.1 ps at ss
   5_eco_before: worst hold -6.6 ps at ff
   5_eco_before: clk at flops 471.2 to 576.4 ps at ss, skew 105.3 ps
   5_eco: 9 slew and 0 capacitance misses

The worst setup path is ``u_hit_writer.read_bank`` into
``u_hit_writer.hit_data[32]`` (-31.2 ps; -10.2 ps on global routes): the
launching register sits on a leaf behind four ``BUFx2`` delay stages (517.5
ps), the capturing one on an earlier leaf of a gate copy (451.0 ps), and
the fan-out buffer ``place8680`` (61 loads) reads 143.0 ps on its routed
wires.

The threshold-voltage swaps in their own session (153 cells: 42 faster for
setup, 111 slower for hold, none swapped back) gave::

   5_eco_vt_swap: WNS -12.1 ps at ss
   5_eco_vt_swap: worst hold 3.2 ps at ss
   5_eco_vt_swap: worst hold 1.6 ps at ff
   5_eco_vt_swap: clk at flops 471.2 to 576.4 ps at ss, skew 105.3 ps

Setup (``ray_valid`` into ``u_intake.u_frame_queue.count[0]``), the skew
and the slew misses stayed, so the stage went on from the routed database:
one buffer for six clock pins over 75 ps on the intake's leaf, 43 leaves
clocked one ``BUFx2`` later for skew, one slew buffer, 144 hold buffers,
and a setup repair that ended at -8.2 ps on its estimate, on
``count[0]`` alone. That path cannot be mended there::

   5_eco: u_intake_gate.u_cell_leaf_2 needs 22.1 ps later for input-port setup, but its flops launch with 13.4 ps and its latest lies 80.1 ps before the window's end

Its input delay counts from the mean arrival (about 548 ps on global
routes), while the frame queue's leaf clocks at about 460 ps, and the path
crosses the spine from the ``ray_valid`` port (75.6 ps on one wire at
``place8112``).

The 195 new or resized cells freed 355 signal nets. Routing them did not
converge in the time left:

- first attempt: 1,955 markers, then 1,262, then ``DRT-1231`` (no access
  point) at ``u_intake.u_frame_queue.origins[180]/D``, with two more pins
  named, none on a freed net;
- second attempt, with that net freed too: 3,219, then 2,525, and 2,522
  half-way through the third pass, 72 minutes after the stage began.

The stage was stopped there (by hand), since its full reroute would have
come next and could not end before this work had to land; its log is not
kept in the build folder, which the later runs rewrote. The first rebuild's
repair stage had stopped the same way (`clean-rebuild`_).

Top: views and sign-off without the repair stage
------------------------------------------------

With the repair stage stopped, ``ECO_PASS=1 THREADS=14 make views`` took the
routed database as it is (fill, extraction, GDS and the three timing views,
6 minutes), and the top was signed off on it at 1bfbe16 with ``signoff run
signoff/kickapoo_rti.toml -j 9 --record`` (28 minutes), beside ``ECO_PASS=1
make -k own-checks STA_THREADS=3 POWER_THREADS=3``::

   SIGNOFF OPEN kickapoo_rti (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 9 pins over; worst place10154/Y 0.353 ns (at most 0.32), broadcast_v[0][3]$_DFF_P_/D 0.3482 ns (at most 0.32)
   fail setup/func/SS: -0.031243 ns (at least 0), u_hit_writer.read_bank$_SDFFE_PN0P_/QN to u_hit_writer.hit_data[32]$_SDFFCE_PN0P_/D; 35 of 25002 endpoints miss, by 0.4542 ns in all
   fail hold/func/SS: -0.007065 ns (at least 0), u_merge.bound_stage[52]$_DFF_P_/QN to u_hit_writer.hit_data[30]$_SDFFCE_PN0P_/SI; 1 of 24960 endpoints miss, by 0.007065 ns in all
   fail hold/func/TT: -0.005701 ns (at least 0), u_merge.bound_stage[52]$_DFF_P_/QN to u_hit_writer.hit_data[30]$_SDFFCE_PN0P_/SI; 1 of 24960 endpoints miss, by 0.005701 ns in all
   fail hold/func/FF: -0.006607 ns (at least 0), u_setup.g_lane[0].u_lane.plane_product[64]$_DFFE_PP_/QN to tile_reset_n[6]$_DFF_P_/SI; 39 of 24960 endpoints miss, by 0.09738 ns in all
   fail port_skew/func/SS/clk: 0.062675 ns (at most 0.04715), u_intake.u_frame_queue.tags[30]$_DFFE_PP_/CLK at 0.5343, mean 0.4717; 107 of 666 port registers over
   fail port_skew/func/TT/clk: 0.055248 ns (at most 0.04715), u_intake.u_frame_queue.tags[30]$_DFFE_PP_/CLK at 0.4112, mean 0.3559; 107 of 666 port registers over
   fail port_skew/func/FF/clk: 0.049919 ns (at most 0.04715), u_intake.u_frame_queue.tags[30]$_DFFE_PP_/CLK at 0.3417, mean 0.2918; 64 of 666 port registers over
   fail slew/func/TT: 115.94 ps (at most 60), u_intake.u_cluster_intake.staged_bank$_DFF_P_/CLK; 6 of 11195 pins over

(the shift mode's lines repeat the func mode's). Every other check passed:
DRC, LVS, routing, IR (9.5 mV, 1.36%), power (146.72 mW at TT with the
tiles), equivalence, rtl, mutants (96.7%, 100% in control), gate-level
simulation, coverage and the rest. The own checks on the same views::

   FAIL repeaters: 160 repeaters, 6 more than 20 um from their tile pins, farthest 24.2 um
   PASS scan-shift: rti_tile 4 chains of 393 to 394 flops, 1575/1575 covered; kickapoo_rti 9 chains of 137 to 2958 flops, 23795/23795 covered
   PASS xstate: rti_tile cand_valid known in all 500 samples; kickapoo_rti clu_ready, ray_ready, hit_valid, ring_out_valid known in all 1617 samples
   FAIL flat-sta: setup slack -31.2 ps at ss func (limit 0); hold slack -7.1 ps at ss func (limit 0), ss shift (limit 0); hold slack -5.7 ps at tt func (limit 0), tt shift (limit 0); hold slack -6.5 ps at ff func (limit 0), ff shift (limit 0)
   FAIL clock-tree: clk skew 105.3 ps at ss (limit 100)
   PASS vt-share: SLVT 0.12% of 269074 cells over all levels (limit 32%), top 0.35%, tile 0.00%
   PASS power-ratio: idle 1.593 mW / full load 118.733 mW = 1.34% (limit 15%), 100.00% of pins annotated

Against the first rebuild's routed top signed off the same way (b6afbb4):

.. list-table::
   :header-rows: 1

   * - Figure
     - b6afbb4 (tree of ded331c)
     - 1bfbe16 (attempt 19's tree)
   * - Setup at SS
     - -10.3 ps, 9 endpoints
     - -31.2 ps, 35 endpoints
   * - Hold at FF
     - -12.7 ps, 12 endpoints
     - -6.6 ps, 39 endpoints
   * - Slew pins over 320 ps at SS
     - 40 (worst 370.4 ps)
     - 9 (worst 353 ps)
   * - Clock-pin slew over 60 ps at TT
     - 10 pins (116.7 ps)
     - 6 pins (115.9 ps)
   * - Port skew at SS (limit 47.15 ps)
     - 71.1 ps
     - 62.7 ps
   * - clk at flops, SS (own ``clock-tree``)
     - 432.9 to 560.9 ps, 127.9 ps
     - 471.2 to 576.4 ps, 105.3 ps
   * - clk at flops, TT / FF
     - 99.7 ps / 87.5 ps of skew
     - 355.2 to 442.8 ps (87.6) / 291.2 to 367.7 ps (76.5)
   * - Tile clock pins, SS
     - 253.4 to 273.7 ps
     - 238.9 to 259.0 ps
   * - Wire length
     - 655,244 um
     - 655,491 um

The skew across the hierarchy fell from 127.9 to 105.3 ps, and the tiles'
flops now lie inside the top's window (tile pin plus 281.8 to 287.1 ps: at
most 546.1 ps). The latest flop is a top flop, and so is the port skew's
worst register: ``u_intake.u_frame_queue.tags[30]`` at 576.4 ps. Walking
its clock back through the final database: the frame queue's write gate
``_071321_`` (an ``ICGx1`` that synthesis made, at y = 325.9 um by its
registers at the north edge) is fed from the leaf buffer
``clkbuf_leaf_1_intake_clk`` at y = 184.4 um, 141 um south, and drives the
intake gate's copy ``u_intake_gate.u_cell_leaf_90`` and its ten flops.
The tree stage counts that gate as one sink of the intake's tree at the
leaf's place, not as the root of a branch 141 um away. The earliest flop,
``u_feeder.ray_slot[3]`` (471.2 ps), sits on a feeder leaf that the repair
stage's skew step would clock one stage later; that step lifts early leaves
only and removes no delay from late ones.

The setup misses are the hit writer's ``read_bank`` into ``hit_data``
(launch 66 ps after capture; 143.0 ps on the fan-out buffer ``place8680``);
the ten worst setup endpoints of flat timing are all ``hit_data`` registers.
The input path from ``ray_valid`` into the frame queue's count is the one
that the stopped repair stage left, at -12.1 ps after swaps alone and -8.2
ps on its estimate; whether sign-off counts it among its 35 was not read.
The hold misses are within 7.1 ps: scan inputs (``tile_reset_n[6]``,
``u_hit_writer.hit_data[30]``, ``u_intake.u_ray_intake.upper_entry[45]``)
and, at FF, the ray SRAM ``u_ray_bank_0``'s write enable and data pins (to
-5.5 ps). Flat timing at FF also finds one scan input inside a tile,
``u_tile_3/g_lane[3].u_lane.b_carry[16]/SI`` at -5.9 ps, which the tile's
own sign-off meets (+5.8 ps at FF): the margin that the tile keeps is not
enough against the top's tree. The 9 slew pins (worst
``place10154``, 353 ps) are placement repeaters on routed wires, against 40
before with a tenth of the limit in hand on global routes.

Power-ratio on the final views: full load 118.733 mW and idle 1.593 mW of
standard cells at TT (1.34%); idle is the top's clock tree (1.145 mW,
71.8%), the tiles' trees do not switch in idle, and both windows' SAIFs
show 7,679 toggles of ``clk``, so the clock tree's own switching is in
both figures (8.961 mW and 0.558 mW of tree switching).

The check's self-test then ran on the same final views (``make
power-ratio-selftest POWER_THREADS=12``, 17 minutes)::

   tight_limit: status 1, FAIL power-ratio: idle 1.593 mW / full load 118.733 mW = 1.34% (limit 0.01%), 100.00% of pins annotated; idle is 1.34% of full load, above 0.01%
   wrong_scope: status 1, FAIL power-ratio: idle 468.007 mW / full load 468.007 mW = 100.00% (limit 15%), 0.00% of pins annotated; idle is 100.00% of full load, above 15%; only 0.00% of pins annotated, below 95%
   stopped_clock: status 1, FAIL power-ratio: idle 1.573 mW / full load 118.733 mW = 1.32% (limit 15%), 100.00% of pins annotated; the clock tree's own switching is missing from the idle figure: its SAIF's clk toggles 0 times against 7679 at full load
   PASS power-ratio-selftest: a 0.01% limit, a SAIF scope that matches no pin and an idle SAIF whose clock nets do not toggle each gave FAIL

so its pending row is removed. The stopped-clock case also shows that
OpenSTA's figure alone moves by only 0.020 mW without the clock's toggles,
which is why the check counts them.

Top: attempt 20's tree routed
-----------------------------

The tree stage was rerun at d08c822 (attempt 20 in `top-clock-tree`_: the
fine clock gates as ICGx5 in LVT, far gates on buffered lines of their
own), and ``THREADS=14 make route-top`` routed it in 10,029 s (2 h 47 min;
routing script unchanged since dabe8e3). Global routes: overflow 0; 416 slew
misses, 254 buffers; setup repair from -56.2 to +0.2 ps on its estimate;
2,454 hold endpoints, 2,463 hold buffers (the hold repair alone took about
80 minutes, read from the log's progress). Its report::

   5_route: global route overflow 0 after repair
   5_route: WNS -15.6 ps at ss on global routes
   5_route: worst hold 14.6 ps at ss on global routes
   5_route: worst hold 1.6 ps at ff on global routes
   5_route: 0 DRC violations after detailed routing

Detailed routing took 61 minutes (peak 34.6 GB): 22,386, 2,201, 1,324,
49, 12, 7, 7 and 0 markers, 653,440 um of wire. ``kickapoo_rti_route.png``
is now drawn from this ``5_route.odb``; attempt 19's routed top (1bfbe16)
is kept as ``kickapoo_rti_route_1bfbe16.png``.

Repair stage: threshold-voltage swaps that lost routed wires
------------------------------------------------------------

The repair stage's swap session writes its database only when the swaps
meet everything, and it had not done so on the top. To keep the swaps
alone, ``ECO_SWAPS_ONLY=1`` (``ECO_PASS=swap`` in make) was tried first on
a copy of the routed database of 1bfbe16, outside the build folder (6
threads). In the session the swaps gave -12.1 ps of setup and +3.2 / +1.6
ps of hold at SS / FF, as before; extracted again from the written
database, they read::

   5_eco_after: WNS -11.3 ps at ss
   5_eco_after: worst hold -42.7 ps at ss
   5_eco_after: worst hold -47.5 ps at ff
   5_eco_after: clk at flops 469.1 to 573.1 ps at ss, skew 104.0 ps

and its SPEF held 90,654 nets against 91,138. A count of signal nets with
two or more pins and no detailed wire gave 0 in ``5_route.odb`` and 484 in
the written ``5_eco.odb``: the nets of the 153 swapped cells. The swap
session runs the resizer with the global router's incremental mode
started; a plain ``swapMaster`` of 20 cells in a session with neither left
no net without its wires in that session. So the swap session now writes its swaps to a list
(``reports/5_eco_swaps.txt``), and ``flow/apply_swaps.tcl`` applies them to
``5_route.odb`` in a session with no router or resizer, refusing a swap
that changes more than the Vt (``FLW-63``) or a list line it cannot read
(``FLW-61``), and stopping if the written database has more nets without
wires than it read (``FLW-64``). On the same copy::

   applied 153 swaps, 0 nets without wires before and after
   5_eco_after: WNS -12.1 ps at ss
   5_eco_after: worst hold 3.2 ps at ss
   5_eco_after: worst hold 1.6 ps at ff
   5_eco_after: clk at flops 471.2 to 576.4 ps at ss, skew 105.3 ps

The extracted figures now equal the session's. ``tests/cases/apply_swaps``
holds three lists, run once by hand against the same routed database:
``resize.txt`` (a drive-strength change) failed with ``FLW-63``,
``unreadable.txt`` with ``FLW-61``, and ``good.txt`` applied one swap.
``FLW-64`` has not been seen to fail, since no bad input for it was found:
a plain swap has kept its wires every time. The same loss may have hit the
stage's further repair, which routes under the same incremental mode; its
``DRT-1231`` stops on nets that it had not freed would fit that, but this
was not checked.

Top: views and sign-off of attempt 20 with the swaps alone
----------------------------------------------------------

``THREADS=14 ECO_PASS=swap make views`` then ran the repair stage's swaps
on the routed database of attempt 20 (274 cells, 250 of them slower for
hold, none swapped back), and fill, extraction, GDS and views, in 13
minutes::

   5_eco_before: WNS -15.6 ps at ss
   5_eco_before: worst hold 3.0 ps at ss
   5_eco_before: worst hold -21.3 ps at ff
   5_eco_before: clk at flops 455.6 to 554.4 ps at ss, skew 98.8 ps
   5_eco: 10 slew and 0 capacitance misses
   5_eco_after: WNS 7.1 ps at ss
   5_eco_after: worst hold 12.2 ps at ss
   5_eco_after: worst hold -10.1 ps at ff
   5_eco_after: clk at flops 455.6 to 554.4 ps at ss, skew 98.8 ps

Sign-off at ee3981f (the flow of d08c822; ``signoff run
signoff/kickapoo_rti.toml -j 9 --record``, 28 minutes), beside
``ECO_PASS=swap make -k own-checks STA_THREADS=3 POWER_THREADS=3``::

   SIGNOFF OPEN kickapoo_rti (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 10 pins over; worst place10264/Y 0.3433 ns (at most 0.32), place10154/Y 0.3373 ns (at most 0.32)
   fail hold/func/FF: -0.010132 ns (at least 0), u_intake.u_cluster_intake.index_write_data[1]$_DFFE_PP_/QN to u_index_bank_1.u_macro/wd_in[1]; 89 of 24960 endpoints miss, by 0.3698 ns in all
   fail slew/func/TT: 111.73 ps (at most 60), u_intake.u_cluster_intake.staged_bank$_DFF_P_/CLK; 6 of 11195 pins over
   pass setup/func/SS: 0.007088 ns (at least 0), u_hit_writer.read_slot[0]$_SDFFE_PP0P_/QN to u_hit_writer.hit_data[33]$_SDFFCE_PN0P_/D
   pass hold/func/SS: 0.012234 ns (at least 0), u_setup.g_lane[0].u_lane.u_reciprocal.quotient[3]$_DFFE_PP_/QN to u_merge.bound_stage[94]$_DFF_P_/SI
   pass hold/func/TT: 0.007101 ns (at least 0), u_setup.u_output.buffer[2][61]$_DFFE_PP_/QN to tile_load_data[89]$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.030446 ns (at most 0.04715), u_intake.u_ray_intake.ray_write_data[7]$_DFFE_PP_/CLK at 0.4837, mean 0.4533; 0 of 666 port registers over

(the shift mode's lines repeat the func mode's; port skew 27.1 ps at TT and
25.4 ps at FF). Every other check passed: DRC, LVS, routing, IR (9.54 mV,
1.36%), power (146.8 mW at TT with the tiles), equivalence, rtl, mutants
(96.7%, 100% in control), gate-level simulation, coverage and the rest.
The own checks on the same views::

   FAIL repeaters: 160 repeaters, 6 more than 20 um from their tile pins, farthest 24.2 um
   PASS scan-shift: rti_tile 4 chains of 393 to 394 flops, 1575/1575 covered; kickapoo_rti 9 chains of 137 to 2958 flops, 23795/23795 covered
   PASS xstate: rti_tile cand_valid known in all 500 samples; kickapoo_rti clu_ready, ray_ready, hit_valid, ring_out_valid known in all 1617 samples
   FAIL flat-sta: setup slack -10.6 ps at ss func (limit 0); hold slack -10.1 ps at ff func (limit 0), ff shift (limit 0)
   PASS clock-tree: ss insertion 553.8 ps, skew 98.2 ps, tile pin 267.6 ps; tt insertion 425.5 ps, skew 82.9 ps, tile pin 217.1 ps; ff insertion 353.1 ps, skew 72.9 ps, tile pin 188.7 ps
   PASS vt-share: SLVT 0.09% of 267608 cells over all levels (limit 32%), top 0.28%, tile 0.00%
   PASS power-ratio: idle 1.609 mW / full load 118.776 mW = 1.35% (limit 15%), 100.00% of pins annotated

.. list-table::
   :header-rows: 1

   * - Figure
     - 1bfbe16 (attempt 19, no repair)
     - ee3981f (attempt 20, swaps alone)
   * - Setup at SS
     - -31.2 ps, 35 endpoints
     - +7.1 ps
   * - Hold at SS / TT
     - -7.1 / -5.7 ps
     - +12.2 / +7.1 ps
   * - Hold at FF
     - -6.6 ps, 39 endpoints
     - -10.1 ps, 89 endpoints
   * - Slew pins over 320 ps at SS
     - 9 (worst 353 ps)
     - 10 (worst 343.3 ps)
   * - Clock-pin slew over 60 ps at TT
     - 6 pins (115.9 ps)
     - 6 pins (111.7 ps)
   * - Port skew at SS (limit 47.15 ps)
     - 62.7 ps, 107 of 666 over
     - 30.4 ps, none over
   * - clk at flops, SS (own ``clock-tree``)
     - 471.2 to 576.4 ps, 105.3 ps
     - 455.6 to 553.8 ps, 98.2 ps
   * - clk at flops, TT / FF skew
     - 87.6 / 76.5 ps
     - 82.9 / 72.9 ps
   * - Tile clock pins, SS
     - 238.9 to 259.0 ps
     - 242.3 to 267.6 ps
   * - Wire length
     - 655,491 um
     - 653,440 um

The own clock-tree check passes for the first time: 98.2 ps of skew at SS,
from ``u_feeder.ray_slot[3]`` (455.6 ps) to a tile's flop,
``u_tile_0/valid[6]`` (553.8 ps); the latest flop is now inside a tile, the
tiles' flops at their pin plus 281.7 to 287.2 ps. The port skew passes.
What is left:

- **Hold at FF**, 89 endpoints: 86 are the vertex and index SRAMs' write
  data, address and write-enable pins (``u_vertex_bank_0`` 40,
  ``u_vertex_bank_1`` 32, ``u_index_bank_1`` 11, ``u_index_bank_0`` 3),
  launched by the cluster intake's write registers (79) and the setup
  fetch's read addresses (7); the other three are scan and data inputs of
  tile repeaters (``tile_reset_n``, ``tile_clock_enable``). Those SRAMs'
  clock pins lie after the flops' mean (own ``clock-tree`` at SS:
  ``u_vertex_bank_0`` +21.5 ps, ``u_index_bank_1`` +16.9 ps,
  ``u_vertex_bank_1`` +15.5 ps), since the tree stage lengthens their delay
  lines until they are within 12 ps of the top flops' mean on placement
  estimates. The routing stage's hold repair left +1.6 ps at FF on global
  routes, which the extracted wires took to -21.3 ps and the swaps to
  -10.1 ps.
- **Clock slew at TT**, 6 pins: the cluster intake's flops
  (``staged_bank`` and five more) lie 93.5 to 97.1 um from their leaf gate
  ``u_intake_gate.u_cell_leaf_3``, and the wire takes about 37 ps at SS
  (the clock walk of the final database with its SPEF, as in
  `top-clock-tree`_, attempt 20); the tree stage put that gate at the place
  of the tree builder's leaf buffer that it replaced.
- **Slew at SS**, 10 pins, worst ``place10264/Y`` at 343.3 ps: placement
  repeaters on routed wires.
- **Flat timing's setup**, -10.6 ps at SS on 35 endpoints (-129.2 ps in
  all), which sign-off meets. The ten that the check lists are input paths
  (``hit_ready`` into nine ``u_merge.bank_hit`` registers, ``ray_valid``
  into the frame queue's count); the other 25 were not read. The SDC counts the input budgets
  from the register whose clock arrival is nearest the mean; in flat
  timing the mean includes the tiles' 12,600 flops and the reference flop
  sits at 507.1 ps, while sign-off, which times the tiles by their views,
  takes ``u_merge.bank_depth[371]`` (488.4 ps in flat timing).
- ``repeaters`` in the own floorplan check, unchanged (6 of 160, 24.2 um).

The power-ratio check's self-test ran again on these final views
(``ECO_PASS=swap make power-ratio-selftest POWER_THREADS=12``, 9 minutes)::

   tight_limit: status 1, FAIL power-ratio: idle 1.609 mW / full load 118.776 mW = 1.35% (limit 0.01%), 100.00% of pins annotated; idle is 1.35% of full load, above 0.01%
   wrong_scope: status 1, FAIL power-ratio: idle 467.653 mW / full load 467.653 mW = 100.00% (limit 15%), 0.00% of pins annotated; idle is 100.00% of full load, above 15%; only 0.00% of pins annotated, below 95%
   stopped_clock: status 1, FAIL power-ratio: idle 1.583 mW / full load 118.776 mW = 1.33% (limit 15%), 100.00% of pins annotated; the clock tree's own switching is missing from the idle figure: its SAIF's clk toggles 0 times against 7679 at full load
   PASS power-ratio-selftest: a 0.01% limit, a SAIF scope that matches no pin and an idle SAIF whose clock nets do not toggle each gave FAIL

Each of these needs cells added and routed (hold buffers at the SRAM pins,
a leaf gate by the cluster intake's flops, slew buffers) or a tree that
clocks the SRAMs earlier; the repair stage past the swaps has not finished
its routing on the top, and no run of it was started on this database.

Top: the repair stage routed in full
------------------------------------

At 18c58e0 the repair stage (``flow/eco.tcl``) was changed in three ways
and run on attempt 20's routed database with ``THREADS=14 make eco-top``:

- the threshold-voltage swap session writes its swapped database
  (``5_eco_swap.odb``, applied by ``flow/apply_swaps.tcl`` with every wire
  kept) and the repair goes on from it; before, the repair past the swaps
  started again from the unswapped routed database;
- the top routes every signal net again, with pin access, from the kept
  global routes, as the routing stage does. The three earlier attempts to
  route only the changed cells' nets (bc7e0e1, 941c0fa twice, and 1bfbe16
  with 195 cells) each stopped with DRT-1231 in the router's third pass,
  where it rips up every net of a window; the run at 1bfbe16 named three
  pins at once and freed only the first;
- where DRT-1231 stops a run, every pin that it names has its net freed.

The run took 4,611 s. Its report (``build/kickapoo_rti/reports/5_eco.txt``,
shortened)::

   5_eco_before: WNS -15.6 ps at ss
   5_eco_before: worst hold -21.3 ps at ff
   5_eco: 274 cells swapped to another Vt (250 slower for hold, 0 more swapped back)
   5_eco_swap_after: WNS 7.1 ps at ss
   5_eco_swap_after: worst hold -10.1 ps at ff
   5_eco_swap_after: clk at flops 455.6 to 554.4 ps at ss, skew 98.8 ps
   5_eco: 6 clock pins on clknet_2_1__leaf_intake_clk_regs over 75 ps at ss get 1 buffers
   5_eco: 5 leaves clocked later
   5_eco: repeater tile_load_valid\[0\]$_SDFF_PN0_ 24.2 um from its tile pins, was 24.2 um
   5_eco: 176 new or resized cells; 89962 signal nets freed for routing, all of them
   5_eco: 0 DRC violations after detailed routing
   5_eco_after: WNS 6.2 ps at ss
   5_eco_after: worst hold 10.8 ps at ss
   5_eco_after: worst hold 2.9 ps at ff
   5_eco_after: clk at flops 458.8 to 554.2 ps at ss, skew 95.4 ps

The resizer found 166 hold endpoints (-23.3 ps with its 5 ps margin, worst
at ``u_index_bank_0.u_macro/we_in``) and inserted 170 hold buffers; it
found 25 slew misses and changed no cell for them (see below). Detailed
routing took 60.5 minutes (peak 34.9 GB): 22,466, 2,208, 1,359, 56, 7, 7
and 0 markers, against 61 minutes for the routing stage on the same
placement.

``THREADS=14 make views``, then ``signoff run signoff/kickapoo_rti.toml -j 9
--record`` (28 minutes) beside ``make -k own-checks STA_THREADS=3
POWER_THREADS=3``::

   FAIL  slack        36 of 37 items passed, 262 s
           fail pending/*: nothing fails under the pending row kickapoo_rti:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 596 s
           fail pending/*: nothing fails under the pending row kickapoo_rti:clocks: remove the row
   OPEN  electrical   11 of 13 items passed, 260 s
           fail slew/func/SS: 8 pins over; worst place10264/Y 0.3402 ns (at most 0.32), place10152/Y 0.3396 ns (at most 0.32)
   SIGNOFF FAIL kickapoo_rti (not signed off): 26 passed; failed: slack, clocks; open: electrical

The two rows were removed, and ``signoff run signoff/kickapoo_rti.toml
--only slack,clocks,electrical --out build/signoff/top_pending_s17`` then
gave ``PASS slack 36 of 36``, ``PASS clocks 16 of 16`` and electrical open.

.. list-table:: Top sign-off before and after the repair stage
   :header-rows: 1

   * - Figure
     - ee3981f (swaps alone)
     - 18c58e0 (repair stage)
   * - Setup at SS
     - +7.1 ps
     - +6.2 ps
   * - Hold at SS / TT / FF
     - +12.2 / +7.1 / -10.1 ps (89 endpoints)
     - +10.8 / +6.1 / +2.9 ps
   * - Port skew at SS (limit 47.15 ps)
     - 30.4 ps
     - 31.0 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 111.7 ps, 6 pins over
     - 55.8 ps, none over
   * - Slew pins over 320 ps at SS
     - 10 (worst 343.3 ps)
     - 8 (worst 340.2 ps)
   * - IR drop, power (TT)
     - 1.36%, 146.76 mW
     - 1.36%, 146.8 mW
   * - clk at flops, SS / TT / FF skew (own ``clock-tree``)
     - 455.6 to 553.8 ps, 98.2 / 82.9 / 72.9 ps
     - 458.8 to 553.6 ps, 94.8 / 82.1 / 73.5 ps
   * - Own ``flat-sta``
     - setup -10.6 ps (35), hold -10.1 ps (89)
     - setup -6.9 ps (2), hold +2.9 ps
   * - Own ``power-ratio``
     - 1.35% (1.609 / 118.776 mW)
     - 1.35% (1.609 / 118.791 mW)

The other own checks pass as before (scan-shift 23,795 of 23,795, xstate,
vt-share 0.09% of 267,784 cells), except ``floorplan-final`` on
``repeaters``. What is left:

- **Slew at SS**, 8 pins, all outputs of the placement's repeaters of the
  tiles' load data (BUFx2 to BUFx4), worst ``place10264/Y`` at 340.2 ps. The
  session reads the routed nets from the SPEF, but the resizer warns
  EST-0027 (no estimated parasitics, wire-load models) and its
  ``repair_design`` changed no cell for the 25 misses that it found. A
  script on the repaired database with its SPEF at SS swapped every buffer
  or inverter over 300 ps for the next but one size at the same Vt: 31
  cells (BUFx2 to BUFx4, BUFx3 to BUFx4f, BUFx4 to BUFx5, BUFx5 to BUFx8),
  after which the slew misses at SS read 0 on the same wires. The repair
  stage now does so ahead of hold repair.
- **Flat timing**, 2 input paths: ``ray_valid`` into
  ``u_intake.u_frame_queue.count[0]`` (-6.9 ps) and ``hit_ready`` into
  ``u_merge.bank_hit[11]`` (-0.5 ps), against the flat reference that sits
  later than sign-off's (18.7 ps at ee3981f). The repair stage now holds
  the inputs of ``clk`` 20 ps tighter than the SDC at the top: it writes
  the session's constraints and sets each ``set_input_delay -max`` of
  ``clk`` again with 20 ps more (268 ports); tried on the swapped database,
  ``hit_ready``'s input delay read 445 ps against the SDC's 425 ps.
- **Tile repeaters**: the stage placed the six far repeaters onto the
  middle of their tile pins, and the legalizer returned each to its own
  place. A script on the swapped database read why: the pins of tiles 0
  and 4 (x 63.3 and 149.7 um, y 285.8 to 299.5 um) face
  ``u_vertex_bank_0`` and ``u_vertex_bank_1`` (x 67.7 to 84.4 and 128.6
  to 145.3 um, y 283.6 to 325.6 um) across a 4.3 um gap with no
  standard-cell area within 8 um of either pin middle, so the nearest rows
  lie past the SRAMs, 20.2 to 24.2 um away. The floorplan must move those
  SRAMs or the pins, and the item stays open with that cause.

The second run of the repair stage with both changes (slow drivers and
input margin) was started on the same routed database after 18c58e0; its
result is not part of these figures. It is recorded in the next section.

Top: slow drivers, held inputs and the last swaps
-------------------------------------------------

The repair stage of 023010a (``THREADS=14 make eco-top`` on the same routed
database) finished after that commit. Its report
(``build/kickapoo_rti/reports/5_eco.txt``, shortened; WNS here is against
inputs held 20 ps tighter than the SDC)::

   5_eco_before: WNS -23.4 ps at ss
   5_eco_before: worst hold -21.3 ps at ff
   5_eco_before: 10 slew and 0 capacitance misses
   5_eco: 320 cells swapped to another Vt (250 slower for hold, 0 more swapped back)
   5_eco_swap_after: WNS -7.8 ps at ss
   5_eco: u_intake_gate.u_cell_leaf_2 clocked 1 buffers later for 17.8 ps of input-port setup
   5_eco: 6 leaves clocked later
   5_eco: 32 buffers and inverters over 300 ps of slew at ss upsized
   5_eco: 215 new or resized cells; 89969 signal nets freed for routing, all of them
   5_eco: 0 DRC violations after detailed routing
   5_eco_after: WNS -19.8 ps at ss
   5_eco_after: worst hold 11.5 ps at ss
   5_eco_after: worst hold 1.6 ps at ff
   5_eco_after: clk at flops 459.6 to 554.5 ps at ss, skew 94.9 ps

Its detailed routing took 51 minutes (peak 36.3 GB). ``THREADS=14 make
views`` and ``signoff run signoff/kickapoo_rti.toml -j 9 --record`` gave
``SIGNOFF FAIL kickapoo_rti (not signed off): 28 passed; failed:
electrical``, where electrical failed only on "nothing fails under the
pending row kickapoo_rti:electrical": slew at SS was 0 pins over (worst
``place10304/Y`` 308.3 ps against 320 ps). The row was removed, and
``--only electrical --out build/signoff/top_pending_s18`` gave ``PASS
electrical 13 of 13``. Setup at SS was +0.1 ps, on ``ray_valid`` into
``u_intake_gate.u_cell_leaf_22/ENA``.

The own ``flat-sta`` check on the same views failed at -17.7 ps on 15
endpoints, all enables of the cluster intake's leaf clock gates
(``u_intake_gate.u_cell_leaf_*``), from ``ray_valid``::

   ray_valid (in)                         42.3  1019.4
   input511/Y (BUFx12f_ASAP7_75t_SL)      26.2  1045.6
   _069117_/Y (NOR3x2_ASAP7_75t_SL)       24.3  1070.0
   _069118_/Y (NAND3x2_ASAP7_75t_SL)      38.6  1108.5
   load_slew11192/Y (BUFx6f_ASAP7_75t_SL) 27.3  1135.8
   wire11191/Y (BUFx12f_ASAP7_75t_SL)     19.3  1155.1
   clone19964/Y (BUFx4_ASAP7_75t_R)      101.2  1256.3
   u_intake_gate.u_cell_leaf_22/ENA              1256.5
   u_intake_gate.u_cell_leaf_22/CLK, less setup  1238.8   slack -17.7

**Cause.** ``clone19964`` is one of the two cells that the stage's setup
repair cloned (RSZ-0049), judged on wire-load models: the session reads
the other nets from the SPEF, and the resizer has no estimate for the nets
that it creates (EST-0027). Routed, the clone at RVT took 101.2 ps. The
same path in sign-off reads +0.1 ps, 17.8 ps better, which is the flat
reference's lead (the flat mean includes the tiles' flops).

**Fix.** A script on the final database with its SPEF at SS (inputs held
18.7 ps tighter) swapped ``clone19964`` to SLVT: its stage fell from 101.2
to 72.0 ps and the path from -18.6 to +11.0 ps, with the gates' enable hold
at 146 ps. A Vt swap keeps the cell's outline and every wire, so the
repair stage (4aed030) now runs its Vt swaps once more on the routed,
extracted result wherever setup or hold is still missed
(``ECO_STEP=last``, in a session of its own; the routed database before
them is ``5_eco_routed.odb``, their report ``reports/5_eco_last.txt``).
They stand only if no corner's setup or hold comes out worse.

That step was run by hand on the 023010a stage's routed result, in a copy
of the build folder, with the script of 4aed030 (``ECO_STEP=last``, 4
threads, 10 minutes)::

   5_eco_last_before: WNS -19.2 ps at ss
   5_eco_last_before: worst hold 1.6 ps at ff
   5_eco: 6 cells swapped to another Vt (2 slower for hold, 0 more swapped back)
   5_eco_last_after: WNS -4.2 ps at ss
   5_eco_last_after: worst hold 11.5 ps at ss
   5_eco_last_after: worst hold 1.6 ps at ff
   5_eco_last_after: clk at flops 459.6 to 554.5 ps at ss, skew 94.9 ps
   5_eco: the last Vt swaps kept, with every routed wire

The swaps: ``clone19964`` and ``clone19965`` (BUFx4, RVT to SLVT),
``input338`` (BUFx2), ``load_slew11190``, ``_070915_`` and ``_071609_``.
Its result was put in the build folder as the stage's own output
(``5_eco_routed.odb`` being the routed database of 023010a), and the
stage's stamp was written by ``make build/kickapoo_rti/eco.sha``, so that
make did not run the 80-minute stage again for a result that it would
give the same; the clean build runs the stage in full. Then ``THREADS=14
make views`` (finishing, GDS, abstracts), ``signoff run
signoff/kickapoo_rti.toml -j 9 --record`` (31 minutes) and ``make -k
own-checks STA_THREADS=3 POWER_THREADS=3``::

   PASS  electrical   13 of 13 items passed, 404 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  mutants      2 of 2 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 1856 s
   SIGNOFF PASS kickapoo_rti: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first SIGNOFF PASS.

.. list-table:: Top sign-off and own checks: 18c58e0, 023010a, 4aed030
   :header-rows: 1

   * - Figure
     - 18c58e0 (repair stage)
     - 023010a (slow drivers, held inputs)
     - 4aed030 (and the last swaps)
   * - Verdict
     - FAIL (slack, clocks on stale rows; electrical open)
     - FAIL (electrical on its stale row alone)
     - PASS, 29 checks
   * - Setup at SS
     - +6.2 ps
     - +0.1 ps (ray_valid into a leaf gate's enable)
     - +7.0 ps (``u_setup.u_fetch.tag[2][3]`` into a gate's enable)
   * - Hold at SS / TT / FF
     - +10.8 / +6.1 / +2.9 ps
     - +11.5 / +7.2 / +1.6 ps
     - +11.5 / +7.2 / +1.6 ps
   * - Slew at SS (limit 320 ps)
     - 8 pins over, worst 340.2 ps
     - 0 over, worst 308.3 ps
     - 0 over, worst 308.3 ps
   * - Port skew at SS (limit 47.15 ps), clock-pin slew at TT (limit 60 ps)
     - 31.0 ps, 55.8 ps
     - 30.8 ps, 54.5 ps
     - 30.8 ps, 54.5 ps
   * - IR drop, power (TT), wire
     - 1.36%, 146.8 mW, 6.5371e+05 um
     - 1.36%, 146.8 mW, 6.5346e+05 um
     - 1.36%, 146.8 mW, 6.5346e+05 um
   * - Own ``flat-sta``, setup at SS func
     - -6.9 ps (2 endpoints)
     - -17.7 ps (15)
     - -2.6 ps (6)
   * - Own ``clock-tree`` at SS: clk at flops, skew
     - 458.8 to 553.6 ps, 94.8 ps
     - 459.6 to 553.7 ps, 94.1 ps
     - 459.6 to 553.7 ps, 94.1 ps
   * - Own ``power-ratio``
     - 1.35% (1.609 / 118.791 mW)
     - 1.36% (1.611 / 118.784 mW)
     - 1.36% (1.611 / 118.784 mW)

Own checks at 4aed030: clock-tree PASS (SS 459.6 to 553.7 ps, skew 94.1
ps; TT 80.8 ps; FF 72.3 ps; tile pins 242.2 to 267.7 ps at SS), scan-shift
PASS (23,795 of 23,795), xstate PASS, vt-share PASS (0.11% of 267,791
cells), power-ratio PASS (1.36%; idle is the top's clock tree, 1.153 of
1.611 mW). Two fail:

- ``flat-sta``: -2.6 ps at SS func on 6 endpoints, ``ray_valid`` into
  ``u_intake_gate.u_cell_leaf_12``, ``_20``, ``_19``, ``_11``, ``_28`` and
  ``_27``; hold passes at every corner (+1.7 ps at FF), and TT and FF setup
  pass. Every cell on those paths is SLVT (``input511``, the NOR3 and NAND3
  that decode ``ray_valid``, then ``load_slew11192``, ``wire11191``,
  ``wire11189`` and ``load_slew11188``, a BUFx12f that drives 22 leaf
  gates), so no further swap is left. The cause is the structure: the
  intake's 33 leaf gates take their enable straight from the ``ray_valid``
  port through one buffer tree, and they sit about 130 ps ahead of their
  registers in the tree (their clock arrives at 377.4 ps at SS, against
  507.1 ps for the inputs' reference in flat timing and 489.3 ps in
  sign-off's).
  The remedy at that cause is an enable registered a cycle earlier, an RTL
  change, or fewer leaf gates on the intake's branch; neither was made.
  Four attempts are recorded: the swaps alone (ee3981f, -10.6 ps), the
  repair stage (18c58e0, -6.9 ps), held inputs (023010a, -17.7 ps, through
  the clone) and the last swaps (4aed030, -2.6 ps, the best).
- ``floorplan-final``, ``repeaters``: 6 of 160 more than 20 um from their
  tile pins (farthest 24.2 um), as at 18c58e0, for the cause given above.

.. _top-clock-tree: top-clock-tree.rst
.. _clean-rebuild: clean-rebuild.rst
