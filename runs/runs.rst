Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V,
100 C) with 5% derates, 30 ps of setup uncertainty, scan flops and clock
gates in, and ideal clocks before the clock tree. Slack and area come from
the stage's own report in ``build/<level>/reports``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 9 9 8 9 7 12

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `bench-ring-reset`_
     - ebdf4a5
     - top
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - `synthesis-first`_
     - 59b0e50
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,517 and 9,607
   * - `tile-place`_
     - 4cb4767
     - ``rti_tile``
     - placement
     - +134.8
     - 0.0
     - not run
     - not run
     - not run
     - 2,658
   * - `top-place`_
     - 4cb4767
     - ``kickapoo_rti``
     - placement
     - -1.8
     - -2.2
     - not run
     - not run
     - not run
     - 53,265 with the tiles
   * - `tile-signoff`_
     - da606fc
     - ``rti_tile``
     - sign-off
     - +61.8
     - 0.0
     - +0.4 (FF)
     - 0
     - 0
     - 2,747
   * - `top-signoff`_
     - bd17802
     - ``kickapoo_rti``
     - sign-off
     - -193.4
     - -14,562.6 (flat)
     - -158.2 (FF)
     - 0
     - 0
     - 11,820 without the tiles
   * - `tile-rebuild`_
     - de9cfea
     - ``rti_tile``
     - sign-off
     - +90.9
     - 0.0
     - +2.7 (FF)
     - 0
     - 0
     - 2,750
   * - `top-clock-tree`_
     - d408f9d
     - ``kickapoo_rti``
     - clock tree
     - -131.1
     - -588.5
     - +3.9 (FF)
     - not run
     - not run
     - 

   * - `top-clock-tree`_
     - ded331c
     - ``kickapoo_rti``
     - clock tree
     - -37.0
     - -194.2
     - +2.7 (FF)
     - not run
     - not run
     - 
   * - `clean-rebuild`_
     - 46542c0
     - ``rti_tile``
     - sign-off
     - +98.0
     - 0.0
     - +5.8 (FF)
     - 0
     - 0
     - 2,750
   * - `clean-rebuild`_
     - d210ea1
     - ``kickapoo_rti``
     - global route
     - -11.8
     - -117.1
     - +4.1 (FF)
     - 0
     - not run
     - 
   * - `clean-rebuild`_
     - f8f5653
     - ``kickapoo_rti``
     - detailed route, extracted (repair stage's reading before repair)
     - -8.3
     - not reported
     - -12.7 (FF)
     - 0
     - not run (0 router markers)
     - 
   * - `clean-rebuild`_
     - b6afbb4
     - ``kickapoo_rti``
     - sign-off (routing of f8f5653 without the repair stage)
     - -10.3
     - -41.3
     - -12.7 (FF)
     - 0
     - 0
     - 11,907
   * - `second-rebuild`_
     - 8d242f8
     - ``rti_tile``
     - sign-off (tile rebuilt on a new machine)
     - +98.0
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 2,750
   * - `second-rebuild`_
     - 9c88906
     - ``kickapoo_rti``
     - clock tree (attempt 19)
     - -39.6
     - -238.6
     - +2.7 (FF)
     - 
     - 
     - 
   * - `second-rebuild`_
     - dabe8e3
     - ``kickapoo_rti``
     - global route (attempt 19's tree)
     - -10.2
     - not reported
     - +3.3 (FF)
     - 0
     - not run
     - 
   * - `second-rebuild`_
     - 1bfbe16
     - ``kickapoo_rti``
     - route (attempt 19's tree)
     - -10.2 (global routes)
     - not reported
     - +3.3 (FF, global routes)
     - 0
     - 0 router markers
     - 
   * - `second-rebuild`_
     - 1bfbe16
     - ``kickapoo_rti``
     - sign-off (routed, no repair stage)
     - -31.2
     - -454.2
     - -7.1 (SS), -6.6 (FF)
     - 0
     - 0
     - 11,970
   * - `top-clock-tree`_
     - d08c822
     - ``kickapoo_rti``
     - clock tree (attempt 20)
     - -4.0
     - -4.0
     - +3.0 (FF)
     - 
     - 
     - 
   * - `second-rebuild`_
     - d08c822
     - ``kickapoo_rti``
     - route (attempt 20's tree)
     - -15.6 (global routes)
     - not reported
     - +1.6 (FF, global routes)
     - 0
     - 0 router markers
     - 
   * - `second-rebuild`_
     - ee3981f
     - ``kickapoo_rti``
     - sign-off (attempt 20, routed, repair stage's Vt swaps alone)
     - +7.1
     - 0
     - -10.1 (FF)
     - 0
     - 0
     - 11,883
   * - `second-rebuild`_
     - 18c58e0
     - ``kickapoo_rti``
     - sign-off (attempt 20, routed, repair stage routed in full)
     - +6.2
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 11,896
   * - `second-rebuild`_
     - 023010a
     - ``kickapoo_rti``
     - sign-off (repair stage: slow drivers upsized, inputs held 20 ps tighter)
     - +0.1
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 11,897
   * - `second-rebuild`_
     - 4aed030
     - ``kickapoo_rti``
     - sign-off (the same, with the last Vt swaps on the routed wires): SIGNOFF PASS
     - +7.0
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 11,897
   * - `second-rebuild`_
     - e5ac815
     - ``kickapoo_rti``
     - sign-off (the same, and 12 of the intake's leaf clock gates at SLVT): SIGNOFF PASS; own flat-sta passes
     - +7.0
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 11,897
   * - `third-rebuild`_
     - 88de64b
     - ``rti_tile``
     - to the timing views, from an empty folder (figures as before)
     - +98.0
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 
   * - `third-rebuild`_
     - 88de64b
     - ``kickapoo_rti``
     - placement (SRAM pairs 4.32 um further in)
     - -17.5
     - -543.6
     - not run
     - not run
     - not run
     - 
   * - `top-clock-tree`_
     - 4dd4689
     - ``kickapoo_rti``
     - clock tree (attempt 21, skew 110.4 ps; stopped)
     - -25.5
     - -229.7
     - +0.9 (FF)
     - 
     - 
     - 
   * - `top-clock-tree`_
     - 4f90a38
     - ``kickapoo_rti``
     - clock tree (attempt 22, far tree buffers on lines)
     - -25.6
     - -192.0
     - -11.6 (FF)
     - 
     - 
     - 
   * - `fourth-rebuild`_
     - b71f9b6
     - ``kickapoo_rti``
     - to sign-off, from an empty folder (FAIL: hold at FF, clock slew open)
     - +3.8
     - 
     - -1.5 (FF)
     - 0
     - 0
     - 
   * - `fifth-rebuild`_
     - 7636735
     - ``rti_tile``
     - to sign-off, from an empty folder (PASS, figures as before)
     - +98.0
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 
   * - `fifth-rebuild`_
     - 7636735
     - ``kickapoo_rti``
     - clock tree (cluster header fix)
     - -44.8
     - -2715.1
     - +0.9 (FF)
     - 
     - 
     - 
   * - `fifth-rebuild`_
     - 7636735
     - ``kickapoo_rti``
     - to sign-off, from an empty folder (OPEN: clock slew, 4 pins up to 63.1 ps at TT; hold met)
     - +0.006
     - 
     - +2.6 (FF)
     - 0
     - 0
     - 11959.2
   * - `fifth-rebuild`_
     - 7121c13
     - ``kickapoo_rti``
     - repair stage again, clock slew limit 60 ps at SS (sign-off --only timing, clocks: FAIL; not kept)
     - -2.1
     - -9.1
     - -4.8 (FF)
     - 
     - 
     - 
   * - `fifth-rebuild`_
     - bd4d915
     - ``kickapoo_rti``
     - repair stage again, 64 um rule (OPEN: clock slew, 2 pins up to 65.4 ps at TT)
     - +0.61
     - 
     - +3.1 (FF)
     - 0
     - 0
     - 11962
   * - `bench-reset-bank`_
     - 7da92f8
     - ``kickapoo_rti``
     - bench (a core reset on the hit writer's second bank)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bench-reset-bank`_
     - 7839223
     - ``rti_tile``
     - to sign-off, from an empty folder (PASS, figures as before)
     - +98.0
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 

Hold, global-route overflow and DRC are not measured before the clock tree
and routing. For the routed runs, hold is the worst of sign-off's corners,
DRC counts the deck's judged markers, and the cell area is placed cells
without fill.

The pictures ``rti_tile_place.png`` and ``kickapoo_rti_place.png`` are
generated from each level's ``3_place.odb`` at commit 4cb4767 by
``flow/picture.tcl`` (instance boxes) and ``flow/picture.py`` (one colour per
unit, grey for cells whose names carry no unit, dark grey for macros, red for
pins)::

   DATABASE=build/LEVEL/3_place.odb BOXES=boxes.txt openroad -no_init -exit flow/picture.tcl
   python3 flow/picture.py boxes.txt runs/LEVEL_place.png 500

``rti_tile_final.png`` (the signed-off clean rebuild, 46542c0) and
``kickapoo_rti_final.png`` (commit bd17802, the last routed top) are drawn
the same way from each level's ``6_final.odb``, with fill cells left out.
``kickapoo_rti_route.png`` is drawn the same way from the second rebuild's
``5_eco.odb`` of the repair stage at e5ac815 (the signed-off top; the
drawing of 4aed030's database gave the same file),
``kickapoo_rti_route_18c58e0.png`` from that of the repair stage at 18c58e0,
both on attempt 20's routed tree,
``kickapoo_rti_route_ee3981f.png`` from its ``5_route.odb`` (routing of
d08c822), before the repair stage, ``kickapoo_rti_route_1bfbe16.png`` from the routing at 1bfbe16 on
attempt 19's tree, and ``kickapoo_rti_route_f8f5653.png`` from the first
rebuild's (routing at f8f5653).

``kickapoo_rti_clock_tree.png`` is the tree stage's own picture
(``build/kickapoo_rti/reports/4_cts_tree_clock_tree.png``, drawn by
``flow/clock_picture.py``) of attempt 20 at commit d08c822,
``kickapoo_rti_clock_tree_4f90a38.png`` and ``kickapoo_rti_clock_tree_4dd4689.png``
the same stage's pictures of attempts 22 and 21 in the third clean rebuild,
``kickapoo_rti_clock_tree_9c88906.png`` the same stage's picture in the
second clean rebuild at commit 9c88906 (attempt 19),
``kickapoo_rti_clock_tree_ded331c.png`` the same stage's picture in the
first clean rebuild at commit ded331c,
``kickapoo_rti_clock_tree_d408f9d.png`` the same stage's picture at commit
d408f9d, and
``kickapoo_rti_clock_tree_bd17802.png`` the same drawing of the bd17802
build's ``4_cts.odb``. Tree wires are coloured by their driver's arrival at
SS from blue (earliest) to red (latest), flops are dots and block clock pins
squares.

.. _synthesis-first: synthesis-first.rst
.. _bench-ring-reset: bench-ring-reset.rst
.. _tile-place: tile-place.rst
.. _top-place: top-place.rst
.. _tile-signoff: tile-signoff.rst
.. _top-signoff: top-signoff.rst
.. _tile-rebuild: tile-rebuild.rst
.. _top-clock-tree: top-clock-tree.rst
.. _clean-rebuild: clean-rebuild.rst
.. _second-rebuild: second-rebuild.rst
.. _third-rebuild: third-rebuild.rst
.. _fourth-rebuild: fourth-rebuild.rst
.. _fifth-rebuild: fifth-rebuild.rst
.. _bench-reset-bank: bench-reset-bank.rst
