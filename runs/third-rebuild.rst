Third clean rebuild (release build)
===================================

The machine that held the build folder was replaced again, and nothing of
the earlier build folders was left. Both levels are being built from an
empty build folder with ``THREADS=14 make signoff`` in a fresh clone of the
repository outside the project's checkout. The clone started at commit
88de64b (the spine's SRAM pairs 4.32 um further in, for the tile
repeaters). It was brought to 4dd4689 (the top's supply pins on M8 and M9)
while the tile routed, before make reached the top's floorplan; neither
commit touches a stage of the tile. make was stopped once, at the start of
the top's routing, to change the tree stage (4f90a38), and started again
from there. A stage runs again only where the content of its inputs
changed. Logs are in ``build/<level>/logs``.

Tile
----

Synthesis (24 s), floorplan (20 s), placement (111 s), the tree stage
(61 s), routing (700 s on 14 threads), the repair stage (40 s, which passed
the routed database through), the final stage (46 s), the GDS (5 s) and
the three timing views (17, 14 and 14 s, one session a corner) ran at
88de64b's scripts. Every figure equals those of the first and second clean
rebuilds::

   3_place: WNS 146.6 ps, TNS 0.0 ps at ss
   4_cts: 1575 flops at ss clk, insertion 264.2 to 289.7 ps (mean 275.2), skew 25.4 ps, within the 330/35 ps budget
   4_cts: 210 tree buffers, 689 hold buffers
   5_route: WNS 56.8 ps at ss on global routes
   5_route: 0 DRC violations after detailed routing
   5_eco_before: WNS 98.0 ps at ss
   5_eco_before: worst hold 5.8 ps at ff
   5_eco_before: clk at flops 256.8 to 285.4 ps at ss, skew 28.6 ps
   5_eco: timing, skew, clock slew and the electrical limits met on extracted wires, nothing to repair
   6_final: WNS 98.0 ps, worst hold 18.4 ps at ss
   6_final: WNS 424.2 ps, worst hold 5.8 ps at ff

``make handoff-selftest HANDOFF_LEVELS=rti_tile`` on copies of these views
in the project's own build folder, at 1035d87 (the abstract check with the
supply layers of the plan), passed: the intact abstract passes ("274 signal
pins on their edges at or below M6, supply pins VDD VSS on M6") and each
broken copy fails for its own reason ("supply pin VSS on M5, not M6" among
them).

Top
---

Synthesis (71 s) gave 75,756 cells (72,175 without buffers and ties), as
before. The floorplan (76 s) at 4dd4689::

   die 212.976 x 340.740 um, core 208.656 x 336.420 um, spine 86.292 um, SRAMs in the spine
   free row area 23016 um2, starting utilization 45.4% with scan flops

The pairs now stand 8.64 um from the tiles' edges (tile 0 ends at x =
63.34 um, ``u_vertex_bank_0`` starts at 71.98 um), with 4.32 um of rows
between the halos. The floorplan database has its supply pins on both
layers (``VDD`` and ``VSS``: 16 shapes on M8 and 10 on M9 each, read from
``2_floorplan.odb`` with a scratch script). Placement (595 s)::

   3_place: WNS -17.5 ps, TNS -543.6 ps at ss
   3_place: 78740 cells, LVT 50.6%, RVT 49.4%, SLVT 0.0%

against -4.3 ps and 78,001 cells in the second rebuild, with the pairs
against the halos. Moving the pairs in narrows the rows between the vertex
SRAMs (x = 88.70 to 124.27 um, less a halo on each side) from 39.9 to
31.3 um over the 42 um of their height.

The tree stage ran twice (attempts 21 and 22 in `top-clock-tree`_). The
first, at 4dd4689, left the window across both levels at 121.7 ps, because
setup's tree joined its level-1 buffer to leaf buffers up to 125 um away by
one wire; make was stopped as routing began. The second, at 4f90a38, put
those tree buffers on buffered lines of their own, as far clock gates
already were::

   4_cts: 11058 flops at ss clk, insertion 475.1 to 555.3 ps (mean 501.5), skew 80.3 ps, within the 595/100 ps budget
   4_cts: worst hold 8.2 ps at ss
   4_cts: worst hold -11.6 ps at ff
   4_cts: WNS -25.6 ps, TNS -192.0 ps at ss

