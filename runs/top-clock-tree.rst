Top clock tree
==============

The routed build of bd17802 missed the clock plan by far. Its tree, read
again from that build's ``4_cts.odb`` with placement parasitics::

   4_cts: 10962 flops at ss clk, insertion 503.5 to 878.6 ps (mean 576.4), skew 375.1 ps
   unit gates' clock pins at 156 to 371 ps; feeder flops 563.8 to 643.0 ps, setup 503.5 to 613.1 ps

.. image:: kickapoo_rti_clock_tree_bd17802.png
   :width: 260

The late flops were the ungated repeaters beside the tiles, which the tree
builder served with long sink wires and delay chains, and the SRAMs hung on
their leaves. Below the unit gates the tree builder's latency balancer had
put delay buffers ahead of the gates (four, 65 ps, ahead of the feeder's),
and the ICGx2 unit gates drove their trees with a 180 ps slew.

The tree was rebuilt in ``flow/clock_tree_top.tcl`` and judged at the tree
stage, before repair, with ``CTS_TREE_ONLY=1`` on a copy of the bd17802
placement (attempts 1 to 6, 4 threads, SS only) and then on the new
placement (attempts 7 and 8). Figures are the top's clk flops at SS.
Attempts 1 to 7, 9, 10 and 13 ran working versions of the script that were
not committed as such; the table and the text below say what each changed.
Attempt 8 is the script of commit fed9ced, 11 of 0fbea25 and 12 of d408f9d.
The logs of the trials on copies of the placement were kept outside the
repository, under the build cache.

.. list-table::
   :header-rows: 1
   :widths: 6 50 22 22

   * - Attempt
     - Change
     - Top flops (ps)
     - Tile pins (ps)
   * - 1
     - H-tree for the tiles (repeater every 45 um), SRAMs on the nearest
       ungated leaf
     - 471.2 to 735.7
     - not reached (script error)
   * - 2
     - SRAMs on delay lines from the H-tree's row buffers
     - 471.2 to 628.6, mean 545.9
     - 326.2 to 326.8
   * - 3
     - root delays tracked by one reference flop; legalized
     - 493.4 to 657.6, skew 164.1
     - 348.4 to 359.3
   * - 4
     - unit gates ICGx5, delay chains ahead of the unit gates removed, units
       balanced to the latest one with delay cells
     - 547.2 to 654.1, mean 593.0
     - not reached
   * - 5
     - every delay buffer of the tree builder removed, units balanced to the
       latest unit's starting mean (519.4 ps), leaves raised
     - 475.2 to 591.0, mean 522.1
     - 326.2 to 326.8
   * - 6
     - H-tree repeaters every 90 um, trunk buffers kept off the macros
     - 475.9 to 590.9, mean 526.3
     - 295.6 to 301.9
   * - 7
     - new placement, repeaters moved beside their tiles
     - 503.8 to 700.0, skew 196.1
     - 310.0 to 325.0
   * - 8
     - a leaf is a driver of flops alone; flops beside other loads get a
       delay cell of their own; ring_clk keeps its delay buffers; the top is
       delayed only for tiles more than 30 ps late
     - 479.4 to 619.7, mean 516.8, skew 140.3
     - 300.3 to 315.2

Attempt 7 showed why a leaf must drive flops alone: a delay ahead of a tree
buffer that drives both flops and further buffers moves those buffers' flops
too, and one repeater (``tile_load_valid[0]``) reached 700 ps behind two
such delays. Attempt 8 is the build that went on to repair and routing::

   4_cts_tree: 11058 flops at ss clk, insertion 479.4 to 619.7 ps (mean 516.8), skew 140.3 ps
     earliest u_intake.u_cluster_intake.vertex_write$_SDFF_PN0_/CLK
     latest u_intake.u_ray_intake.upper_last$_DFFE_PP_/CLK
   4_cts_tree: 11058 flops at ff clk, insertion 285.3 to 392.2 ps (mean 312.7), skew 106.9 ps
   4_cts_tree: 137 flops at ss ring_clk, insertion 160.0 to 179.4 ps (mean 173.7), skew 19.4 ps
   SRAM clock pins at 504.6 to 522.6 ps; tile clock pins at 300.3 to 315.2 ps

It is still over the plan: the latest flops (the intake unit's port band at
the north edge, far from the intake gate) reach 620 ps, so both the 595 ps
insertion and the 100 ps skew are missed, although the spread is less than
half of bd17802's. Balancing only raises early flops; the late tail needs
its own source, for example a copy of the intake gate beside the north port
band. That is the next attempt.

Repair after the tree
---------------------

The same run went on to repair (``build/kickapoo_rti/logs/4_cts.log``,
8 threads, 27 minutes)::

   4_cts: 11058 flops at ss clk, insertion 476.0 to 613.6 ps (mean 514.0), skew 137.6 ps
   4_cts: 11058 flops at ff clk, insertion 283.4 to 388.0 ps (mean 311.4), skew 104.6 ps
   4_cts: worst hold 1.0 ps at ss
   4_cts: worst hold -3.5 ps at ff
   4_cts: 1613 tree buffers, 8238 hold buffers
   4_cts: WNS -65.0 ps, TNS -209.9 ps at ss

Hold repair found 5,875 endpoints (worst -148.1 ps, TNS -50,936 ps) and
needed 8,238 buffers (+1.1% of area), most of them on scan paths between
units. Setup is short by 65 ps at six endpoints, all at the intake gate's
enable: ``ray_valid`` and ``clu_valid`` gate the intake clock directly, and
their 470 ps input budgets count from the flops' mean clock (486 ps), while
the gate is clocked at 206 ps, after two delay buffers. The enable thus has
about 190 ps after the port, less the gate's 79.5 ps setup. The repair
brought it from -164.2 ps to -65.0 ps. The remaining fix needs more of the
cycle for that enable: either the intake gate's copies lower in the tree, or
the port valids registered into the enable, which is an RTL change with this
report as its reason.

The late tail
-------------

Analysis of the repaired tree (``u_intake.u_ray_intake.upper_last`` at
613.6 ps) shows the fine gate ``_071712_`` of the intake unit driving 58
flops spread over 160 um of the spine's height; its last leaf wire takes
45 ps with a 153 ps slew. A ninth attempt on the copy of the placement
re-drove every flop more than 40 ps late from the nearest net above it that
is clocked 60 ps before the target, one buffer per leaf. It made the tail
worse (1,143 to 2,699 ps at the leaf stage), because a single buffer then
drives a leaf's flops over the same 160 um, and it was not kept. The tail
needs a tree of its own below such a gate, built with a smaller cluster
diameter, or a copy of the gate beside each group of its flops.

Routing
-------

The first routing attempt of this tree repaired 2,266 hold buffers and
setup on global routes and then stopped in the incremental global route::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (187, 451) usage=65534 limit=3300

The routing stage now routes globally again in full after that repair. The
second attempt (``5_route.log`` of that run, 12 threads) got through::

   5_route: global route overflow 0 after repair
   5_route: WNS -105.6 ps at ss on global routes
   5_route: worst hold 12.2 ps at ss on global routes
   5_route: worst hold -14.5 ps at ff on global routes

Detailed routing was stopped by hand after its pin access, because the
eleventh attempt below fixed the tail and the tree is built again.

Split clock gates
-----------------

The eleventh attempt splits every fine clock gate whose flops lie more than
60 um apart into one copy per 40 um run of flops, before the tree is built,
on the same clock, enable and test enable. Synthesis gives each enable one
gate however far its flops spread, and 153 copies were added. On a copy of
the placement (SS, 2 to 3 threads)::

   leaf round 6: top flops at 461.4 to 555.6 ps, mean 496.2 ps
   after 2 root delays: tile pins at 307.1 to 314.7 ps, top flops at 517.8 ps on average
   4_cts_tree: 11058 flops at ss clk, insertion 485.6 to 587.8 ps (mean 521.6), skew 102.2 ps
   SRAM clock pins at 512.1 to 528.3 ps; tile clock pins at 309.3 to 324.2 ps

The tail is gone: the latest flop is 588 ps, within the 595 ps limit. The
tiles' H-tree now sets the skew. Its pins come about 50 ps after their
target (the top's mean less the tile's 236 ps), so the top was delayed by
two buffers, which raised its earliest flops to 486 ps. The twelfth attempt
drives the tile pins from the H-tree's row buffers directly, one buffer
level fewer.

A tenth attempt on a copy of the routed run's placement asked the tree
builder for sink clusters of at most 20 um and 16 sinks
(``-sink_clustering_max_diameter 20 -sink_clustering_size 16``). The tail
stayed where it was (top flops 473.6 to 613.5 ps before the tile trunk, the
same latest flop), because the tree builder clusters small gated nets by
buffer capacitance and not by diameter. It was not kept.

The twelfth attempt was then built on the top's own placement
(``build/kickapoo_rti/logs/4_cts.log``, 14 threads)::

   4_cts_tree: 11058 flops at ss clk, insertion 463.9 to 566.1 ps (mean 500.0), skew 102.2 ps
     earliest u_feeder.cluster_id[0]$_DFFE_PP_/CLK
     latest u_intake.u_frame_queue.origins[26]$_DFFE_PP_/CLK
   4_cts_tree: 11058 flops at ff clk, insertion 279.3 to 348.5 ps (mean 301.4), skew 69.2 ps
   SRAM clock pins at 487.4 to 498.6 ps; tile clock pins at 280.1 to 295.0 ps
   tiles' control flops at 491.4 to 499.6 ps

With the tile view's 211.6 to 259.2 ps inside, the tile flops lie at 491.7
to 554.2 ps, so across the hierarchy the insertion is 566.1 ps (limit 595)
and the skew 102.2 ps (limit 100), set by the top's earliest flops. The
leaves are raised to within 20 ps of the mean and a leaf within 8 ps of that
is left alone, which leaves single flops down at 464 ps; a tighter leaf
target is the next step.

.. image:: kickapoo_rti_clock_tree_d408f9d.png
   :width: 260

Repair after this tree (25 minutes) brought the top's own flops inside both
limits at the stage's estimate::

   4_cts: 11058 flops at ss clk, insertion 462.0 to 561.6 ps (mean 496.9), skew 99.6 ps, within the 595/100 ps budget
   4_cts: 11058 flops at ff clk, insertion 277.5 to 345.7 ps (mean 299.5), skew 68.3 ps, within the 595/100 ps budget
   4_cts: u_tile_0/clk at ss clk 291.8 ps (pins at 278.7 to 294.2 ps)
   4_cts: worst hold 6.6 ps at ss
   4_cts: worst hold 3.9 ps at ff
   4_cts: 1762 tree buffers, 6899 hold buffers
   4_cts: WNS -131.1 ps, TNS -588.5 ps at ss

The tile flops then lie at 490.3 to 553.4 ps, inside the top's window, so
across the hierarchy the estimate is 562 ps of insertion and 99.6 ps of
skew. This has not been confirmed by routing, extraction and the own
``clock-tree`` check. Hold needed 6,899 buffers instead of 8,238. Setup
misses by 131.1 ps at nine endpoints, all at the intake gate's enable
again: the gate is clocked at 127 ps, after one delay buffer, because the
intake unit's tree below it takes 370 ps, and ``ray_valid`` reaches its
enable 147 ps after the port's 470 ps budget. A gate clocked that early
cannot take an enable straight from a port. The gate must move down its tree,
as one copy ahead of each of its fine gates and leaves, or the port valids
must reach it through a register.


The thirteenth attempt, on a copy of the placement with repair, moved the
intake gate down to the leaves of its tree: 96 copies (ICGx2), one after
each leaf, on the gate's enable and test enable, and the gate itself became
a buffer. The copies add a gate delay to the intake flops, so every unit
was balanced to a later mean::

   4_cts_tree: 11058 flops at ss clk, insertion 514.2 to 598.1 ps (mean 549.7), skew 84.0 ps
   setup after repair: -60.4 ps at u_intake.u_frame_queue.count[1]/D, 99 endpoints, TNS -2,931.8 ps
   hold after repair: met with 6,882 buffers

The enable no longer limits setup, but the later clock moved the misses to
99 input paths of the intake unit, and the latest flop went over 595 ps. It
was not kept. A copy of the gate ahead of each fine gate of the intake unit,
rather than after each leaf, would move the gate later by the unit tree's
delay without the extra gate delay at the flops; that is the next attempt.


Clean rebuild: attempts 14 to 16
--------------------------------

The machine's build folder was lost, so both levels were rebuilt from an
empty build folder (see the top rebuild record). The top's tree stage ran
three times inside that build, from the commits named below, on the same
placement (12 threads). Only attempt 16 went on to repair and routing.

.. list-table::
   :header-rows: 1
   :widths: 8 12 44 36

   * - Attempt
     - Commit
     - Change
     - Result at the tree stage (SS)
   * - 14
     - 5c42c4c
     - each leaf buffer of the intake gate's own tree replaced by a copy of
       the gate, the gate itself by a buffer
     - 7 copies; top flops 462.1 to 655.9 ps, skew 193.8 ps; setup -142.8
       ps at ``u_intake_gate.u_cell_leaf_1/ENA`` before repair
   * - 15
     - 8bab552
     - copies at the leaves of the whole intake subtree, fine gates
       included; leaf delays held so that a leaf's latest flop stays under
       580 ps
     - 96 copies; the latest flop still went from 557.5 to 644.5 ps in the
       second leaf round; stopped there
   * - 16
     - ded331c
     - a leaf delay that puts a flop more than 5 ps past 580 ps is taken
       out; delay cells only for leaves more than 150 ps early
     - top flops 462.1 to 565.2 ps (mean 502.8), skew 103.1 ps; tile pins
       278.2 to 286.5 ps

The intake unit's tree below its gate is shallow: the gate drives a few
buffers whose loads are the intake's fine gates, and the 370 ps lie below
those. In attempt 14 the seven copies were therefore clocked almost as early
as the gate had been, and the port valids, now fanned out to seven enables,
missed by more. Attempt 15 gated the intake's flops at the leaves of every
fine gate's tree (96 leaf buffers became copies, none needed a stage of its
own), which moves the enables' deadline to about 450 ps. Its second leaf
round still moved the latest flop, ``tile_load_valid[1]``, by 87 ps: a leaf
between 50 and 150 ps early got an HB4xp67 delay cell, which gives far more
than that at SS. Attempt 16 uses delay cells only above 150 ps and takes out
any delay that overshoots; none had to be taken out::

   leaf round 9: top flops at 464.5 to 557.5 ps, mean 499.7 ps, 0 leaves delayed, 0 delays taken out
   tile clock pins at 278.2 to 286.5 ps at ss
   tile flops 16.7 ps from the top's on average, 212.3 to 258.8 ps inside the tile

