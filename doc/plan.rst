Kickapoo-RTI plan
=================

Kickapoo-RTI is the coherent-ray triangle intersector of a ray-tracing GPU.
It tests groups of camera or point-light shadow rays that share an origin
against decoded geometry clusters. Eight edge-evaluator tiles (``rti_tile``,
instances ``u_tile_0`` to ``u_tile_7``) each hold one triangle and test it
against one broadcast ray every cycle, so the block makes eight ray-triangle
tests per cycle at 1.06 GHz (943 ps) at the SS corner of ASAP7 (0.63 V,
100 C). The top level (``kickapoo_rti``) reads rays and clusters, projects
vertices into the group's frame, sets up triangles, feeds rays, reduces the
eight candidates to one per cycle, keeps each ray's closest hit and writes
hits out. The ports, formats and registers are given in the interface
document. This plan gives the design behind them.

Operation
---------

A ray group arrives on the ray port as a header and its rays. The header
enters a four-entry frame queue, and the rays are written into one of two
ray-state SRAM banks. Clusters arrive on the cluster port. Each cluster pairs
with the oldest group still waiting for clusters. Cluster intake checks the
tag, subtracts the group's origin from each vertex, permutes the axes into the
group's frame and writes the projected vertices and the index list into one of
two bank pairs (vertex SRAM and index SRAM). Because the frame queue is
separate from the ray-state banks, a cluster can be projected while its
group's rays still wait for a bank.

Setup reads the cluster's triangles in order. For each one it forms the three
homogeneous edge functions and the inverse-depth plane, normalizes them to
16-bit coefficients and loads them over the load bus into the shadow
coefficient bank of tile t mod 8. Eight triangles form a batch. Unused tiles
of a short last batch receive an invalid triangle.

The ray feeder processes a pair (group, cluster) batch by batch. During a
batch it reads the group's rays from the ray-state SRAM, one per cycle, and
broadcasts them to all tiles. The first ray of each batch carries the swap
flag, which makes the tiles switch to the coefficients that setup has just
loaded. A batch takes max(n, 32) cycles for n rays with one setup lane
(``RAYS_PER_GROUP`` of 32 or more), and max(n, 16) with two, so a 32-ray group
against a 64-triangle cluster takes 8 x 32 = 256 cycles. Each tile returns a candidate
(hit and depth code) for each ray. The reduction picks the best of the eight,
and the merge keeps it if it beats the ray's running best. When a group's last
batch has left the pipeline, the hit writer sends one record per ray from the
group's bank of running bests, while the next group runs in the other bank.

The sustained rate holds for every legal ``RAYS_PER_GROUP`` (16 to 48) when
the sources keep up and under these conditions:

- clusters have 64 triangles, and a cluster's header and body, max(V, T) + 2
  cycles at the cluster port, are at least four cycles shorter than its pair.
  Shorter clusters can add cycles at their boundaries;
- triangles are in strip order, so that the projected-vertex cache holds two
  of each triangle's three vertices and setup reads at most two vertices per
  triangle;
- the hit port takes a group's records within the time of the next group.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Unit (modules)
     - Level
     - Function
   * - Cluster intake and projection (``rti_cluster_intake``,
       ``rti_frame_queue``)
     - top
     - Takes cluster beats, checks the tag, projects vertices into the
       group's frame (17 bits), writes the vertex and index banks
   * - Ray intake (``rti_ray_intake``)
     - top
     - Takes group headers into the frame queue and rays into a ray-state
       bank
   * - Triangle setup (``rti_setup`` and its lanes)
     - top
     - Edges, inverse-depth plane, reciprocal, depth bias, normalization,
       tile loads
   * - Ray feeder (``rti_feeder``)
     - top
     - Issues rays batch by batch, carries each ray's record fields
   * - Reduction and merge (``rti_reduce``, ``rti_merge``)
     - top, center
     - Eight candidates to one, compare with the ray's bound and running
       best, two banks of running bests in flops
   * - Hit writer (``rti_hit_writer``)
     - top
     - Drains a finished group's running bests, one record per cycle
   * - Register ring (``rti_ring_node``, ``rti_ring_bridge``, ``rti_regs``)
     - top
     - Ring node on ``ring_clk``, request and reply crossings, registers
   * - Edge-evaluator tile (``rti_tile``)
     - hardened
     - Two coefficient banks, three exact edge sums and the depth plane per
       cycle, inside test, depth code