The own floorplan check (``flow/check_floorplan.tcl`` with
``CHECK_STAGE=4_cts``, run by hand on the stage's database) passed every
item there, the repeaters and the supply pins among them::

   PASS supply_layer: supply pins on {M8 M9}, plan M8 M9
   PASS repeaters: 160 repeaters, 0 more than 20 um from their tile pins, farthest 13.4 um

The same check on a scratch copy of ``2_floorplan.odb`` whose supply pins
kept only their M9 shapes, as the earlier builds had them, failed that item
(``FAIL supply_layer: supply pins on {M9}, plan M8 M9``).

Routing started at 22:33 on 14 threads. On the global routes, the
slew and setup repair met setup (220 endpoints from -90.0 ps to +0.002 ps)
and the hold repair with 10 ps in hand inserted 2,584 buffers over 2,727
endpoints in about 100 minutes; after the global route again in full::

   5_route: global route overflow 0 after repair
   5_route: WNS -15.3 ps at ss on global routes
   5_route: worst hold 13.4 ps at ss on global routes
   5_route: worst hold 6.2 ps at ff on global routes
   5_route: 0 antenna violations on global routes

against -15.6 ps and +1.6 ps at FF on attempt 20's global routes in the
second rebuild. Detailed routing began at 00:24 and took 56 minutes
(peak 35.5 GB): 22,722, 2,430, 1,437, 65, 8, 5, 5 and 0 markers::

   5_route: 0 DRC violations after detailed routing
   5_route: 0 antenna violations on detailed routes

The routing stage took 2 h 50 min in all. The repair stage began at
01:23. Its report up to the detailed routing of every signal net (WNS here
is against inputs held 20 ps tighter than the SDC)::

   5_eco_before: WNS -37.1 ps at ss
   5_eco_before: worst hold -3.7 ps at ss
   5_eco_before: worst hold -15.5 ps at ff
   5_eco_before: clk at flops 445.7 to 545.1 ps at ss, skew 99.4 ps
   5_eco_before: 9 slew and 0 capacitance misses
   5_eco: 169 cells swapped to another Vt (118 slower for hold, 1 more swapped back)
   5_eco_swap_after: WNS -16.8 ps at ss
   5_eco_swap_after: worst hold 1.9 ps at ss
   5_eco_swap_after: worst hold -8.6 ps at ff
   5_eco: not met after the Vt swaps; the repair goes on from the swapped database
   5_eco: 0 tile repeaters more than 18 um from their tile pins placed onto them, to be legalized
   5_eco: 5 buffers for clock slew
   5_eco: u_intake_gate.u_cell_leaf_5 needs 16.5 ps later for input-port setup, but its flops launch with 15.5 ps and its latest lies 80.9 ps before the window's end
   5_eco: 12 leaves clocked later
   5_eco: 27 buffers and inverters over 300 ps of slew at ss upsized
   5_eco: 164 new or resized cells; 90852 signal nets freed for routing, all of them

against -23.4 ps before and -7.8 ps after the swaps in the second
rebuild's repair of 023010a: this routed top starts 14 ps further from
closure. The worst endpoint before the swaps was
``u_hit_writer.hit_data[19]``, and after them the enable of
``u_intake_gate.u_cell_leaf_50`` (16 endpoints left, all input-port paths
into the intake's leaf gates); the stage's setup repair on the swapped
database then read -2.1 ps (5 endpoints) on its estimates.

Its detailed routing of every signal net had passed 22,874, 2,399, 1,429,
48, 14 and 14 markers, and was in its seventh pass, when the build was
stopped with the working session. The next session pulled the clone to
cea7ed1 (records only) and ran ``THREADS=14 make signoff`` again, which
ran the repair stage from its start (its input had not changed, and it
repeated its figures to the digit: 22,874 markers after the first pass,
the same 164 cells). Its detailed routing took about an hour, to 0
markers, and the routed result read, against inputs held 20 ps tighter::

   5_eco: 0 DRC violations after detailed routing
   5_eco: 0 antenna violations
   5_eco_after: WNS -34.9 ps at ss
   5_eco_after: worst hold 10.4 ps at ss
   5_eco_after: worst hold 1.4 ps at ff
   5_eco_after: clk at flops 444.9 to 545.8 ps at ss, skew 101.0 ps
   5_eco: 10 clock gates at a faster Vt broke hold or skew, swapped back
   5_eco: 15 cells swapped to another Vt (9 slower for hold, 0 more swapped back)
   5_eco_last_after: WNS -12.2 ps at ss
   5_eco_last_after: worst hold 10.4 ps at ss
   5_eco_last_after: worst hold 1.4 ps at ff
   5_eco_last_after: clk at flops 444.9 to 545.8 ps at ss, skew 101.0 ps
   5_eco: the last Vt swaps kept, with every routed wire

The stage's estimate before its routing had been -2.1 ps; the routed
wires of every signal net came out 33 ps worse. Against the SDC's own
budgets, in an OpenROAD session on ``5_eco_last.odb`` with its SPEF at SS,
the worst setup slack was +5.3 ps (the enable of clock gate ``_130437_``;
the worst register path +6.3 ps, into setup's lane 0). The finish stage
read +5.3 ps at SS and +1.4 ps of hold at FF.

What the views of that result failed
------------------------------------

make went on to the views and sign-off. In the clone, which has no lock
beside it, sign-off compares no lock (``N/A lock``); its verdicts are
those of the checks themselves::

   SIGNOFF PASS rti_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL kickapoo_rti (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  clocks       14 of 16 items passed, 1016 s
           fail slew/func/TT: 71.195 ps (at most 60), u_merge.bank_triangle[235]$_DFFE_PP_/CLK; 18 of 11195 pins over
           fail slew/shift/TT: 71.195 ps (at most 60), u_merge.bank_triangle[235]$_DFFE_PP_/CLK; 18 of 11195 pins over

Slack passed there (setup +5.273 ps, hold +1.412 ps). Two own checks, run
by hand on the same views with their own output folders (``make clock-tree``
and ``make flat-sta`` with ``STA_OUT`` in a scratch folder), failed::

   FAIL clock-tree: clk skew 100.2 ps at ss (limit 100)
   FAIL flat-sta: setup slack -12.6 ps at ss func (limit 0)

The causes, read from the paths and the nets:

- **Skew.** The earliest flops were 75 flops of setup's lane 0 on seven
  leaf buffers (``clkbuf_3_7__f__028840_`` and its neighbours under gate
  ``_093407_``) at 444.9 to 448.9 ps, against 545.1 ps at
  ``u_tile_4/valid[6]``. The repair stage had clocked other leaves of the
  same gates later before its routing, where its estimate put these at
  445.7 ps and above; the routed wires took them earlier.
- **Flat setup.** ``ray_valid`` reaches the 96 enables of the cluster
  intake's leaf gates through four buffers (166 ps, every cell SLVT) and
  the gates' setup time (51.2 ps at LVT); the gates' clock pins lie about
  120 ps ahead of the flops' mean. Sign-off's reference flop sits at 475.9
  ps, flat timing's at 497.4 ps (it counts the tiles' flops), so the worst
  enable met sign-off by 8.9 ps and missed flat timing by 12.6 ps. The
  repair stage's last step had tried those gates at SLVT and taken them
  back, since the window was over its limit before the move. The frame
  queue's ``count[2]``, from the same input, missed by 4.9 ps.
- **Clock slew.** 18 register clock pins over 60 ps at TT, on four leaf
  nets whose far flops lie 28 to 45 um from their driver
  (``clknet_1_1__leaf__016507_``, up to 71.2 ps; the ray intake's flops
  under leaf gate ``u_cell_leaf_6``, up to 65.4 ps). The repair stage
  buffers clock pins over 75 ps at SS on the routing stage's wires, and
  its own routing of every signal net changed these.

The own floorplan check (``flow/check_floorplan.tcl`` with
``CHECK_STAGE=6_final``, run by hand on the final database of each level)
passed every item at both levels, among them::

   PASS repeaters: 160 repeaters, 0 more than 20 um from their tile pins, farthest 13.4 um
   PASS supply_layer: supply pins on {M8 M9}, plan M8 M9

and the top's abstract LEF, read by hand, has ``VDD`` and ``VSS`` pins on
M8 and M9. The other own checks (``scan-shift``, ``xstate``, ``vt-share``,
``power-ratio``) were not run on these views.

The balance stage, and a clock slew stage that did not converge
----------------------------------------------------------------

``flow/balance.tcl`` (``make balance-top``, b87b824 and bbe51f8) runs
after the repair stage on the routed database and keeps every wire (a
cell's LVT, RVT and SLVT variants share outline and pins). Where the
window across the hierarchy is over 96 ps at SS, the leaf buffers of the
earliest flops go one Vt slower, where each of their flops keeps 12 ps of
setup and hold slack; clock gates whose enables keep less than 23 ps from
an input (the repair stage's 20 ps of held inputs, and 3) or 3 ps from a
register go one Vt faster; and the clock drivers of input paths still
under 23 ps go one Vt slower. Each move is taken back where setup or hold
at a corner, or the window, comes out worse. The finish stage of the top
reads its result.

``flow/clock_slew.tcl`` (bbe51f8, taken out again at 6cb82ca) was to
give register clock pins over 55 ps at TT a ``BUFx4f`` beside them on the
routed database, place the buffers with every other cell locked, and
route only the changed nets. On this build's repaired top it found 29
pins over 55 ps (worst 71.2 ps) on four leaf nets and placed five buffers
(legalized within 2.3 um); the global router rerouted the nine changed
nets (375 um), but the detailed router, with every other wire kept, left
1,370 markers after its first pass and 1,303 after its second (about 15
and 18 minutes each on 14 threads, peak 31 GB), and was stopped: it was not
converging. The repair stage records the same on this top for partial
routing (DRT-1231 after 195 to 900 changed cells), which is why it routes
every signal net again. The clock slew misses stay open; the cause to fix
is that the repair stage frees the clock nets' wires too when it routes
every signal net again, so that the leaves that it judged on the routing
stage's wires come out different.

A trial of the balance stage on the repaired database (``5_eco.odb``, in a
scratch build folder) swapped seven leaf buffers (``BUFx16f`` LVT to RVT)
and ten of the intake's leaf gates (``ICGx5`` LVT to SLVT)::

   5_balance_before: clk at flops 444.9 to 545.8 ps at ss, skew 101.0 ps
   5_balance_round_1: clk at flops 450.4 to 545.8 ps at ss, skew 95.4 ps
   5_balance: 10 clock gates one Vt faster for their enables
   5_balance: 4 clock drivers of short input paths one Vt slower took the held-input figure from -4.5 to -4.5 ps or broke the window or hold, taken back
   5_balance_after: WNS 5.3 ps at ss
   5_balance_after: worst hold 1.4 ps at ff
   5_balance_after: clk at flops 450.4 to 545.8 ps at ss, skew 95.4 ps

The held-input figure there (the worse of the register paths' slack and
the input paths' slack less 20 ps) is -4.5 ps: flat timing will still
miss on input paths by about that much. A first version of the stage
moved every gate whose enable kept less than 23 ps, 28 gates with the
unit gates among them (RVT by design, moved to LVT): the window went to
107.3 ps (``5_balance_gates: clk at flops 438.6 to 545.8 ps``) and the
stage took the move back. The stage now moves a gate by its register
paths' margin of 3 ps unless the enable's worst path starts at an input.

The routing stage's database (``5_route.odb``, before the repair stage),
drawn with ``flow/picture.tcl`` and ``flow/picture.py`` after the build was
stopped, shows the rows between each SRAM pair and the tiles:

.. image:: kickapoo_rti_route_4f90a38.png
   :width: 260

.. _top-clock-tree: top-clock-tree.rst

The end of this build
---------------------

The balance stage was not run by make on this build: the machine that
held the build folder was replaced before ``make views`` reached it, and
nothing of the folder was left. So the balance stage has only the scratch
trial above, and its views were never made or signed off. The figures of
this build that stand are those above: the tile's, the top's up to the
repair stage, and the sign-off and own checks of the views without the
balance stage. The fourth build from an empty folder (`fourth-rebuild`_)
has the balance stage and the repair stage's kept clock wires.

.. _fourth-rebuild: fourth-rebuild.rst