After repair (6,974 hold buffers) the stage reports::

   4_cts: 11058 flops at ss clk, insertion 460.4 to 562.3 ps (mean 500.3), skew 101.9 ps
   4_cts: 11058 flops at ff clk, insertion 278.9 to 350.3 ps (mean 303.6), skew 71.4 ps
   4_cts: worst hold 6.3 ps at ss
   4_cts: worst hold 2.7 ps at ff
   4_cts: WNS -37.0 ps, TNS -194.2 ps at ss

With the tile flops at 490.5 to 545.3 ps (pin plus the tile view), the
hierarchy spans 460.4 to 562.3 ps: 562.3 ps of insertion and 101.9 ps of
skew on placement estimates, 1.9 ps over the skew limit. The earliest flop,
``u_feeder.cluster_id[0]``, sits beside other loads on a tree net and was
not raised. The intake gate's enables now meet setup. The worst path is
``ray_valid`` into ``u_intake.u_frame_queue.count[0]``: the port's budget
counts from the mean clock (the reference flop at 513.6 ps), while the
capture flop's leaf is clocked about 450 ps and its clock carries the early
derate, so 17 input paths miss by up to 37 ps. The repair stage on the
routed database now clocks such leaves later (d210ea1).

.. image:: kickapoo_rti_clock_tree_ded331c.png
   :width: 260

