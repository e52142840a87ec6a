Tile rebuilt and signed off again
=================================

Run: ``make gds-tile abstract-tile finish-tile`` from synthesis at commits
84a6edd to 3fd7b56 (4 to 8 threads), then ``signoff run
signoff/rti_tile.toml -j 4 --record`` on the resulting database. Logs:
``build/rti_tile/logs`` and ``build/signoff/rti_tile``.

The tile was rebuilt from synthesis because the floorplan now repairs tie
fanout and the scan stitching was rewritten. It took four passes:

1. The first pass stitched the tile's chains from the tie cell that the RTL
   puts on ``scan_out`` instead of from ``scan_in``, because that tie now
   reaches the port through a buffer. Sign-off's ``structure`` check found
   four unread ``scan_in`` pins and four ``scan_out`` nets with two drivers.
   The stitching now follows buffers back to the tie cell.
2. The second pass met setup (+83.4 ps) but read -1.9 ps of hold at FF on
   extracted wires (two scan paths), against +0.8 ps on global routes. A
   repair stage on the routed database (``flow/eco.tcl``) was added, but its
   detailed routing stopped twice with a segmentation fault after
   ``checkConnectivity break``.
3. The third pass repaired hold on global routes with 10 ps in hand instead
   of 6 and read +2.7 ps at FF, so the repair stage passed the database
   through. Sign-off then failed ``routing``, ``drc`` and ``lvs``: 7,597 M2
   minimum-area and 1,212 corner-spacing markers, and five wires missing
   from the GDS. The repair stage had written the database that it had
   extracted, and extraction drops the router's patches. It now extracts in
   a session of its own (``flow/extract.tcl``) and copies a database that
   meets timing. A forced repair of 106 hold buffers on a copy of the
   routed tile (hold margin 12 ps) then started detailed routing with 137
   markers instead of about 300,000 and without the segmentation fault, but
   stopped in the third pass with ``DRT-1231`` (no access point for a
   flop's ``SI`` pin). The stage's repair path therefore still fails; it
   was not needed for this tile.
4. The fourth pass gave the database that was signed off::

      SIGNOFF PASS rti_tile: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - da606fc
     - this run
   * - Setup slack at SS
     - +61.8 ps
     - +90.9 ps
   * - Hold slack at FF
     - +0.4 ps
     - +2.7 ps
   * - Clock insertion at SS (tree stage)
     - 266.9 to 292.1 ps
     - 264.2 to 289.7 ps, skew 25.4 ps
   * - Hold buffers after the tree
     - 723
     - 689
   * - Power on the workload (TT)
     - 10.164 mW
     - 10.157 mW
   * - Cell area
     - 
     - 2,750 um2
   * - Mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The tile's view gives 212 to 259 ps from its clock pin to its flops at SS.
The mutant survivors are the same: the root gate's test enable and the valid
bits, which the top's ports cannot show (a zero triangle never hits, valid
or not). The idle clock-gate unit test covers the test enable instead.

After this run the routing stage's bar for skipping its repair moved from
-50 to -100 ps; the tile's stage stamp was refreshed by hand then, because
the tile reads +59 ps there and repairs under either bar. The routing script changed again after this run (a full global route after the
repair on global routes, for the top), so the committed scripts no longer
give exactly this database; the next clean rebuild will route the tile again.