SRAMs, clock gates and synchronizers sit behind the wrappers
``rti_sram_256x64``, ``rti_sram_256x32``, ``rti_clock_gate`` and
``rti_sync``.

Ray pipeline
------------

Ray-state SRAM read to merged hit must take at most 16 cycles, because the
group swap overlaps one group's tail with the next group's head for no longer
than that. The pipeline has 14 stages.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Stage
     - Work
     - Place
   * - 1
     - Ray-state SRAM read (the macro's output register)
     - center, beside the ray-state SRAMs
   * - 2
     - Feeder register: ray, swap flag, slot, bank, cluster id, batch
       number, bound, group end
     - center
   * - 3
     - Broadcast repeater, one per tile row
     - spine
   * - 4
     - Tile input register
     - tile
   * - 5, 6
     - Products A*u and B*v; all coefficients read in stage 5
     - tile
   * - 7
     - Exact sums
     - tile
   * - 8
     - Inside tests, leading one of the depth sum
     - tile
   * - 9
     - Depth code, tile output register
     - tile
   * - 10
     - Candidate repeater
     - spine
   * - 11
     - First reduction level
     - center
   * - 12
     - Second and third reduction levels; running best read by the one-hot
       slot
     - center
   * - 13
     - Compare with the running best and the ray's bound
     - center
   * - 14
     - Write the running best
     - center

The pipeline never stalls. Everything the merge writes (slot, bank, cluster
id, triangle index, bound) travels with the ray from stage 2, so a batch or
cluster boundary never mixes one ray's fields with the next batch's. The
running best is read in stage 12 and written at the end of stage 14, so the
same ray slot must not be issued twice within three cycles. The feeder keeps
every batch at least three cycles long. Setup sets a longer floor, because it
makes one triangle every four cycles in each lane, so a batch takes at least
32 cycles with one lane and 16 with two.

The feeder starts a group only when the group's ray-state bank is loaded and
its bank of running bests has been drained. It starts a batch only when setup
reports the batch's eight triangles loaded. A group-end token travels down the
pipeline behind the group's last ray, and when it leaves stage 14 the bank of
running bests passes to the hit writer. The hit writer clears each entry as
its record is taken, so a bank is all misses when the next group starts.

Unit connections
----------------

The units meet at a few handshakes, all in the core clock domain.

Cluster banks. Intake fills bank pairs 0 and 1 alternately, from 0 after
reset. A bank pair is owned by intake until the cluster is complete, then by
setup until setup releases it. The owner drives the two SRAMs' ports.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - From
     - Meaning
   * - ``cluster_full[1:0]``
     - intake
     - The bank pair holds a complete cluster
   * - ``cluster_id``, ``cluster_vertices``, ``cluster_triangles``,
       ``cluster_last``, ``cluster_shadow`` (one set per bank pair)
     - intake
     - The cluster's header fields and its group's shadow bit, stable while
       full
   * - ``cluster_release[1:0]``
     - setup
     - One-cycle pulse: setup has finished reading the bank pair

A vertex entry holds the projected vertex (a, b, c) as 17-bit two's
complement fields at bits 16:0, 33:17 and 50:34. An index entry holds index 0,
1 and 2 at bits 7:0, 15:8 and 23:16 and the shared flag at bit 24. Unused bits
are 0.

Ray-state banks. Ray intake fills banks 0 and 1 alternately, from 0. A bank is
owned by the feeder from ``rays_loaded`` until ``rays_release``.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - From
     - Meaning
   * - ``rays_loaded[1:0]``
     - ray intake
     - The bank holds a complete group
   * - ``group_tag``, ``group_count`` (one per bank)
     - ray intake
     - Tag and ray count (after clamping), stable while loaded
   * - ``rays_release[1:0]``
     - feeder
     - One-cycle pulse: the group's last ray has been read

A ray-state entry holds u at bits 15:0, v at 31:16 and the bound at 55:32.

Batches. Setup offers each batch to the feeder once its eight loads have left
setup's output register.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - From
     - Meaning
   * - ``batch_valid``
     - setup
     - A batch is loaded into the tiles' shadow banks
   * - ``batch_cluster_id``, ``batch_number[4:0]``
     - setup
     - Record fields of the batch; triangle index is 8 x batch + tile
   * - ``batch_group_end``
     - setup
     - The batch is the last of its group
   * - ``batch_empty``
     - setup
     - No triangles: the last cluster of a group had none, so the entry only
       ends the group
   * - ``batch_start``
     - feeder
     - One-cycle pulse that takes the batch, no earlier than the cycle in
       which its first ray is read from the SRAM (stage 1)

Setup may present the next batch's first load in its output register from the
cycle after ``batch_start``. The load bus has one repeater stage, as the
broadcast has, so that load reaches the tile no earlier than the swap ray and
goes to the bank that the swap frees.

Load bus. ``load_data`` (201 bits) is shared by all tiles and each tile has
its own ``load_valid``. A triangle moves in one beat, so eight loads take
eight cycles and fit the smallest batch window (16 cycles at n = 16). The
word's layout is given in the tile section below.

Registers. ``rti_regs`` gives setup the BIAS fields, counts a
``discard_event`` pulse from intake and a ``group_event`` pulse from the hit
writer, and serves requests from the ring bridge.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Memory
     - Macro
     - Use
   * - Vertices
     - 2 x ``fakeram_256x64``
     - Bank per cluster, ping-pong; one projected vertex per entry
   * - Triangle index lists
     - 2 x ``fakeram7_256x32``
     - Bank per cluster, ping-pong; three 8-bit indices and the shared flag
   * - Ray state
     - 2 x ``fakeram_256x64``
     - Bank per group, ping-pong; u, v and bound per ray
   * - Running best
     - flops, 2 x ``RAYS_PER_GROUP`` entries
     - Bank per group; hit, depth code, cluster id, triangle index

All six macros are single-port. A bank is written by one unit and read by
another, never both at once. The macros have only a typical timing view, so
sign-off derates them by 10%, and their inputs need about 50 ps of hold. Read
data appear in the cycle after the address, from the macro's output register.

Formats and arithmetic
----------------------

Coordinates are 16-bit two's complement integers. Ray directions are (u, v,
1) in the group's frame, with u and v 16-bit two's complement with 12
fraction bits. The reference model in ``model/rti_model.py`` defines every
bit. The steps are as follows.