Rebuild on a new machine: attempts 17 to 19
-------------------------------------------

The build folder was lost with the machine, so the top's tree stage ran
again from the same placement scripts (``THREADS=14 make -j2 -k signoff``,
`second-rebuild`_). Three changes came first, from the routed top of
f8f5653 and its sign-off at b6afbb4 (commit fb9fa08):

- split buffers and intake-gate copies serve groups of flops within 20 and
  30 um, since one cell at the mean of flops 70 to 180 um apart gave ten
  register clock pins 88 to 170 ps of clock slew at SS after routing;
- the balance between the levels adds the 28.3 ps by which flat timing puts
  the tiles' flops after the tile view's insertion;
- the delay-buffer removal and the leaf balance share one procedure.

.. list-table::
   :header-rows: 1
   :widths: 6 10 42 42

   * - Attempt
     - Commit
     - Change
     - Result at the tree stage (SS)
   * - 17
     - fb9fa08
     - the three changes above; the levels still balanced by their means
     - top flops 464.5 to 557.5 ps (mean 499.7) after leaf balancing; the
       tiles' flops 45.0 ps after that mean, so three delays went ahead of
       the top: 509.6 to 612.7 ps, 103.1 ps of skew, insertion over 595 ps;
       stopped during the stage's repair
   * - 18
     - 8d242f8
     - the levels balanced by the middles of their windows (the tiles' flops
       at their pin plus 258.5 to 287.1 ps, from flat timing of the b6afbb4
       views), no side pushed past 580 ps; leaves raised to within 10 ps of
       the mean instead of 20
     - top flops 470.2 to 557.5 ps after leaf balancing; one delay ahead of
       the top (window 98.6 to 87.4 ps), then one ahead of the tiles'
       trunk, which moved them 47 ps, past the top's flops, for no shorter
       window; after repair: top flops 491.7 to 584.1 ps (92.4 ps), tile
       pins 290.6 to 304.4 ps, so the tiles' flops reach about 591 ps;
       7,174 hold buffers, setup -39.5 ps; stopped at the routing stage's
       start
   * - 19
     - 9c88906
     - a root delay that does not shorten the window by 2 ps is taken out
       and the balance ends
     - one delay ahead of the top; the trunk's delay taken out again; after
       repair: top flops 491.8 to 584.2 ps (92.4 ps), tile pins 243.8 to
       257.6 ps, so the tiles' flops lie at about 502 to 545 ps (flat
       estimate) inside the top's window; 7,149 hold buffers, setup
       -39.6 ps; routed

