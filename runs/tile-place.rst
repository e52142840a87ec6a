Tile placement
==============

Run: ``make place-tile`` at commit 4cb4767, 8 threads. Log:
``build/rti_tile/logs/3_place.log``; timing:
``build/rti_tile/reports/3_place_timing.txt``.

The tile's outline follows from both levels' synthesized areas: a 60.912 x
79.650 um die (58.752 x 77.490 um core) at 57.8% starting utilization with
the scan flops counted, so that four tiles fill a column of the top's 1.6:1
die.
All 274 signal pins sit on the east edge, which faces the spine in the top.
Placement swapped 1,575 flops to SDFH and stitched four chains by location.

Placed timing at SS met with margin::

   3_place: WNS 134.8 ps, TNS 0.0 ps at ss
   3_place: 20926 cells, LVT 50.7%, RVT 49.3%, SLVT 0.0%
   Design area 2658 um^2 58% utilization.

The worst path runs from the v input register through a Booth lane to the
carry-save sum register of stage 6. The same run at commit f0eaaaa, with a
60.48 x 79.92 um outline, gave 133.1 ps, and CI's clean build of that commit
repeated it exactly. An earlier run on the tile's first RTL, whose lanes were
synthesized to 31,183 cells, was 6.2 ps short.

The floorplan check (``flow/check_floorplan.tcl``) passed on the f0eaaaa
database: utilization 58.0%, pins on the east edge, 1,575 of 1,575 flops on four
chains, no pin above M6, supply pins on M6. It failed, as it should, on a
copy with one pin moved north and one SI pin cut (one pin on the wrong edge,
326 flops off their chain).

Not run: clock tree, routing, hold.