Projection. V = P - origin in 17 bits, permuted so that the depth axis comes
last and negated along it when the group's ``negate`` bit is set. Vertices are
never divided, so vertices at or behind the origin plane need no clipping.

Edges. For a triangle (V0, V1, V2) the edges are e0 = V1 x V2, e1 = V2 x V0
and e2 = V0 x V1, each a 35-bit vector (A, B, C). When the shared flag is set,
e2 is taken as the exact negation of the previous triangle's e0. A ray
d = (u, v, 1) lies inside edge e when E = e . d has the sign of the
determinant det = V0 . e0, and the hit lies in front of the origin exactly
when all three signs agree with it. A vertex index at or above V fetches
(0, 0, 0) and makes the triangle invalid. A triangle with det = 0 is
degenerate and invalid. Invalid triangles never hit.

Orientation. Setup multiplies all three edges by the sign of det, so that the
tile tests E > 0 without knowing the orientation.

Edge normalization. Each edge is scaled by a shift shared by its three
coefficients, the smallest that brings the largest magnitude to 15 bits, and
each coefficient is truncated toward zero. Truncation toward zero treats a
coefficient and its negation alike, so an edge computed from the same two
vertices in either order is exactly negated, and two triangles that share the
edge test the same line. The shift is the edge's 5-bit exponent. The tile only
needs the sign of E, so the exponent is not sent.