Attempt 17's balance printed::

   top flops at 464.5 to 557.5 ps, mean 499.7 ps at ss
   tile clock pins at 278.2 to 286.5 ps at ss
   tile flops 45.0 ps from the top's on average, 212.3 to 258.8 ps inside the tile
   after 3 root delays: tile pins at 288.1 to 296.3 ps, top flops at 547.1 ps on average, offset -7.5 ps
   4_cts_tree: 11058 flops at ss clk, insertion 509.6 to 612.7 ps (mean 550.3), skew 103.1 ps, over the 595/100 ps budget

The top's own flops spread over 93 ps around a mean 58 ps below their
latest, so meeting the means put the top's latest flop far past the tiles'.
Attempt 18's balance::

   root step 0: top flops at 475.0 to 562.3 ps, tile pins at 278.2 to 286.5 ps, tile flops at 536.7 to 573.6 ps (flat), middles -36.5 ps apart
   root step 1: top flops at 496.7 to 584.1 ps, tile pins at 241.6 to 249.9 ps, tile flops at 500.1 to 537.0 ps (flat), middles 21.8 ps apart
   root step 2: top flops at 496.7 to 584.1 ps, tile pins at 288.1 to 296.3 ps, tile flops at 546.6 to 583.4 ps (flat), middles -24.6 ps apart

