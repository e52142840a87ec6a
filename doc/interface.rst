Kickapoo-RTI interface
======================

Kickapoo-RTI tests groups of rays that share an origin against clusters of
triangles. You send it ray groups on the ray port and clusters on the cluster
port, and it returns one hit record per ray on the hit port. A daisy-chained
register ring gives access to the configuration and status registers. This
document gives everything that is visible at the block's ports. The
arithmetic that decides a hit is defined in the plan (section Formats and
arithmetic) and, to the bit, by the reference model in ``model/``.

Ports
-----

All ports except the ring and its reset are synchronous to the rising edge of
``clk``. The ring ports are synchronous to ``ring_clk``.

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
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - ``clu_valid``
     - in
     - 1
     - Cluster beat valid
   * - ``clu_ready``
     - out
     - 1
     - Cluster beat accepted when both are high
   * - ``clu_data``
     - in
     - 128
     - Cluster beat
   * - ``ray_valid``
     - in
     - 1
     - Ray beat valid
   * - ``ray_ready``
     - out
     - 1
     - Ray beat accepted when both are high
   * - ``ray_data``
     - in
     - 128
     - Ray beat
   * - ``hit_valid``
     - out
     - 1
     - Hit record valid
   * - ``hit_ready``
     - in
     - 1
     - Hit record taken when both are high
   * - ``hit_data``
     - out
     - 64
     - Hit record
   * - ``ring_in_valid``
     - in
     - 1
     - Incoming ring flit valid
   * - ``ring_in_data``
     - in
     - 48
     - Incoming ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - Outgoing ring flit valid
   * - ``ring_out_data``
     - out
     - 48
     - Outgoing ring flit
   * - ``scan_en``
     - in
     - 1
     - Scan enable; hold at 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs; chain 8 is on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs

The three streaming ports use a valid/ready handshake. A beat or record moves
in every cycle in which valid and ready are both high. Once the sender raises
valid it must hold valid and the data unchanged until the transfer. The block
follows the same rule on the hit port. Ready may rise and fall in any cycle,
and the block never makes ``clu_ready`` or ``ray_ready`` depend on the
matching valid in the same cycle. ``clu_ready`` can depend on bit 127 of
``clu_data`` in the same cycle (see Clusters), so that bit must not depend on
``clu_ready``.

Ray groups
----------

A group is a header beat followed by ray beats, two rays to a beat. Bit 127
of every beat is the header marker.

.. list-table:: Group header (bit 127 = 1)
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - tag
     - 126:119
     - Group tag, echoed in the hit records
   * - count
     - 118:113
     - Number of rays, 1 to ``RAYS_PER_GROUP``
   * - origin x, y, z
     - 112:97, 96:81, 80:65
     - Shared ray origin, 16-bit two's complement
   * - axis
     - 64:63
     - Depth axis: 0 is x, 1 is y, 2 (and 3) is z
   * - negate
     - 62
     - 1 when the rays point along the negative depth axis
   * - shadow
     - 61
     - 1 for a group of shadow rays: setup applies the depth bias
   * - reserved
     - 60:0
     - Write 0

A count of 0 is taken as 1, and a count above ``RAYS_PER_GROUP`` is taken as
``RAYS_PER_GROUP``. The group then has exactly that many rays, which arrive in
ceil(n/2) ray beats. Ray 2k is in bits 63:0 of beat k and ray 2k+1 in bits
119:64. In the last beat of an odd count the upper ray is ignored. Bits
126:120 of a ray beat are ignored.

.. list-table:: Ray entry (64 bits, within a ray beat)
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - u
     - 15:0
     - Direction component along the frame's first axis, two's complement
       with 12 fraction bits
   * - v
     - 31:16
     - Direction component along the frame's second axis, same format
   * - bound
     - 55:32
     - Depth code that a hit must exceed (0 for camera rays)
   * - reserved
     - 63:56
     - Ignored

The ray's direction is (u, v, 1) in the group's frame. The frame is the
world's axes permuted so that the depth axis comes last, with the depth axis
negated when ``negate`` is set:

.. list-table::
   :header-rows: 1

   * - axis
     - frame (first, second, depth)
   * - 0
     - (y, z, x)
   * - 1
     - (z, x, y)
   * - 2, 3
     - (x, y, z)

The ray slot of a ray is its position in the group, from 0. A header that
arrives before all of a group's ray beats starts a new group. The interrupted
group is then processed with unspecified data in the rays that were not sent.
Ray intake writes one ray per cycle, so it takes a ray beat every second
cycle.

Clusters
--------

A cluster is a header beat followed by max(V, T) body beats, where V is the
vertex count and T the triangle count. Clusters pair with groups in order.
Every cluster belongs to the oldest group that has not yet received a cluster
with ``last`` set, and its tag must equal that group's tag.