Zero rule. When E = 0 the ray counts as inside if the first nonzero of (A, B,
C) is positive. Two triangles that share an edge with the same orientation see
that edge negated, so exactly one of them takes a ray that lies on it. An edge
with all three coefficients zero is outside.

Gaps at vertices. Each edge is truncated on its own, so the three edges that
meet at a shared vertex need not pass through one point after rounding. A ray
within about one part in 2^15 of the edge's scale from a shared vertex can
fall in a gap or hit two triangles. Shared edges themselves are watertight.

Inverse-depth plane. W = 1/z = (N . d) / det, with N = e0 + e1 + e2. Setup
takes |det|, keeps its 20 leading bits m (so 2^19 <= m < 2^20, with kd the
position of the leading one of |det|), and forms the 18-bit reciprocal
r = round(2^36 / m), to nearest, ties to even. The plane is P = sign(det) x N
x r, normalized to 16 bits like an edge with shift sw, and the depth exponent
is sw - kd - 11, an 8-bit two's complement number.

Depth bias. For a shadow group setup lowers the plane's constant coefficient
by the BIAS constant plus ((|A| + |B|) x slope gain) / 16, truncated, where A
and B are the plane's normalized coefficients, and saturates it at -32767.
Camera groups use the plane as it is, so their closest hit and depth are not
changed by the bias.

Tile sums. The tile forms E = A u + B v + C 4096 for each edge and
S = A u + B v + C 4096 for the plane. The sums are exact. With 16-bit
coefficients and directions they need 33 bits, well within the 40 bits that
the requirements allow, so the tile's adders are 33 bits wide.

Depth code. If S <= 0 the code is 0. Otherwise p is the position of S's
leading one, the exponent is p plus the depth exponent, and the fraction is
the 19 bits below the leading one. An exponent of 32 or more gives 0xFFFFFF,
and one of 0 or less gives 0. Otherwise the code is the exponent in bits 23:19
and the fraction in bits 18:0. A tile reports a hit when its triangle is
valid, all three edges are inside and the code is not 0.

Reduction and merge. The reduction takes the greatest code among the tiles
that hit, ties to the lower tile. The merge keeps the candidate when its code
exceeds the ray's bound and the running best, or when the running best is a
miss. Equal codes keep the running best, which came from an earlier batch or
cluster, so ties go to the lower triangle index in cluster order.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from a top flop beside the tile
   * - ``clk_en``
     - in
     - 1
     - Enable of the tile's root clock gate, from a top flop beside the tile
   * - ``bcast_valid``, ``bcast_swap``
     - in
     - 1, 1
     - Ray presented; first ray of a batch
   * - ``bcast_u``, ``bcast_v``
     - in
     - 16, 16
     - Ray direction
   * - ``load_valid``
     - in
     - 1
     - Write ``load_data`` into the shadow bank
   * - ``load_data``
     - in
     - 201
     - Triangle: edges e0, e1, e2 as (A, B, C) at bits 143:0, plane (A, B, C)
       at 191:144, depth exponent at 199:192, valid at 200
   * - ``cand_valid``, ``cand_hit``
     - out
     - 1, 1
     - Candidate of the ray presented six cycles earlier
   * - ``cand_depth``
     - out
     - 24
     - Depth code when ``cand_hit``, else 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains

A ray presented in cycle c gives its candidate in cycle c + 6. When a ray with
the swap flag is captured, the active bank changes at that edge. A load in
cycle c writes the bank that is the shadow bank after cycle c, so a load in the
same cycle as a swap goes to the bank that the swap frees. The top keeps
``clk_en`` high during reset and from the cycle before a load or ray reaches
the tile until its candidate has left.

Clocks, resets and crossings
----------------------------

``clk`` drives everything except the ring node, which runs on ``ring_clk``.
Every register has one copy, in the core domain. A ring request crosses to the
core by a four-phase request and acknowledge handshake through two-flop
synchronizers, with the request's fields held stable while the request is
high. The reply fields are held stable while the acknowledge is high and
cross back the same way.