The delay ahead of the top also took the top's thousands of clock loads off
the port's net, so the tiles' trunk came 37 ps earlier; the delay ahead of
the trunk then moved the tiles 47 ps. The stage's report after repair::

   4_cts: 11058 flops at ss clk, insertion 491.7 to 584.1 ps (mean 523.3), skew 92.4 ps, within the 595/100 ps budget
   4_cts: u_tile_0/clk at ss clk 302.2 ps, within 336 ps
   4_cts: worst hold 6.3 ps at ss
   4_cts: worst hold 2.7 ps at ff
   4_cts: 1761 tree buffers, 7174 hold buffers
   4_cts: WNS -39.5 ps, TNS -238.1 ps at ss

Attempt 19's balance and the stage's report after repair::

   root step 0: top flops at 475.0 to 562.3 ps, tile pins at 278.2 to 286.5 ps, tile flops at 536.7 to 573.6 ps (flat), middles -36.5 ps apart, window 98.6 ps
   root step 1: top flops at 496.7 to 584.1 ps, tile pins at 241.6 to 249.9 ps, tile flops at 500.1 to 537.0 ps (flat), middles 21.8 ps apart, window 87.3 ps
   root step 1: tile_clock_delay_1 taken out again, the window would be 87.3 ps
   4_cts: 11058 flops at ss clk, insertion 491.8 to 584.2 ps (mean 523.4), skew 92.4 ps, within the 595/100 ps budget
   4_cts: u_tile_0/clk at ss clk 255.4 ps, within 336 ps
   4_cts: worst hold 6.3 ps at ss
   4_cts: worst hold 2.7 ps at ff
   4_cts: 1761 tree buffers, 7149 hold buffers
   4_cts: WNS -39.6 ps, TNS -238.6 ps at ss

