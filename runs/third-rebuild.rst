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
stopped with the working session; the stage's result, the views, sign-off and the own checks of
this build are still to come. The build folder keeps every finished stage's
stamp, so ``THREADS=14 make signoff`` there goes on from the repair stage.

The routing stage's database (``5_route.odb``, before the repair stage),
drawn with ``flow/picture.tcl`` and ``flow/picture.py`` after the build was
stopped, shows the rows between each SRAM pair and the tiles:

.. image:: kickapoo_rti_route_4f90a38.png
   :width: 260

.. _top-clock-tree: top-clock-tree.rst
