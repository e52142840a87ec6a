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
hold buffers, -37.0 ps. The routing stage started on this tree at 18:18 on
14 threads.

.. _top-clock-tree: top-clock-tree.rst
