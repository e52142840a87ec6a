Kickapoo-RTI design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second reading of the plan against the
requirements found five more cases (S1 to S5). Each row gives the failing
case, its severity, the fix taken into the specification, and the test or run
that covers it. The bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A 32-ray group against a 64-triangle cluster: the shadow bank is free
       for about 25 of 32 cycles, and eight loads at four cycles each need
       32, so each batch stalls about 7 cycles
     - blocks throughput
     - All coefficients are read in tile stage 5; setup has a four-triangle
       output buffer; the load bus moves a triangle in one beat, so eight
       loads take eight cycles (see S4)
     - ``workload``, ``pair_cycles``
   * - O2, L4
     - At 16 rays per group a pair must take 128 cycles; setup at four cycles
       per triangle needs 256, and three vertex reads per triangle exceed the
       single-port bank
     - blocks throughput at a legal setting
     - Setup lanes generated from ``RAYS_PER_GROUP`` (two below 32), an
       eight-entry projected-vertex cache, shared edges reused, intake writes
       the vertex and index banks in parallel; sustained conditions stated in
       the plan
     - setup unit test at 16 and 48 rays; ``workload``
   * - O3
     - One cluster per group: the next group's cluster cannot be projected
       while its rays wait for a ray-state bank, so intake waits about 40
       cycles per pair
     - costs throughput
     - Four-entry frame queue filled from group headers, independent of the
       ray-state banks
     - ``workload`` (groups with one cluster), ``random``
   * - O4
     - Rays of batch 3 merge after the feeder has moved to batch 4, so they
       record the wrong triangle index or the next cluster's id
     - wrong hit records
     - Slot, bank, cluster id, batch number, bound and valid travel with the
       ray from stage 2
     - every run (record compare); ``ties``
   * - O5
     - A leading coefficient of -32768 negated for the shared edge wraps to
       -32768, so the neighbour tests a different line
     - breaks watertight edges
     - Sign-symmetric normalization into +-32767 by truncation toward zero
     - ``edges`` (shared edge with a -2^k coefficient); tile unit test
   * - L1
     - A triangle running behind the camera, projected by division, gives a
       wrong 2D triangle; a vertex near the origin plane saturates
     - wrong hits
     - Homogeneous edges with no division, one reciprocal per triangle for
       the depth plane
     - ``edges`` (vertices behind, on and near the origin plane)
   * - L2
     - A shadow ray aimed at a point of its 45-degree receiver hits the
       receiver itself about half the time
     - wrong hits for shadow rays
     - Depth bias in setup, a ring-programmable constant plus a slope term
     - ``shadow``
   * - L3
     - A core reset at beat 10 of a cluster makes intake take beat 11 as a
       header, later clusters pair with the wrong group, and records go
       missing
     - breaks the single-domain reset
     - Header marker on every beat, tag check in the cluster header,
       resynchronization on the next header, mismatched clusters discarded
       and counted
     - ``reset_core``, ``mismatch``
   * - L5
     - A ring reset alone after a register write makes the ring read 0 while
       the core runs with 1; after a short core reset the handshake sees a
       stale acknowledge
     - breaks the single-domain reset
     - One copy of every register in the core domain, ring accesses as
       requests, status 1 reply during a core reset, each side waits to see
       the other idle, minimum reset width of eight ``ring_clk`` cycles
     - ``reset_ring``, ``reset_core``, ring unit test
   * - B1
     - A 39 um spine with six macros keeps the top at 46% only with halos of
       at most 2.3 um
     - blocks the 46% target
     - Halo and pin strip stated; spine derived from the first synthesis
     - floorplan check script
   * - B2
     - The merge in one stage misses setup by about 45 ps at 32 rays and 125
       ps at 48
     - fails setup
     - One reduction level in stage 11, two levels and the one-hot best read
       in stage 12, compare in 13, write in 14
     - placed timing at SS
   * - B3
     - The tile's function costs about 2,000 um2, not 3,400, so the six-macro
       stack sets the die height and the top falls to about 18%
     - blocks 58% and 46% at 1.6:1
     - Floorplan taken from the first synthesis; vertex and index SRAMs may
       move to a north band
     - first synthesis counts; floorplan check script
   * - B4
     - Running bests and setup make the top about 22,300 cells, not 18,000
     - costs area budget
     - Units re-estimated, running bests listed as their own unit
     - first synthesis per-unit counts
   * - B5
     - South pin to the far tile's clock pin is about 294 um, 545 to 605 ps
       of insertion with the tile's tree, against 595 ps
     - may fail insertion delay
     - Split: top at most 220 ps, tile at most 330 ps with 35 ps of skew;
       clock RC from M5 to M7; LVT clock buffers; near branches balanced with
       wire
     - insertion and skew script on the routed design
   * - S1
     - Depth truncated to 24 bits at a fixed binary point cannot rank hits at
       z = 40,000 and z = 40,040, which both give 419 at 24 fraction bits,
       and any other binary point saturates near hits
     - wrong closest hit
     - Depth code with a 5-bit exponent and a 19-bit fraction that compares
       as an unsigned number; the tile normalizes it in stages 8 and 9, so
       the pipeline has 14 stages
     - ``edges`` (far hits a few steps apart); tile unit test
   * - S2
     - A group of one or two rays after hit back-pressure issues the same
       slot in consecutive cycles, so the second batch reads the running
       best before the first batch's write and loses the closer hit
     - wrong closest hit
     - Every batch lasts at least three cycles, the distance from the
       running-best read to its write. Setup, which makes one triangle
       every four cycles in each lane, holds batches further apart
     - ``small``
   * - S3
     - After a core reset a cluster stream that was ahead of the ray stream
       pairs its next cluster with the wrong group; the group never ends and
       the ray port blocks
     - hangs the block
     - ``clu_ready`` stays low until the header of the group that the next
       cluster belongs to has been accepted, so a cluster lost in a reset
       always belongs to a lost group and is discarded by the tag check
     - ``mismatch``, ``reset_core``
   * - S4
     - Below 21 rays per group the shadow bank is free for about n - 5
       cycles, less than the 16 cycles of eight two-beat loads, so a pair
       takes about 168 cycles instead of 128
     - blocks throughput at a legal setting
     - The load bus carries a whole triangle (201 bits) in one beat, eight
       cycles per batch, within the spine's wiring
     - setup unit test at 16 rays; ``workload``
   * - S5
     - The depth bias is applied to camera groups too, so a camera ray
       reports a farther flat triangle behind a steep one, with a depth
       wrong by the bias
     - wrong closest hit for camera rays
     - A shadow bit in the group header; setup biases only shadow groups
     - ``shadow``