.. list-table:: Cluster header (bit 127 = 1)
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - last
     - 126
     - Last cluster of its group
   * - tag
     - 125:118
     - Tag of the group that the cluster belongs to
   * - cluster id
     - 117:102
     - Echoed in the hit records
   * - V
     - 101:93
     - Vertex count, 0 to 256
   * - T
     - 92:84
     - Triangle count, 0 to 256
   * - reserved
     - 83:0
     - Write 0

.. list-table:: Cluster body beat k (bit 127 = 0)
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - vertex x, y, z
     - 125:110, 109:94, 93:78
     - Vertex k in world coordinates, 16-bit two's complement; used when
       k < V
   * - index 0, 1, 2
     - 76:69, 68:61, 60:53
     - Vertex indices of triangle k; used when k < T
   * - shared
     - 52
     - Triangle k's edge from index 0 to index 1 is the reverse of triangle
       k-1's edge from index 1 to index 2
   * - reserved
     - 126, 77, 51:0
     - Write 0

The triangle index reported in a hit record is k. A triangle whose indices
are not all below V never hits. The ``shared`` flag lets setup reuse the
previous triangle's edge. The block takes the shared edge as the exact
negation of triangle k-1's edge from index 1 to index 2, so set the flag only
when the two edges really join the same two vertices. The flag is ignored on
triangle 0.

A cluster whose tag differs from its group's tag is discarded with all its
beats and counted in the DISCARDS register. Its ``last`` bit has no effect.
The block accepts a cluster header only while a group whose header has been
accepted is still waiting for clusters, so ``clu_ready`` stays low while the
cluster port is ahead of the ray port. A header that arrives before the body
of the current cluster is complete starts a new cluster. The interrupted
cluster is then processed with the counts of its header and with unspecified
data in the entries that were not sent, so the depth, triangle and cluster id
of its group's records are unspecified. When the interrupted cluster is the
last of the only group waiting, ``clu_ready`` is low for the header beat
until the next group's header has been accepted, and the interrupted cluster
ends when the header is taken.

Hit records
-----------

For every group, once its last cluster has been processed, the block sends
one record per ray, in ray-slot order, and groups in the order of their
headers.

.. list-table:: Hit record
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - depth
     - 23:0
     - Depth code of the closest hit, 0 for a miss
   * - triangle
     - 31:24
     - Triangle index within its cluster, 0 for a miss
   * - cluster id
     - 47:32
     - Cluster id of the hit, 0 for a miss
   * - slot
     - 53:48
     - Ray slot
   * - tag
     - 61:54
     - Group tag
   * - reserved
     - 62
     - 0
   * - hit
     - 63
     - 1 when the ray hit a triangle

The closest hit is the one with the greatest depth code, since the code grows
with inverse depth. A triangle counts for a ray only when its depth code is
strictly greater than the ray's bound. Between equal depth codes the earlier
triangle wins: the earlier cluster of the group, then the lower triangle
index. A group whose clusters hold no triangle that the ray hits returns a
miss for that ray.

Depth code
----------

The depth code is a 24-bit unsigned number that orders hits by inverse depth
W = 1/z, where z is the distance along the depth axis in coordinate steps. A
code D = {E, F} with a 5-bit exponent E from 1 to 31 and a 19-bit fraction F
stands for W = (1 + F/2^19) x 2^(E-18). Code 0 means no hit, and code
0xFFFFFF means W of 2^14 or more (a hit very close to the origin). Because the
code compares as an unsigned integer, far hits at z near 65,535 keep about 19
bits of resolution.

Register ring
-------------

The ring carries 48-bit flits, one per ``ring_clk`` cycle, through a chain of
nodes. Kickapoo-RTI is one node. A flit enters on ``ring_in_*`` and, unless
the node takes it, leaves on ``ring_out_*`` one cycle later.

.. list-table:: Ring flit
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - type
     - 47:46
     - 0 read request, 1 write request, 2 reply, 3 reserved
   * - hop
     - 45:40
     - Requests: number of nodes still to pass; 0 addresses this node
   * - status
     - 39:38
     - Replies: 0 done, 1 core in reset, 2 bad address, 3 busy
   * - address
     - 37:32
     - Register address
   * - data
     - 31:0
     - Write data, or read data in a reply

The node treats flits as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Incoming flit
     - Outgoing flit
   * - Request with hop > 0
     - The same request with hop decremented, next cycle
   * - Reply, or type 3
     - Unchanged, next cycle
   * - Request with hop = 0, core in reset
     - A reply with status 1, next cycle
   * - Request with hop = 0, the previous request still in the core
     - A reply with status 3, next cycle
   * - Request with hop = 0, the previous reply waiting for a free cycle
     - The waiting reply, next cycle; the new request is passed to the core
   * - Request with hop = 0, node idle
     - Nothing in that cycle; the request is passed to the core, and its
       reply leaves later in the first cycle without an incoming flit