Each reset is synchronized in its own domain by two flops and then
distributed as a synchronous reset through registered stages, because ASAP7
scan flops have no asynchronous reset. Each tile gets its reset and its
``clk_en`` from flops beside it. The core's reset state crosses to the ring
domain through a synchronizer, so the ring node answers with status 1 while
the core is in reset and abandons an open request when the core resets. After
either reset, each side of the handshake waits until it has sampled the other
side idle before it starts a request or serves one. The minimum reset width of
eight ``ring_clk`` cycles lets the ring node see every core reset.

Clock gating and idle power
---------------------------

Idle standard-cell power must be at most 15% of full load. Each tile has one
ICG at the root of its tree, enabled by ``clk_en``. The top has a root ICG for
each of intake and projection, setup, feeder with reduction and merge, and the
hit writer, each enabled while its unit has work and during reset. Synthesis
adds fine-grain gates on enabled registers. An idle block runs only the trunk
up to these gates, the port registers, control and the ring node.

Scan
----

Every flop is a mux-scan flop (SDFH), swapped and stitched by the project's
own OpenROAD script. SDFH has only QN, so chains invert. Each tile has four
chains. The top chains its own flops and the tiles' chains to ``scan_in`` and
``scan_out``, and the ring-domain flops form chain 8. ICG test enables are
tied to ``scan_en``. No chain ends on a synchronizer's first stage.

Sizes
-----

The first synthesis (Yosys with the ASAP7 LVT and RVT libraries, no adder
map, flops mapped to DFFHQN and clock gates inferred) gives these counts. The
tile and the top are synthesized apart, the top with ``rti_tile`` as a black
box, at ``RAYS_PER_GROUP`` = 32. The run is recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Cells
     - Area (um2)
     - Flops
   * - ``rti_tile`` (each of eight)
     - 21,096
     - 2,517
     - 1,575
   * - Triangle setup
     - 53,951
     - 6,506
     - 5,363
   * - Reduction and merge with running bests
     - 15,168
     - 2,182
     - 3,924
   * - Intake, projection and frame queue
     - 2,754
     - 409
     - 786
   * - Register ring
     - 1,321
     - 174
     - 292
   * - Feeder and hit writer
     - 856
     - 123
     - 248
   * - Top-level repeaters, reset, enable and clock-gate cells
     - 1,518
     - 213
     - 486
   * - ``kickapoo_rti`` without the tiles
     - 75,568
     - 9,607
     - 11,099

``RAYS_PER_GROUP`` sizes the running bests and the setup lanes. Setup needs
two lanes below 32 rays, which adds about 45,000 cells, and each step of 16
rays adds about 6,700 cells of running bests. The total is therefore smallest
at 32 rays: 8 x 21,096 + 75,568 = 244,336 cells, 4% above the planned
234,000. At 48 rays it would be about 251,000 and at 16 about 283,000, so
``RAYS_PER_GROUP`` stays at 32.

The first plan split the 234,000 cells as 27,000 per tile and 18,000 for the
top. The synthesis shows that only the split was wrong: the tile is below
its share, and setup alone is 53,951 cells, because a lane computes every
product of a triangle (six 17 x 18 cross products, the 17 x 35 determinant
and the 37 x 18 plane) within its four cycles, and this flow maps each Booth
partial-product bit to about eleven cells. The top's planned size is
therefore corrected to 72,000 cells, from this synthesis. Each level's cell
limit is twice its planned size, because synthesis settings alone move a
count by half: 54,000 for the tile and 144,000 for the top.

Floorplan
---------

The outline is a rectangle at 1.6:1 with its long side north-south. The tiles
sit in two columns of four, the west column ``u_tile_0`` to ``u_tile_3`` in
R0 and the east column ``u_tile_4`` to ``u_tile_7`` mirrored (MY), so that
every tile's pins, all on its east edge, face the central spine. The spine
holds the six SRAMs and all top logic. From north to south it holds the
cluster and ray port registers, the vertex SRAMs and the index SRAMs side by
side near the spine's edges with their pins facing inward, setup, a
ray-state SRAM on the spine's axis, the center (feeder, reduction, merge,
running bests), the other ray-state SRAM and the hit writer. The port bands
at the north and south edges are 10.8 um deep. Each SRAM of a pair stands
4.32 um (16 rows) further in than its halo needs (``plan(pair_inset)``), so
that a strip of rows lies between it and the tiles beside it. The repeaters
that drive a tile's pins sit in that strip; with the SRAMs against the
tiles' halos, the nearest rows to the pins of tiles 0 and 4 lay past the
vertex SRAMs, up to 24.2 um away against the 20 um that the floorplan
allows.