The window across both levels is now set by the top's own flops, 92.4 ps
apart on placement estimates: the leaf balance leaves flops beside other
loads on tree nets and leaves whose latest flop would pass 580 ps, and the
root delay that met the tiles moved every top flop by 21.8 ps. The insertion
delay, 584.2 ps at the top's latest flop, is 10.8 ps inside the limit. The
routed figures are in `second-rebuild`_.

.. image:: kickapoo_rti_clock_tree_9c88906.png
   :width: 260

Attempt 20: fine gates with drive, far gates on lines of their own
------------------------------------------------------------------

The routed top of attempt 19 (routing at 1bfbe16, its views without the
repair stage) read 471.2 to 576.4 ps at SS in the own clock-tree check,
105.3 ps of skew. Its clock paths were walked in the final database with
the final SPEF at SS (a scratch script outside the repository, 4 threads),
for every flop later than 545 ps and for every clock pin whose wire took
more than 15 ps:

- all 443 flops later than 540 ps sat behind a synthesized fine gate, an
  ICGx1 in RVT, which took 41 to 56 ps into the root buffer of its own
  sub-tree: the frame queue's and the ray intake's write gates, and two
  copies of a setup-lane gate that drive 16-way sub-trees;
- one leaf buffer of the intake tree, ``clkbuf_leaf_1_intake_clk`` at
  y = 184.4 um, fed eight of those write gates 65 to 144 um north, by the
  frame queue; the wire to the two farthest took 55.6 ps (390.4 ps at the
  buffer, 446.1 ps at ``_071321_/CLK``), and ``tags[30]`` then followed
  at 576.4 ps.

The slow Liberty gives ICGx5 in LVT about 27 ps at the same load and slew
(ICGx1 in RVT about 53 ps). Commit d08c822 changes the tree stage twice:
every fine gate (ICGx1 in RVT) becomes ICGx5 in LVT before the tree is
built, and after the tree builder, a gate more than 40 um from the tree
buffer that drives it moves, with that buffer's other far gates within
30 um of it, onto a buffered line from the buffer's input net (BUFx12f
every 60 um at most). The stage's log::

   gave 300 fine clock gates more drive
   fed 10 far clock gates from 8 lines of their own
   top flops at 435.2 to 506.4 ps, mean 459.4 ps at ss
   tile clock pins at 278.2 to 286.5 ps at ss
   root step 0: top flops at 440.0 to 511.2 ps, tile pins at 278.2 to 286.5 ps, tile flops at 536.7 to 573.6 ps (flat), middles -79.6 ps apart, window 133.6 ps
   root step 1: top flops at 461.7 to 533.0 ps, tile pins at 241.6 to 249.9 ps, tile flops at 500.1 to 537.0 ps (flat), middles -21.2 ps apart, window 75.2 ps
   root step 2: top flops at 487.3 to 558.6 ps, tile pins at 241.6 to 249.9 ps, tile flops at 500.1 to 537.0 ps (flat), middles 4.4 ps apart, window 71.2 ps
   4_cts_tree: 11058 flops at ss clk, insertion 485.4 to 559.5 ps (mean 511.4), skew 74.1 ps, within the 595/100 ps budget