A waiting reply always leaves first. A request taken in its place while the
core is in reset is answered with status 1 later.

A reply keeps the request's address and has hop 0. A read reply carries the
register's value, and a write reply carries the request's data. Replies with
status 1 or 3 carry the request's data unchanged. Bad addresses give status 2
with data 0, and a write to them changes nothing. A write to a read-only
register is answered with status 0 and changes nothing. The node holds at
most one request in the core, so a requester that waits for each reply before
its next request never sees status 3 outside a ring reset. After a ring
reset, the next request for this node is taken as usual and served once the
core has finished the request that the reset cut.

The node samples ``ring_rst_n`` through a three-stage synchronizer, so a ring
reset takes effect three ``ring_clk`` cycles after the pin falls and ends
three cycles after it rises. Flits keep moving while the node is in reset:
the node forwards flits as usual and answers every request for itself with
status 3, so a requester retries it. In the three cycles after the pin falls
the node still works normally. A reply may leave then, and a request taken
then gets no reply.

Registers
---------

Registers live in the core clock domain and are reset by ``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 15 12 12 51

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - read
     - 0x4B525449
     - Block identifier
   * - 1
     - BIAS
     - read, write
     - 0
     - Depth bias: bits 7:0 constant, bits 11:8 slope gain; other bits read 0
   * - 2
     - DISCARDS
     - read, write clears
     - 0
     - Bits 15:0: clusters discarded for a tag mismatch, saturating at
       0xFFFF; other bits read 0
   * - 3
     - GROUPS
     - read, write clears
     - 0
     - Bits 15:0: groups whose last record has been taken, wrapping;
       other bits read 0
   * - 4
     - SCRATCH
     - read, write
     - 0
     - 32 bits with no effect on the block
   * - 5
     - PARAMS
     - read
     - ``RAYS_PER_GROUP``
     - Bits 5:0: rays per group of this build; other bits read 0

A write to DISCARDS or GROUPS clears it whatever the data. An event in the same
cycle as the clearing write is lost. DISCARDS counts a discarded cluster no
later than the ``clk`` edge that takes its first body beat. GROUPS counts a
group on the edge after the one that takes its last record.

Resets
------

Each reset must be held low for at least eight cycles of the slower of
``clk`` and ``ring_clk`` (32 ns at the rated clocks). Both resets may be
applied alone, in any order, at any time.

A core reset acts on the fourth ``clk`` edge that samples ``rst_n`` low and
ends on the fourth that samples it high. Beats taken up to that edge are
forgotten. ``clu_ready`` and ``ray_ready`` are low from that edge, and
``hit_valid`` from the next, until the reset ends.

A core reset alone clears the pipeline and the registers, and forgets every
group and cluster whose header was accepted before it. Their remaining hit
records are not sent, even a record that was being offered on the hit port.
After the reset the cluster and ray intakes drop beats until they see a
header, so a source may finish or abandon a beat sequence that the reset cut.
After a core reset, ``clu_ready`` stays low until a group header has been
accepted. The cluster beats taken then, up to the next header, are dropped.

The ring node sees a core reset through a two-flop synchronizer on
``ring_clk``, from the second ``ring_clk`` edge after the fifth ``clk`` edge
that samples ``rst_n`` low, to the second ``ring_clk`` edge after the fifth
``clk`` edge that samples it high. A request for this node in that window gets
a reply with status 1. A request taken before it is served as usual or, if
the reset cuts it, answered with status 1. One whose reply already waits in
the node keeps that reply.

A ring reset alone clears the ring node. The core keeps running with its
registers. A request that was open at the ring reset gets no reply and may or
may not have taken effect. The node's reset lasts from the third
``ring_clk`` cycle after ``ring_rst_n`` falls to the third cycle after it
rises, and requests for this node in that time get status 3.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - A BIAS write while clusters are in flight
     - Setup reads BIAS when it starts a cluster. Which cluster first uses
       the new value is not specified.
   * - A ring read of DISCARDS or GROUPS while they count
     - The value at some cycle between the request's arrival and its reply
   * - A clearing write and a counted event in one cycle
     - The event is lost
   * - Hit port held off
     - The pipeline does not stall. A finished group waits in its bank of
       running bests; the block stops issuing rays only when both banks hold
       groups that are not yet drained. The ray port takes a group header
       once the previous group's rays are in, and holds its rays until a
       ray-state bank is free, so at most three group headers wait for
       clusters
   * - Cluster port ahead of the ray port
     - ``clu_ready`` stays low until the group that the next cluster belongs
       to has its header accepted
   * - Core reset during a beat sequence
     - Beats up to the next header are dropped after the reset