The sizes follow from the first synthesis, and ``flow/outline.tcl`` derives
them the same way at every run:

1. The tile's core is its synthesized cell area, with every flop at its scan
   flop's size, divided by 0.58. The tile keeps a 1.08 um margin.
2. The tile's height is chosen so that a column of four tiles, two plain
   channels of 4.32 um and one 8.64 um channel for the ring's pins, sets the
   height of a 1.6:1 die whose spine leaves the top's cells, again with scan
   flops counted, at 46% of the free rows. The free rows are the spine and the
   ring channel, less the SRAMs with a 2.16 um halo on every side. The halo
   leaves room on the SRAMs' pin edges for the hold buffers that their inputs
   need.
3. The tile's height is set on the 0.54 um row grid on the side that brings
   the top nearer 46%, and the width on the 0.432 um grid.
4. If the stack of six SRAMs and four logic bands did not fit the spine's
   height, the vertex and index SRAMs would move to a north band above the
   tile columns. They fit, so there is no band.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - ``rti_tile``
     - ``kickapoo_rti``
   * - Die
     - 60.912 x 79.650 um
     - 212.976 x 340.740 um
   * - Core
     - 58.752 x 77.490 um
     - 208.656 x 336.420 um
   * - Starting utilization (scan flops counted)
     - 57.8%
     - 45.4% of the free rows
   * - Spine width
     - 
     - 86.3 um
   * - Channels between tiles
     - 
     - 4.32 um, and 8.64 um between ``u_tile_1`` and ``u_tile_2``
   * - SRAM halo
     - 
     - 2.16 um
   * - SRAM pair inset, beyond the halo
     - 
     - 4.32 um

These sizes are from the floorplan run at commit 84a6edd, whose synthesis
keeps the top's per-tile repeaters. The top stays under its 46% because the
tile's height, which sets the top's outline, moves only in steps of one row
(0.27 um): each step moves the top's die by 1.08 um in height and 0.432 or 0.864 um in
width, and its utilization by about half a point. The plan's estimate puts
the frozen tile (79.650 um) at 45.9% and one row lower at 46.4%, and keeps
the nearer side; the floorplan measures 45.4%. The outline is fixed at RTL freeze, with the RTL of commit
59b0e50: the top's die is 212.976 x 340.740 um (1.600:1, long side
north-south) and the tile's die is 60.912 x 79.650 um. ``flow/outline.tcl``
still derives them at every run, and a change would show there first.

Pins: ``clu_`` and ``ray_`` sit on the north edge at the spine, ``hit_``,
``rst_n`` and ``scan_`` on the south edge at the spine with ``clk`` on the
spine's axis, and ``ring_`` with ``ring_clk`` and ``ring_rst_n`` on the west
edge at the ring channel. Tiles route on M1 to M6 with their supply pins on
M6. The top routes signals on M1 to M7, M7 also over the tiles, and uses M8
and M9 for power.

Clock plan
----------

``clk`` enters at the south edge on the spine's axis. Insertion delay from
the pin to any flop, tiles included, must be at most 595 ps at SS, and skew
across the hierarchy at most 100 ps. The tile keeps at most 330 ps of
insertion and 35 ps of skew inside. The built tile's timing view gives 215
to 261 ps from its clock pin to its flops at SS, so its flops are clocked at
the pin's arrival plus 238 ps on average, within 23 ps either way.

