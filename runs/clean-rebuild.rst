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