and after the stage's repair::

   4_cts: 11058 flops at ss clk, insertion 482.8 to 560.9 ps (mean 509.3), skew 78.1 ps, within the 595/100 ps budget
   4_cts: 11058 flops at ff clk, insertion 290.0 to 354.2 ps (mean 313.4), skew 64.2 ps, within the 595/100 ps budget
   4_cts: worst hold 5.7 ps at ss
   4_cts: worst hold 3.0 ps at ff
   4_cts: 1751 tree buffers, 5707 hold buffers
   4_cts: WNS -4.0 ps, TNS -4.0 ps at ss

(``THREADS=14 make cts-top``, 25 minutes; the tiles' pins at 243.9 to
257.8 ps at SS after repair.)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the tree stage, SS, placement estimates
     - Attempt 19 (9c88906)
     - Attempt 20 (d08c822)
   * - Top flops after the leaf balance
     - 470.2 to 557.5 ps
     - 435.2 to 506.4 ps
   * - Window across both levels after the root balance
     - 87.3 ps
     - 71.2 ps
   * - Top flops after repair
     - 491.8 to 584.2 ps, 92.4 ps
     - 482.8 to 560.9 ps, 78.1 ps
   * - Hold buffers of the stage's repair
     - 7,149
     - 5,707
   * - Setup after the stage's repair
     - -39.6 ps
     - -4.0 ps

The gated branches are now about 50 ps shorter, so the root balance put two
delays ahead of the top's tree instead of one. The routed figures are in
`second-rebuild`_.

.. image:: kickapoo_rti_clock_tree.png
   :width: 260

.. _second-rebuild: second-rebuild.rst

Attempt 21: the SRAM pairs further in, stopped before routing
-------------------------------------------------------------

The third build from an empty folder (``THREADS=14 make signoff`` in a
fresh clone, `third-rebuild`_) placed the top with the spine's SRAM pairs
4.32 um further in (88de64b, for the tile repeaters) and ran the tree stage
at 4dd4689, whose tree scripts are attempt 20's. Its balance::

   fed 15 far clock gates from 10 lines of their own
   top flops at 446.6 to 561.0 ps, mean 476.8 ps at ss
   root step 0: top flops at 451.4 to 565.8 ps, tile pins at 277.8 to 286.1 ps, tile flops at 536.3 to 573.2 ps (flat), middles -46.1 ps apart, window 121.7 ps
   after 0 root delays: top flops at 481.6 ps on average
   4_cts_tree: 11058 flops at ss clk, insertion 452.0 to 561.7 ps (mean 479.4), skew 109.6 ps, over the 595/100 ps budget

and after the stage's repair::

   4_cts: 11058 flops at ss clk, insertion 450.4 to 560.8 ps (mean 477.5), skew 110.4 ps, over the 595/100 ps budget
   4_cts: worst hold 5.2 ps at ss
   4_cts: worst hold 0.9 ps at ff
   4_cts: 1824 tree buffers, 5635 hold buffers
   4_cts: WNS -25.5 ps, TNS -229.7 ps at ss

The root balance could not delay the top's tree, since its latest flop
would pass 580 ps. The tree's own file (``4_cts_tree_clock_tree.txt``) put
the 200 or so flops later than 530 ps in the north of the spine, at y = 250
to 331 um, all under setup's leaf buffers there. A timing path to the
latest, ``u_setup.g_lane[0].u_lane.point[0][134]`` (``report_checks`` on
the stage's ``4_cts.odb`` with placement parasitics, a scratch script
outside the repository), read::

   291.8 ^ clkbuf_1_1_0_setup_clk/Y (BUFx12f_ASAP7_75t_L)   fanout 10, 56.4 fF
   425.1 ^ clkbuf_leaf_3_setup_clk/Y (BUFx8_ASAP7_75t_L)    133.3 ps, its input wire included