The targets follow from the top's own tree, which is the deeper of the two.
Its latest unit tree, built without added delay, clocks its flops at about
505 ps on average (setup, whose gate drives 5,572 flops over most of the
spine's height). Every other unit, the ungated flops and the SRAMs are
brought to that mean, and every leaf to within 20 ps below it. The tile
pins are then due at 505 - 236 = 269 ps, so that the tile flops share the
top's mean, and no later than 595 - 259 = 336 ps. The top's flops must then
lie between 495 and 595 ps, with the tiles' at about 480 to 530 ps, for the
skew across the hierarchy to stay under 100 ps. The earlier split of 220 ps
to the tile pins assumed a tree with no delay of its own below the unit
gates, and is replaced by these targets.

The tree is built in ``flow/clock_tree_top.tcl`` in these steps:

1. The per-tile repeaters move beside the tiles that they drive. Every fine
   clock gate whose flops lie more than 60 um apart is split into one copy
   per 40 um run of its flops, because synthesis gives each enable one gate
   however far its flops spread. The eight tile pins, the six SRAMs' clock
   pins and the tiles' reset and clock-enable flops are taken off ``clk``.
   The four unit gates become ICGx5, because each drives the root of a tree
   of up to 5,572 flops.
2. The tree builder builds the top's trees, one below each clock gate, with
   LVT buffers. Its latency balancer's delay buffers (114 on the first
   placement) are removed, because they clocked the ungated flops and the
   unit gates up to 100 ps late.
3. The intake gate, whose enable comes straight from ``clu_valid`` and
   ``ray_valid`` 470 ps into the cycle, is moved to the leaves: every leaf
   buffer of the intake's tree, below its fine gates too, becomes a copy of
   the gate on the same enable and test enable, and the gate's place holds
   a buffer. A gate at the root would be clocked about 370 ps before its
   flops, and the enable could not meet its setup.
4. Each unit gate whose flops are early on average gets delay cells ahead
   of its clock pin, until every unit meets the latest one's mean. This also
   moves the gates later, which gives their enables more of the cycle.
5. Each leaf (a tree buffer or a clock gate that drives flops) whose flops
   are more than 20 ps early gets delay cells ahead of it, as long as its
   latest flop stays at or under 580 ps. A delay that overshoots is taken
   out again.
6. The tiles get an H-tree of their own up the spine: a root buffer at the
   port, a center buffer between the tile rows, one buffer for the north
   and one for the south pair of rows, and one per row on the spine's axis,
   which drives its two tiles' pins, with a repeater on any run over 90 um. Every branch of a
   level has the same length, so the eight pins are reached within a few ps
   of each other. The side that is early, the tiles or the top, gets delay
   at its root until the tile flops' mean meets the top's.
7. The tiles' control flops and the SRAMs are clocked from the nearest row
   buffer of the H-tree through delay lines, lengthened until they are
   clocked with the top's flops.

The first build of this tree clocked the top's flops at 479 to 620 ps, with
the flops of one intake gate spread over 160 um as the late tail. With the
split gates and the shorter H-tree, a copy of the placement has the top's
flops at 461 to 556 ps and the tile pins at 279 to 287 ps before the delay
lines, within both limits at the tree stage. In the clean rebuild, after
the tree stage's repair, the top's flops lie at 460 to 562 ps and the tile
pins at 280 to 294 ps. The attempts and their figures are in the runs
record of the top's clock tree.

Each step is judged at the tree stage, before repair, by the tree report
``4_cts_tree_clock.txt`` and a picture of the tree
(``4_cts_tree_clock_tree.png``, wires coloured from the earliest driver in
blue to the latest in red). Clock nets are estimated with the resistance and
capacitance of M5, and clock buffers are LVT. ``ring_clk`` has its own small
tree in the ring node's corner, on the west side of the spine.

Power plan
----------

The tile has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and its
supply pins on M6. The top repeats the rails and the M5 and M6 straps in the
spine, adds M7 straps over everything to reach the tiles' M6 pins and the
SRAMs' M4 pins, and M8 and M9 straps with its supply pins on both. The static
IR-drop limit of 3% per rail is shared between the levels, because their
drops add: 1.0% in the tile and 2.0% in the top. For IR analysis each
``fakeram_256x64`` draws 3.5 mW and each ``fakeram7_256x32`` 2.5 mW. The via
arrays between M6 and M7 and between M8 and M9 use explicit cut pitches,
because the default arrays break the technology's via spacing.
