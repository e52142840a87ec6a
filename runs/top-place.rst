Top placement
=============

Run: ``make place-top`` at commit 4cb4767, 8 threads, with the tile's
abstract (LEF and an SS, TT and FF timing model written from the placed tile,
each in its own session). Log: ``build/kickapoo_rti/logs/3_place.log``;
timing: ``build/kickapoo_rti/reports/3_place_timing.txt``.

The outline follows from both levels' synthesized areas: four 60.912 x
79.650 um tiles fill each column, and the 1.6:1 die is 212.976 x 340.740 um
with an 86.3 um spine. The six SRAMs fit the spine, so no north band was
needed. Starting utilization is 45.2% of the free rows with the scan flops
counted, against the plan's 46%: the tile's height is set on the row grid,
and the nearer grid step gave 45.2%.

Placed timing at SS is within 5% of the period::

   3_place: WNS -1.8 ps, TNS -2.2 ps at ss
   3_place: 77954 cells, LVT 49.2%, RVT 50.8%, SLVT 0.0%
   Design area 53265 um^2 76% utilization.

The worst path runs from the hit writer's slot register through the 64-way
read mux of the running-best bank to ``hit_data`` (886.4 ps against 884.6 ps
required). The mux synthesizes as a chain of AOI and OAI gates. A balanced or
one-hot read select in ``rti_hit_writer`` would fix it. The next path, from
``ray_valid`` into the frame queue's count, is near zero slack because the
port drives logic directly; a port register would remove it.

An earlier run with ``scan_en`` unbounded in the implementation SDC missed
by about 3 ns, because buffering ``scan_en`` to every flop swamped timing
repair. The implementation SDC now bounds ``scan_en`` to ten core cycles in
the flow only; sign-off's func and shift modes hold it by case analysis.

The floorplan check passed on this database: utilization 45.2% (within one
point of 46%), no cell within 2 um of the 14 macros, no channel over 10 um,
447 pins on their edges, tiles R0 and MY with SRAM pins toward the spine,
11,099 of 11,099 flops on nine chains, no pin above M7, supply pins on M9.

Not run: clock tree, routing, hold, IR drop.
