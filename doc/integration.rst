Kickapoo-RTI integration
========================

Kickapoo-RTI (``kickapoo_rti``) is the coherent-ray triangle intersector of
the GPU, delivered as one hard block for ASAP7. It takes ray groups and
geometry clusters from the shader core on two valid/ready ports and returns
one hit record per ray on a third, all on ``clk`` at 943 ps (1.06 GHz) at the
SS corner (0.63 V, 100 C). Its configuration and status registers sit on the
register ring, which runs on its own ``ring_clk``. Inside, eight hardened
edge-evaluator tiles (``rti_tile``, instances ``u_tile_0`` to ``u_tile_7``)
stand in two columns, and six single-port SRAM macros and the rest of the
logic stand in a spine between them. The port formats, handshakes and
registers are given in the Kickapoo-RTI interface document, and the design
behind them in the Kickapoo-RTI plan.

Every figure below names the commit and the run that made it. The tile is
signed off (SIGNOFF PASS, 27 checks, at 46542c0, from an empty build
folder, and again at 8d242f8 and fbc35bd on a second one). The top is
signed off too (SIGNOFF PASS, 29 checks, at e5ac815), on the second
rebuild's top on its rebuilt clock tree (attempt 20, commit d08c822),
routed and repaired by the repair stage of e5ac815 (record Second clean
rebuild, sections Top: slow drivers, held inputs and the last swaps, and
Top: the intake's leaf clock gates at SLVT). That
repair's last step was run by hand on the stage's earlier routed result,
so these views have not yet come from one ``make signoff`` run from an
empty folder. Figures from the first
rebuild's views (commit b6afbb4, record Clean rebuild of both levels) say
so where they have not been updated; the open items are listed under Open
items.

Hand-off views
--------------

``make`` writes the views of both levels to ``build/<level>/``, and ``make
handoff`` collects them in ``build/handoff/<level>/`` with a manifest
(``MANIFEST.tsv``) of each file's level, kind, corner or mode, commit and
SHA-256, and with the ``func`` and ``shift`` constraints written out so that
they read without this repository. For the block you need the top's files
below. The top's GDS already holds the tiles' layout.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``build/kickapoo_rti/6_final.gds``
     - Layout with the tiles merged in. The six SRAMs are empty cells,
       because the kit's SRAM models have no layout.
   * - ``build/kickapoo_rti/kickapoo_rti.lef``
     - Abstract. Every layer that the block uses is covered by an
       obstruction over the whole outline, so you route around the block.
   * - ``build/kickapoo_rti/kickapoo_rti_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views, each written in a session of its own corner, without
       the SDC's driving cells
   * - ``build/kickapoo_rti/6_final.v``, ``6_final_pg.v``
     - Netlist, and the same with supply pins
   * - ``build/kickapoo_rti/6_final.spef``
     - Parasitics, extracted with the kit's single rule set
   * - ``build/kickapoo_rti/6_final.def``, ``6_final.odb``
     - Routed database
   * - ``constraints/kickapoo_rti.sdc``
     - Constraints. ``SIGNOFF_MODE`` selects ``func`` or ``shift``.

To time the chip flat, read the tile's ``build/rti_tile/6_final.v`` with the
top's netlist and read the tile's ``6_final.spef`` once per instance
(``read_spef -path u_tile_k``).

Outline
-------

The outline was fixed at RTL freeze (commit 59b0e50) and does not change
with the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Source
   * - Die
     - 212.976 x 340.740 um (1.600:1, long side north-south),
       72,569.4 um2
     - Plan, section Floorplan, and the area from sign-off at b6afbb4
   * - Core
     - 208.656 x 336.420 um, 2.16 um inside the die edge
     - Floorplan at 84a6edd
   * - Tile die
     - 60.912 x 79.650 um (4,851.6 um2)
     - Sign-off of the tile at 46542c0
   * - Tile columns
     - West ``u_tile_0`` to ``u_tile_3`` in R0, east ``u_tile_4`` to
       ``u_tile_7`` mirrored (MY), numbered from north to south
     - Plan, section Floorplan
   * - Spine
     - 86.3 um wide between the columns, holding the SRAMs and all top
       logic
     - Floorplan at 84a6edd
   * - Channels between tiles
     - 4.32 um, and 8.64 um between ``u_tile_1`` and ``u_tile_2`` for the
       ring's pins
     - Plan, section Floorplan; own ``floorplan-final`` check at b6afbb4
       (no channel over 10 um)

The top routes signals on M1 to M7, with M7 also over the tiles, and uses
M8 and M9 for power. The tiles route on M1 to M6 and have their 274 signal
pins on their east edges (on M4), facing the spine.

Pins
----

The signal pins sit on three edges. The east edge has none. The regions
below are the ones that the floorplan script sets on the frozen outline,
with x and y measured from the die's south-west corner. The spine starts
after the 2.16 um core margin, one 0.27 um row of allowance and the west
tile's 60.912 um, and is 86.292 um wide, so it spans x = 63.342 to 149.634
um. The ring channel spans y = 166.050 to 174.690 um, between the second
and third tile rows. The exact pin positions are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 42 12

   * - Edge
     - Region
     - Layers
     - Ports
     - Pins
   * - North
     - x = 63.342 to 149.634 um (the spine)
     - M5, M7
     - ``clu_valid``, ``clu_ready``, ``clu_data[127:0]``, ``ray_valid``,
       ``ray_ready``, ``ray_data[127:0]``
     - 260
   * - South
     - x = 63.342 to 149.634 um (the spine)
     - M5, M7
     - ``hit_valid``, ``hit_ready``, ``hit_data[63:0]``, ``rst_n``,
       ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 86
   * - South
     - x = 105.988 to 106.988 um (the spine's axis)
     - M5, M7
     - ``clk``
     - 1
   * - West
     - y = 166.050 to 174.690 um (the ring channel)
     - M4, M6
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]``
     - 100

The own ``floorplan-final`` check found all 447 pins on their edges on the
final views of b6afbb4. Every data port is buffered at its pin by the
placement script. The supply pins are described under Power.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power domains. Its
supply pins are the M8 straps, which run east-west, and the M9 straps, which
run north-south, over the whole core (1.6 um wide at a 21.6 um pitch on each
layer). Connect your grid to either layer.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 12 36

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Level
   * - M1, M2
     - Rails on the rows
     - 0.018
     - 
     - 0.54
     - Tile and top
   * - M5
     - Straps
     - 0.12
     - 0.072
     - 5.4
     - Tile and top (in the spine)
   * - M6
     - Straps
     - 0.288
     - 0.096
     - 5.4
     - Tile and top (in the spine), and the tile's supply pins
   * - M7
     - Straps
     - 0.544
     - 0.32
     - 10.8
     - Top, over everything, joined to the tiles' M6 pins
   * - M8
     - Straps, supply pins
     - 1.6
     - 1.6
     - 21.6
     - Top
   * - M9
     - Straps, supply pins
     - 1.6
     - 1.6
     - 21.6
     - Top

The SRAMs' M4 supply pins are joined to the M5 straps. The via arrays
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
one of 0.114 um, because the default arrays break the kit's via spacing.

The static IR-drop limit of 3% per rail is shared between the levels, 1% in
the tile and 2% in the top, because their drops add. For the analysis each
``fakeram_256x64`` draws 3.5 mW and each ``fakeram7_256x32`` 2.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Limit
     - Static IR drop
     - Source
   * - ``rti_tile``
     - 1.0%
     - 0.376% (2.63 mV, VSS)
     - Sign-off at 46542c0 (record Clean rebuild of both levels)
   * - ``kickapoo_rti``
     - 2.0%
     - 1.36% (9.54 mV) over the M9 pins
     - Sign-off at e5ac815 (record Second clean rebuild, section Top: the
       intake's leaf clock gates at SLVT); 1.36% at 4aed030, 18c58e0, ee3981f,
       1bfbe16 and b6afbb4

Power on the bench's workload at TT is 146.8 mW for the top with its tiles
(sign-off at e5ac815; the SRAMs count with the figures above, so it is an
estimate) and 10.164 mW for each tile (sign-off at 46542c0).

Clocks
------

``clk`` enters on the south edge at the spine's axis. The top's own flops
sit below four unit clock gates and the fine gates of synthesis. Three unit
gates (ICGx5) stand at the roots of their units' trees. The intake gate's
enable comes straight from ``clu_valid`` and ``ray_valid``, so it is built
as copies at the leaves of the intake's tree (``u_intake_gate.u_cell_leaf_N``,
ICGx5, on the same enable and test enable), and the gate's own place holds
a buffer.
The tiles get an H-tree of their own up the spine: a root buffer at the
port, a buffer between the tile rows, one for the north and one for the
south pair of rows, and one on each row, which drives its two tiles' pins.
The SRAMs' clock pins and each tile's reset and clock-enable flops are
clocked from the nearest row buffer through delay lines. The two parts are
balanced so that the tile flops' mean meets the top's. The limits are 595
ps of insertion from the pin to any flop, tiles included, and 100 ps of
skew across the hierarchy, at SS.

The fine gates that synthesis adds are ICGx5 in LVT, and a gate more than
40 um from the tree buffer that feeds it gets a buffered line of its own
(record Top clock tree, attempt 20).

The figures below are the own ``clock-tree`` check's on the final views of
e5ac815 (attempt 20's tree, routed, repaired by the repair stage),
with both levels' netlists and extracted parasitics, clocks
propagated, late arrivals with the SDC's derates. "All flops" counts the
top's flops and every tile's (23,658).

.. list-table::
   :header-rows: 1
   :widths: 9 20 10 10 17 34

   * - Corner
     - All flops (ps)
     - Mean (ps)
     - Skew (ps)
     - Tile pins (ps)
     - Inside each tile (ps)
   * - SS
     - 459.6 to 553.7
     - 506.0
     - 94.1
     - 242.2 to 267.7
     - insertion 281.7 to 287.0, skew 28.6
   * - TT
     - 344.7 to 425.5
     - 383.8
     - 80.8
     - 194.5 to 216.9
     - insertion 205.2 to 209.5, skew 26.9
   * - FF
     - 280.8 to 353.1
     - 315.4
     - 72.3
     - 167.3 to 188.5
     - insertion 162.2 to 165.1, skew 25.2

At SS the insertion (553.7 ps) and the skew across the hierarchy (94.1 ps)
are within their limits of 595 and 100 ps: the earliest flop is the
merge unit's ``entry_depth[20]``, the latest a tile's ``valid[6]``. The SRAMs'
clock pins lie 8.2 ps before to 22.3 ps after the flops' mean at SS (497.9
to 528.4 ps); the hold paths into the vertex and index SRAMs, which those
late clocks made miss by 10.1 ps at FF at ee3981f, carry hold buffers from
the repair stage and pass. The worst register clock-pin slew at TT is 54.5
ps against 60 ps (sign-off at e5ac815).

To balance the shader core's tree against the block, take the ``clk`` pin
as a sink whose insertion delay is the block's mean register arrival
(506.0 ps at SS, 383.8 ps at TT and 315.4 ps at FF in the table above), so that your flops
on the block's port paths are clocked with the block's registers. The port
budgets count from that mean. Sign-off requires every register on a port
path to be clocked within 47 ps (5% of the period) of the mean at every
corner. At e5ac815 sign-off found none of the 666 port registers out: at
most 30.9 ps at SS (27.6 ps at TT, 26.0 ps at FF), the ray intake's
``ray_write_data[7]`` at 484.4 ps against the registers' mean of 453.5 ps.
Sign-off's mean counts the top's registers only; flat timing, whose mean
takes in the tiles' flops too, put the reference register 18.7 ps later at
ee3981f; at e5ac815 flat timing meets every input path, the least margin
being +4.9 ps at SS from ``ray_valid`` into the enables of the cluster
intake's leaf clock gates (own ``flat-sta``).

``ring_clk`` enters on the west edge in the ring channel and has a small
tree of its own at the ring node, on the west side of the spine. It is
asynchronous to ``clk``, and the two may come from unrelated sources.
``ring_clk`` may stop outside a reset. The core runs on, and ring accesses
resume when it runs again. Its
137 flops are clocked at 132.5 to 153.0 ps (mean 147.8 ps, skew 20.5 ps)
at SS, 96.9 to 112.8 ps at TT and 77.7 to 91.3 ps at FF (own
``clock-tree`` check at e5ac815).

Idle clock gating
~~~~~~~~~~~~~~~~~

The block gates its own clock, so you can leave ``clk`` running while it
idles. Each gate's test enable is tied to ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Gate
     - Clocks
     - Enabled while
   * - ``u_intake_gate``
     - Cluster and ray intake, projection, frame queue
     - Reset, intake busy, ``clu_valid`` or ``ray_valid`` high, a bank
       release or a discarded cluster
   * - ``u_setup_gate``
     - Triangle setup, load-bus repeaters
     - Reset, setup busy, a full cluster bank, a bank release, a batch
       start, any tile load
   * - ``u_feeder_gate``
     - Feeder, broadcast and candidate repeaters, reduction, merge
     - Reset, feeder or merge busy, the hit writer draining or a bank
       drained
   * - ``u_hit_writer_gate``
     - Hit writer
     - Reset, hit writer busy, a group start or a finished bank
   * - ``u_tile_k.u_root_gate`` (eight)
     - All flops of tile k
     - ``clk_en`` from a flop beside the tile: reset, rays in the tiles,
       or a load to tile k

Synthesis adds fine-grain gates on enabled registers below these. An idle
block clocks only the trunk up to the gates (for the intake, its whole tree
down to the leaf copies), the ungated control flops, the SRAMs' clock pins
and the ring node. Registers are in the core domain, so a
ring access to this node is served only while ``clk`` runs.

Idle standard-cell power is 1.613 mW against 118.786 mW at full load
(1.36%, limit 15%, TT, both levels flat with extracted parasitics and
propagated clocks), measured by the own ``power-ratio`` check on the final
views of e5ac815. Of the idle power, the clock takes 1.226 mW (the top's
tree 1.153 mW), sequential cells 0.221 mW, combinational cells 0.166 mW,
and leakage is 0.261 mW; the
SRAMs (17.9 mW by their models) are left out, as the limit counts standard
cells only. The idle clock-gate unit test (``make
test-idle-clock``) checks that the four unit gates and the eight tile root
gates stay off while the block idles after reset and after a workload, and
that forcing any one test enable high fails it.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized in its own domain and then distributed as a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. Both clocks must
therefore run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``rst_n`` (core)
     - ``ring_rst_n`` (ring)
   * - Domain
     - ``clk``
     - ``ring_clk``
   * - Path from the pin
     - Two-flop synchronizer and a register, then one flop per unit and
       one beside each tile
     - Two-flop synchronizer and a register, so the node's reset starts
       on the third ``ring_clk`` cycle after the pin falls and ends on the
       third after it rises
   * - Minimum low
     - 8 cycles of the slower of ``clk`` and ``ring_clk`` (32 ns)
     - 8 cycles of the slower of ``clk`` and ``ring_clk`` (32 ns)
   * - Timing at the pin
     - At most one ``clk`` period (943 ps) to the first stage, no hold
       check
     - At most one ``ring_clk`` period (4 ns) to the first stage, no hold
       check
   * - Alone, it clears
     - The pipeline and the registers. Groups and clusters accepted before
       it are forgotten and their remaining hit records are not sent. The
       intakes drop beats until the next header. An open ring request gets
       status 1.
     - The ring node only. The core keeps running with its registers. An
       open request gets no reply, requests for this node get status 3
       during the node's reset, and other flits keep moving.

The minimum width lets each domain see the other's reset. Either reset may
be applied alone, in any order, at any time. At power-up, hold both low
with both clocks running for at least 32 ns, then release them in either
order. Until both sides are out of reset, a ring request for this node is
answered with status 1 or 3, so a requester retries it.

``clu_ready``, ``ray_ready`` and ``hit_valid`` are low while a core reset
acts, as the interface document gives in its section Resets. The own
``xstate`` check, with
every flop starting unknown, found ``clu_ready``, ``ray_ready``,
``hit_valid`` and ``ring_out_valid`` known in all 1,617 samples after
reset (final views of b6afbb4).

Port budgets
------------

A budget is the part of the cycle that your side of a port uses, counted
from the mean clock arrival at the block's registers (see Clocks). For an
input, your signal must be stable at the pin within its budget after that
edge. For an output, the block leaves you the budget before the next edge,
for your wire and your register's setup. The SDC also applies 30 ps of
setup uncertainty and 8 ps of hold uncertainty to both clocks, and 5%
derates early and late on cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input max (ps)
     - Output max (ps)
     - Min, both (ps)
   * - ``clu_valid`` and ``clu_data`` in, ``clu_ready`` out
     - ``clk``
     - 380
     - 380
     - 0
   * - ``ray_valid`` and ``ray_data`` in, ``ray_ready`` out
     - ``clk``
     - 470
     - 470
     - 0
   * - ``hit_ready`` in, ``hit_valid`` and ``hit_data`` out
     - ``clk``
     - 425
     - 425
     - 0
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 1,800
     - 1,800
     - 0
   * - ``scan_en`` and ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - ``clk``
     - 380
     - 380
     - 0
   * - ``scan_in[8]`` in, ``scan_out[8]`` out
     - ``ring_clk``
     - 380
     - 380
     - 0
   * - Every port in shift mode
     - 10 ns
     - 3,000
     - 3,000
     - 0
   * - ``rst_n``, ``ring_rst_n``
     - own
     - see Resets
     - 
     - no hold check

One path runs from port to port: bit 127 of ``clu_data`` reaches
``clu_ready`` in the same cycle, in the 183 ps that the cluster port's two
380 ps budgets leave of the 943 ps cycle.

The hold assumption is the same at every clocked port. An input must not
change before the block's mean clock arrival, because the block's hold
checks take 0 ps as the earliest input delay. An output may change as early
as that edge, so any hold margin that your capturing registers need must
come from your side of the path.

The block was timed with a ``BUFx2_ASAP7_75t_R`` driving each input, a
``BUFx4_ASAP7_75t_R`` driving ``clk`` and ``ring_clk``, and 5 fF on each
output. Drive the ports at least as strongly and load the outputs no more,
or time the block again with your own values.

Note that ``clu_valid`` and ``ray_valid`` also reach the intake gate's
enable directly. With a gate at the root of the intake's tree (d408f9d) the
enable missed setup by 131.1 ps. The gate is now built as copies at the
leaves of that tree, whose enables meet setup. At the clean rebuild's tree
stage (ded331c) 17 paths from ``ray_valid`` into the frame queue still
missed by up to 37.0 ps; on global routes the worst path of the top read
-11.8 ps. On the routed top (sign-off at b6afbb4, without the repair
stage) ``ray_valid`` into ``u_intake.u_frame_queue.count[0]`` misses by 10.3
ps at SS, and flat timing finds 54 endpoints from ``ray_valid`` and
``clu_valid`` missing by up to 38.5 ps, the intake gate's leaf enables by up
to 20.5 ps. On the views of e5ac815 (attempt 20's tree, repaired by the
repair stage) sign-off and flat timing meet every input path at SS; flat
timing, whose mean clock takes in the tiles' flops (see Clocks), leaves
+4.9 ps from ``ray_valid`` into the enables of the cluster intake's leaf
clock gates ``u_intake_gate.u_cell_leaf_*``. Those 33 leaf gates take
their enable from the ``ray_valid`` port through one buffer tree and are
clocked about 130 ps ahead of the reference, so ``ray_valid`` is the port
with the least margin; 12 of them are SLVT for it.

Scan
----

Every flop is a mux-scan flop (SDFH). SDFH has only an inverted output, so
each flop inverts the chain, and a bit leaves a chain of odd length
inverted. The top has nine chains. Chain k (0 to 7) enters at
``scan_in[k]``, runs through the four chains of ``u_tile_k`` in order and
then through the top's core flops in the part of the spine beside that
tile, and leaves at ``scan_out[k]``. Chain 8 holds the ring-domain flops on
``ring_clk``. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Chain
     - Ports
     - Clock
     - Length
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 2,957 to 2,958 flops: tile k's 1,575 (four chains of 393 to 394)
       and about an eighth of the top's core flops, split by place
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 137 flops

The own ``scan-shift`` check on the final views of b6afbb4 shifted 23,795
of 23,795 flops over nine chains of 137 to 2,958 flops.

Shift both ``clk`` and ``ring_clk`` at 10 ns (100 MHz), with ``scan_en``
held high. In shift mode every port has 3 ns of the 10 ns cycle on either
side. Hold ``scan_en`` at 0 in functional operation, where it keeps
the 380 ps budget of the table above. Because ``scan_en`` also drives the
test enables of all clock gates, every gated clock runs while it is high.

Sign-off times two modes, ``func`` (943 ps, ``scan_en`` at 0) and ``shift``
(10 ns, ``scan_en`` at 1), so a capture cycle is timed as ``func``. A
change of ``scan_en`` itself is timed only by the implementation flow,
which bounds every path from ``scan_en`` to 9,430 ps (ten core cycles).
Let ``scan_en`` settle for that long between shift and capture.

SRAM macros
-----------

The six macros are the kit's single-port models. Each is written by one
unit and read by another, never both at once, and its read data appear in
the cycle after the address, from the macro's output register. All are
clocked by ``clk`` without a gate, and each has a 2.16 um halo with its
pins turned toward the spine's axis.

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - Instance
     - Macro
     - Use
     - Place in the spine
   * - ``u_vertex_bank_0``, ``u_vertex_bank_1``
     - ``fakeram_256x64``
     - Projected vertices
     - North, side by side against the spine's edges
   * - ``u_index_bank_0``, ``u_index_bank_1``
     - ``fakeram7_256x32``
     - Triangle index lists
     - Below the vertex pair, side by side
   * - ``u_ray_bank_0``
     - ``fakeram_256x64``
     - Ray state
     - On the axis, below setup
   * - ``u_ray_bank_1``
     - ``fakeram_256x64``
     - Ray state
     - On the axis, below the center

The macros have only a typical timing view, which the flow reads at every
corner. The SDC therefore derates their cells by 10% early and late (0.90
and 1.10) instead of the 5% of the standard cells, and every timing figure
that passes through an SRAM is an estimate. Their inputs need about 50 ps
of hold. At ee3981f, 86 of the 89 hold misses at FF were the vertex and
index SRAMs' write data, address and write-enable pins, whose clock pins
lie 15.9 to 21.7 ps after the flops' mean at SS (own ``clock-tree`` check);
the repair stage put hold buffers on them (18c58e0 and later), and setup
and hold pass at every corner in sign-off.

The macros have no layout. They are empty cells in the GDS and LVS treats
them as black boxes. Their share of the IR drop rests on the fixed draws
given under Power.

Open items
----------

The sign-off's list of open items is ``signoff/pending``. For integration
these are the ones that matter.

- The top was last signed off (SIGNOFF PASS at e5ac815) with the RTL
  before 7636735, on attempt 20's tree routed and repaired by the repair
  stage. In ``equiv``, 9 setup-lane ``bias_carry`` compare points rest on
  20,000 random cycles rather than a proof.
- There, setup passed at SS (+7.0 ps), hold at SS, TT and FF (+11.5, +7.2,
  +1.6 ps), the port skew (30.9 ps) and the clock-pin slew at TT (54.5
  ps). Flat timing read the same hold and +4.9 ps of setup, whose input
  budgets there count from a mean clock that takes in the tiles' flops
  (see Clocks).
- The current RTL (7636735, the cluster intake's header fix) is not signed
  off at the top. Its build from an empty folder, with the repair stage of
  bd4d915 run again on the routed database, passes every sign-off check
  but the register clock-pin slew at TT: 2 pins read 65.4 and 65.0 ps
  against 60 ps. There setup is +0.6 ps at SS, hold +7.9, +8.9 and +3.1 ps
  at SS, TT and FF, and the port skew 39.3 ps (record Fifth clean
  rebuild). Its flat timing misses setup by 13.3 ps on the enables of the
  cluster intake's leaf clock gates from ``ray_valid``, which the input
  budget in flat timing counts from a later reference than sign-off's. The
  tile is signed off on its views. The figures in these notes are those of
  e5ac815 until a top of the current RTL is signed off.
- The repeaters by the tiles stand at most 13.4 um from their tile pins on
  the current build, since the spine's SRAM pairs moved 4.32 um inward
  (88de64b); the supply pins are on M8 beside M9 (4dd4689). On the e5ac815
  views, 6 of the 160 stood more than 20 um away.
- The top's DRC run covered 154 of the die's 770 windows, with no judged
  marker.
- The SRAMs have typical-only timing views and no layout, so their timing is
  an estimate and their layout must be supplied at integration.
- The tile's databases were routed again at dabe8e3 (a change to the
  routing stage that concerns the top), and the tile was signed off again
  on them at fbc35bd with the same figures.
- The top's starting utilization is 45.4% of its free rows against the
  plan's 46%, which the frozen outline keeps.

Rebuilding
----------

You need the tools of this machine on the ``PATH``: Yosys with
``read_slang``, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make, and the ``signoff`` command. The ASAP7
platform is read where it is installed (``FLOW_HOME``, by default
``/opt/orfs/flow``), and ``THREADS`` sets the threads of each stage (8 by
default).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Result
   * - ``make``
     - Both levels to GDS with every hand-off view, the tile first because
       the top reads its LEF and Liberty
   * - ``make -k signoff``
     - ``make``, then ``signoff run --record`` on ``rti_tile`` and on
       ``kickapoo_rti``, then every own check
   * - ``make own-checks``
     - ``floorplan-final``, ``scan-shift``, ``xstate``, ``flat-sta``,
       ``clock-tree``, ``vt-share`` and ``power-ratio`` on the final views
   * - ``make place-top``, ``cts-top``, ``route-top``, ``eco-top``,
       ``finish-top``, ``gds-top``, ``abstract-top``
     - The top up to one stage. The same targets with ``-tile`` build the
       tile.
   * - ``make test``
     - The CI checks: unit tests, the bench, the idle clock-gate test, the
       tile through placement and the top through synthesis, the early
       sign-off and the self-tests of the own checks

A stage runs again only when the content of its inputs changes. Do not edit
a flow script while a stage that reads it runs, because OpenROAD reads it as
it goes. Detailed routing of the top took 1 h 50 min on 8 threads with a
peak of 31 GB at bd17802 (record Top to GDS and sign-off).