Setup's level-1 buffer ``clkbuf_1_1_0_setup_clk`` stood at (115.1, 223.2)
um and fed ten loads on one net, four of them leaf buffers 82 to 125 um
north (by the database: ``clkbuf_leaf_4_setup_clk`` 125.0 um,
``clkbuf_leaf_1`` 115.7, ``clkbuf_leaf_3`` 95.9, ``clkbuf_leaf_2`` 81.6).
The tree builder buffers the branches of its own H-tree, not the wire from
a branch buffer to its cluster's leaf buffers. The stage was stopped as
routing began, and the tree changed (attempt 22).

.. image:: kickapoo_rti_clock_tree_4dd4689.png
   :width: 260

Attempt 22: far tree buffers on lines of their own
--------------------------------------------------

Commit 4f90a38 treats the tree builder's buffers as the far clock gates of
attempt 20: a tree buffer more than 40 um from the buffer that drives it
moves, with that buffer's other far loads within 30 um of it, onto a
buffered line of its own (BUFx12f every 60 um at most) from that buffer's
input net. The stage's balance on the same placement::

   fed 15 far clock gates and 58 far tree buffers from 37 lines of their own, 0 emptied buffers removed
   top flops at 454.1 to 531.6 ps, mean 479.0 ps at ss
   root step 0: top flops at 458.9 to 536.4 ps, tile pins at 277.8 to 286.1 ps, tile flops at 536.3 to 573.2 ps (flat), middles -57.1 ps apart, window 114.3 ps
   root step 1: top flops at 480.7 to 558.2 ps, tile pins at 241.6 to 249.9 ps, tile flops at 500.1 to 537.0 ps (flat), middles 0.9 ps apart, window 77.5 ps
   after 1 root delays: top flops at 505.7 ps on average
   4_cts_tree: 11058 flops at ss clk, insertion 476.5 to 556.7 ps (mean 503.5), skew 80.2 ps, within the 595/100 ps budget

and after the stage's repair::

   4_cts: 11058 flops at ss clk, insertion 475.1 to 555.3 ps (mean 501.5), skew 80.3 ps, within the 595/100 ps budget
   4_cts: 11058 flops at ff clk, insertion 290.0 to 358.8 ps (mean 307.8), skew 68.8 ps, within the 595/100 ps budget
   4_cts: u_tile_0/clk at ss clk 250.8 ps, within 336 ps
   4_cts: worst hold 8.2 ps at ss
   4_cts: worst hold -11.6 ps at ff
   4_cts: 1824 tree buffers, 5617 hold buffers
   4_cts: WNS -25.6 ps, TNS -192.0 ps at ss

(``THREADS=14 make signoff``, 24 minutes for the stage; the tiles' pins at
242.4 to 258.2 ps at SS after repair.)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At the tree stage, SS, placement estimates
     - Attempt 20 (d08c822)
     - Attempt 21 (4dd4689)
     - Attempt 22 (4f90a38)
   * - Top flops after the leaf balance
     - 435.2 to 506.4 ps
     - 446.6 to 561.0 ps
     - 454.1 to 531.6 ps
   * - Root delays; window across both levels
     - 2; 71.2 ps
     - 0; 121.7 ps
     - 1; 77.5 ps
   * - Top flops after repair
     - 482.8 to 560.9 ps, 78.1 ps
     - 450.4 to 560.8 ps, 110.4 ps
     - 475.1 to 555.3 ps, 80.3 ps
   * - Hold after repair, SS / FF
     - +5.7 / +3.0 ps
     - +5.2 / +0.9 ps
     - +8.2 / -11.6 ps
   * - Setup after repair
     - -4.0 ps
     - -25.5 ps
     - -25.6 ps

The setup misses after the tree are input-port paths into the intake
(``ray_valid`` to the frame queue's count and to the intake's leaf gates),
whose budgets follow the tree; the routing and repair stages take them on.
The hold miss at FF is left to the routing stage's hold repair.

.. image:: kickapoo_rti_clock_tree_4f90a38.png
   :width: 260

.. _third-rebuild: third-rebuild.rst
