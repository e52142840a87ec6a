Fifth clean rebuild (cluster header fix)
========================================

The cluster intake took a cluster header that cut the last cluster of the
only waiting group while no other group had been accepted. A core reset
before the next group's header then lost the header, the next group waited
for clusters that were checked against it and discarded, and the block
answered nothing more until the next core reset. At 7636735 the frame queue
reports when it holds a single group, and ``clu_ready`` falls for a header
beat while the body in progress is that group's last cluster, so the header
waits at the port until the next group is accepted. ``clu_ready`` now
depends on bit 127 of ``clu_data`` in the same cycle. The tile's RTL is
unchanged.

Bench
-----

The ``mismatch`` run goes on with two parts at full rate (bb2e805): group
0x01's only cluster is cut after five of its 13 body beats by the header of
group 0x02's cluster before group 0x02's header is sent, and the second
time a core reset comes while the header waits. The case rides in an
existing run because sign-off allows twelve bench runs. On the RTL before
the fix (58e5be9), built by hand from sign-off's command lines::

   ERROR [4118.6 ns] cluster header c0947241e0d000000000000000000000 accepted while no group waits for clusters
   ERROR [4839.0 ns] cluster header c0947241e0d000000000000000000000 accepted while no group waits for clusters
   ERROR [8932.1 ns] watchdog: no transfer on any port for 4213 cycles
   BENCH FAIL: 5 errors in mismatch

It fails the same way at 16 and 48 rays per group. On bb2e805,
``signoff run --only design,bench,coverage,mutants``::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (lines 100%, branches 99.647%)
   PASS  mutants      2 of 2 items passed      (29 of 30; control 20 of 20)

The one surviving mutant holds a tile root gate's test enable at 1, which
the idle clock-gate unit test catches.

Build
-----

``THREADS=12 make signoff`` runs in a fresh clone of 7636735 outside the
project's checkout, from an empty build folder, started at 22:16 UTC.

The tile's figures equal those of every earlier build (WNS 56.8 ps on global
routes, 98.0 ps and hold +5.8 ps at FF on extracted wires, nothing to
repair). Sign-off, run from the project's checkout at bb2e805 on these
views, with the lock compared::

   SIGNOFF PASS rti_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its recorded figures are unchanged in ``runs/signoff.csv``.

The top synthesizes to 72,193 cells without buffers and ties (72,175
before the fix). Floorplan and placement::

   free row area 23016 um2, starting utilization 45.4% with scan flops
   3_place: WNS -2.4 ps, TNS -2.4 ps at ss
   3_place: 77748 cells, LVT 50.0%, RVT 50.0%, SLVT 0.0%

The tree stage::

   4_cts: 11058 flops at ss clk, insertion 476.0 to 537.9 ps (mean 502.3), skew 61.9 ps, within the 595/100 ps budget
   4_cts: worst hold 4.9 ps at ss
   4_cts: worst hold 0.9 ps at ff
   4_cts: 1784 tree buffers, 5818 hold buffers
   4_cts: WNS -44.8 ps, TNS -2715.1 ps at ss

The worst paths run from ``ray_valid`` into the enables of the cluster
intake's leaf clock gates, as in every earlier build (-25.6 ps there). The
routing stage began at 23:29; its repair on global routes found 201 setup
and 2,647 hold endpoints.

The new path from ``clu_data[127]`` to ``clu_ready`` has 183 ps of the
cycle between the two 380 ps budgets, less 30 ps of setup uncertainty. On
the tree stage's database with placement estimates it met by 10.7 ps at SS
(report_checks by hand): 142.4 ps through the input buffer, an AND3, a
NAND2, an AND2 and the output buffer. The repair stage holds inputs 20 ps
tighter than the SDC for the sake of flat timing, whose later reference
does not move a path from port to port, so that stage reads this path 20
ps worse than sign-off does.

Global routing after the repair on global routes::

   5_route: global route overflow 0 after repair
   5_route: WNS -20.8 ps at ss on global routes
   5_route: worst hold 10.7 ps at ss on global routes
   5_route: worst hold 3.7 ps at ff on global routes

The hold repair on global routes inserted 2,502 buffers for 2,647
endpoints; its log was in the first iteration at 23:49 and at the full
global route that follows it at 00:03, against about 100 minutes for the
same step in the third build. Why it ran so much faster here was not
looked into.
Detailed routing began at about 00:20 (23,164 markers after its first
pass).

Detailed routing passed 23,164, 2,394, 1,512, 54, 19, 19 and 0 markers and
wrote ``5_route.odb`` at 01:36, 2 hours 7 minutes after the stage began
(3 hours 11 minutes in the fourth build)::

   5_route: 0 DRC violations after detailed routing
   5_route: 0 antenna violations on detailed routes

``kickapoo_rti_route_7636735.png`` is drawn from that database with
``flow/picture.tcl`` and ``flow/picture.py`` (500 pixels wide), before the
repair stage. The repair stage began at 01:40.

The repair stage, with the two changes of 4c72953 and 879ffd5 (WNS is
against inputs held 20 ps tighter)::

   5_eco_before: WNS -38.1 ps at ss
   5_eco_before: worst hold 10.8 ps at ss
   5_eco_before: worst hold -13.5 ps at ff
   5_eco_before: clk at flops 453.6 to 559.0 ps at ss, skew 105.4 ps
   5_eco: 170 cells swapped to another Vt (151 slower for hold, 1 more swapped back)
   5_eco_swap_after: worst hold -2.8 ps at ff
   5_eco: 14 clock pins on clknet_2_3__leaf_intake_clk_regs over 70 ps at ss, with those over 50 ps, get 1 buffers
   5_eco: 10 clock pins on clknet_2_2__leaf_intake_clk_regs over 70 ps at ss, with those over 50 ps, get 1 buffers
   5_eco: 6 clock pins on net11055 over 70 ps at ss, with those over 50 ps, get 1 buffers
   5_eco: 11 leaves clocked later
   5_eco: 40 buffers and inverters over 300 ps of slew at ss upsized
   5_eco: 450 scan inputs under 10 ps of hold get a delay buffer
   5_eco: 1165 clock nets keep their wires
   5_eco: 575 new or resized cells; 89129 signal nets freed for routing, all but the clock nets kept

The scan inputs' delay buffers stand beside flops, and a clock net with a
cell beside a changed cell is routed again, so 1,165 clock nets kept their
wires against 2,192 in the fourth build. Routing them again is what the
fourth build's change of 07db742 avoided, so this trades clock slew against
the hold of the shift paths; the routed result decides it.

The repair stage's detailed routing passed 23,128 markers after its first
pass (15,051 in the fourth build, which kept more clock wires) and was in
its second pass at 02:50, at 6,624 markers with 80% done and 34 GB in use.
The session stopped before it ended. The build folder kept
``5_route.odb``, and the next session ran the repair stage again from it.

Repair stage, routed
--------------------

The next session pulled the clone to cffa959 (records only after 879ffd5)
and ran ``THREADS=12 make signoff`` at 03:36. The tile's repair stage ran
again, since its script had changed after the tile's build, and found
nothing to repair (WNS 98.0 ps, hold +5.8 ps at FF); its later stages and
views kept their content. The top's repair stage ran from ``5_route.odb``
for 6,483 s (1 h 48 min). Its placement repair came out as in the stopped
run but for two cells (577 new or resized cells and 89,131 nets freed,
against 575 and 89,129), at the same thread count. Its detailed routing
took 83 min and passed 15,495, 1,712, 1,162, 75, 8, 7, 7 and 0 markers,
with a peak of 36.0 GB::

   5_eco: 0 DRC violations after detailed routing
   5_eco: 0 antenna violations
   5_eco_after: WNS -35.8 ps at ss
   5_eco_after: worst hold 13.4 ps at ss
   5_eco_after: worst hold -0.4 ps at ff
   5_eco_after: clk at flops 463.2 to 558.3 ps at ss, skew 95.0 ps
   5_eco: 75 clock gates swapped to a faster Vt for their enables' setup
   5_eco: 81 cells swapped to another Vt (2 slower for hold, 0 more swapped back)
   5_eco_last_after: WNS -26.2 ps at ss
   5_eco_last_after: worst hold 10.1 ps at ss
   5_eco_last_after: worst hold 2.7 ps at ff
   5_eco: the last Vt swaps kept, with every routed wire

The balance stage (197 s) swapped 17 clock drivers of short input paths
one Vt slower (WNS -0.2 ps at SS, against the SDC's budgets; hold +2.2 ps
at FF; window 95.0 ps), and the finishing stage read WNS -0.8 ps and hold
+10.1 ps at SS, WNS 82.9 ps and hold +2.3 ps at FF on its extraction. The
GDS and the three views of the top followed.

Sign-off of that top
--------------------

The clone's own sign-off compares no lock, so the make was stopped when it
reached sign-off, and both levels were signed off from the checkout at
cffa959 with the lock (``signoff run ... --record``, the tile with ``-j 3``
and the top with ``-j 9`` side by side, at 05:37)::

   SIGNOFF PASS rti_tile: 27 passed
   SIGNOFF FAIL kickapoo_rti (not signed off): 26 passed; failed: slack, clocks, levels
   FAIL  slack   fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
                 fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
   FAIL  clocks  fail slew/shift/TT: 63.076 ps (at most 60), u_core_reset_sync.u_pin_sync.q$_SDFF_PN0_/CLK; 4 of 11195 pins over
                 fail slew/func/TT: 63.076 ps (at most 60), u_core_reset_sync.u_pin_sync.q$_SDFF_PN0_/CLK; 4 of 11195 pins over
   FAIL  levels  fail rti_tile: no run of its own has judged this GDS

- Hold is met at every corner in both modes: the sign-off figure is
  +2.64 ps (``hold_slack_ns`` 0.00264), setup +0.006 ps. The scan inputs'
  delay buffers of 4c72953 closed the fourth build's shift-path miss, so
  the two hold rows of ``signoff/pending`` were removed.
- ``levels`` read the tile's sign-off while the tile's run, started at the
  same time, had emptied its folder; the top's ``power_mw`` of 66.031 in
  that run leaves out the tiles for the same reason. The top is signed off
  after the tile from here on.
- Clock slew: four register clock pins over 60 ps at TT, none of them the
  fourth build's. A session with TT loaded on ``6_final.odb`` and its SPEF
  read the same figures and named the nets: the core reset synchronizer's
  three flops hang on an upper tree net, ``clknet_3_2_0_clk_regs``, whose
  BUFx12f driver stands 68 um away (driver slew 22.9 ps, 63.1 ps at the
  flops at TT, 68.7 ps at SS), and ``u_merge.bank_triangle[253]`` is at the
  far end of the leaf net ``clknet_1_0__leaf__016526_`` (driver slew 12.5
  ps, 60.0 ps at TT). Their slew is the wire's, nearly the same at TT as at
  SS, so the repair stage's limit of 70 ps at SS passed them. The 13 ray
  intake flops of the fourth build's miss are under the limit in this
  build.

Sign-off of the top as built
----------------------------

With the hold rows removed and the clock slew rows set to this build's
pins (027f3f7), the top was signed off again after the tile's run, from
the checkout with the lock (``-j 10``, 07:01 to 07:29)::

   SIGNOFF OPEN kickapoo_rti (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================================
Figure (sign-off)              Value
=============================  ==========================================
setup, func, SS / TT / FF      +0.006 / +62.0 / +82.9 ps
hold, func and shift           +10.1 (SS) / +9.4 (TT) / +2.6 (FF) ps
port skew                      39.5 ps
clock slew at TT               63.076 ps, 4 of 11,195 pins (open)
power on the workload, TT      147.3 mW with the tiles
static IR drop                 1.313% (9.19 mV)
wire                           6.6813e+05 um, 0 router violations
cells (synthesis)              75,710; all levels 235,763
=============================  ==========================================

The own checks on the same views (``make -k own-checks STA_THREADS=3
POWER_THREADS=3``, 07:02 to 07:29):

- ``floorplan-final``: pass on both levels (top 45.5% at the floorplan, 160
  repeaters, farthest 13.4 um from its tile pins).
- ``scan-shift``: pass, 23,795 of 23,795 flops over 9 top chains and 1,575
  over 4 in the tile. ``xstate``: pass.
- ``flat-sta``: FAIL, setup -14.7 ps at SS in func (TNS -450.8 ps, 44
  endpoints), all on the enables of the cluster intake's leaf clock gates
  (``u_intake_gate.u_cell_leaf_*/ENA``), the known cause from
  ``ray_valid``; hold +10.1, +9.4 and +4.7 ps at SS, TT and FF.
- ``clock-tree``: FAIL, skew 101.2 ps at SS against 100 (463.2 ps at
  ``u_setup.u_fetch.offer_bias_constant[5]`` to 564.5 ps at a flop in tile
  4), 91.6 ps at TT, 84.1 ps at FF; insertion at most 564.5 ps against
  595; tile pins 233.3 to 271.4 ps at SS. The balance stage estimated the
  window at 95.0 ps: it puts the tiles' flops 6.2 ps earlier than flat
  timing does on this build.
- ``vt-share``: pass, SLVT 0.17% of 268,118 cells. ``power-ratio``: pass,
  1.42% (1.697 over 119.356 mW).

Clock slew at SS and TT
-----------------------

Sessions with one corner loaded each read every register clock pin of the
final database (``6_final.odb`` with its SPEF): all 11,058 flop clock pins
read 1.8 to 13.0 ps more at SS than at TT. The four pins over 60 ps at TT
read 68.7, 68.7, 68.6 and 61.8 ps at SS; 5 pins are over 60 ps at SS, 3
over 62 and none over 70. So a limit of 60 ps at SS in the repair stage
takes those four and one more, where 70 ps took none. The repair stage
now holds 60 ps at SS. Its placement repair with that limit was run on a
copy of ``5_route.odb`` up to its routing (``ECO_STOP_BEFORE_ROUTE=1``,
12 threads, in a scratch folder, 07:31 to 07:40). It judges the slew on
the extracted wires of the first routing, before the nets are routed
again::

   5_eco: 5 clock pins on clknet_3_2_0_clk_regs over 60 ps at ss, with those over 50 ps, get 2 buffers
   5_eco: 10 clock pins on clknet_2_2__leaf_intake_clk_regs over 60 ps at ss, with those over 50 ps, get 1 buffers
   5_eco: 14 clock pins on clknet_2_3__leaf_intake_clk_regs over 60 ps at ss, with those over 50 ps, get 1 buffers
   5_eco: 6 clock pins on net11055 over 60 ps at ss, with those over 50 ps, get 1 buffers
   5_eco: 10 clock pins on clknet_1_0__leaf__016526_ over 60 ps at ss, with those over 50 ps, get 2 buffers
   5_eco: 7 buffers for clock slew
   5_eco: 448 scan inputs under 10 ps of hold get a delay buffer
   5_eco: 1159 clock nets keep their wires
   5_eco: 578 new or resized cells; 89138 signal nets freed for routing, all but the clock nets kept
   5_eco_placed: WNS 3.3 ps at ss
   5_eco_placed: worst hold 14.4 ps at ss
   5_eco_placed: worst hold 5.1 ps at ff
   5_eco_placed: clk at flops 463.2 to 559.0 ps at ss, skew 95.8 ps

The two nets of this build's slow pins now get buffers (4 of the 7,
against 3 buffers on the other three nets with the limit of 70 ps).

The limit of 60 ps, routed
--------------------------

``THREADS=12 make signoff`` in the build clone at f9a281d ran the repair
stage again from the same ``5_route.odb`` (09:20 to 11:24 UTC). Its
placement repair matched the trial above. Detailed routing took 105
minutes (23,189 markers after the first pass, 2,290 after the second, 0
after the stubborn-tile passes; peak 35.2 GB)::

   5_eco_after: WNS -37.7 ps at ss
   5_eco_after: worst hold 13.4 ps at ss
   5_eco_after: worst hold -8.7 ps at ff
   5_eco_after: clk at flops 464.1 to 558.4 ps at ss, skew 94.3 ps
   5_eco: 76 clock gates at a faster Vt broke hold or skew, swapped back
   5_eco: 15 cells swapped to another Vt (10 slower for hold, 1 more swapped back)
   5_eco_last_after: worst hold -4.8 ps at ff
   5_balance: 76 clock gates one Vt faster for their enables
   5_balance: 17 clock drivers of short input paths one Vt slower, held-input figure -28.0 to -22.4 ps
   5_balance_after: WNS -2.4 ps at ss
   5_balance_after: worst hold -4.8 ps at ff
   6_final: WNS -3.0 ps, worst hold 9.9 ps at ss
   6_final: WNS 83.0 ps, worst hold -4.8 ps at ff

(The stage's WNS counts the inputs 20 ps tighter than the SDC; the balance
and finishing stages count the SDC's budgets.) Sign-off from the project's
checkout on this build, with the lock, ``--only timing`` and ``--only
clocks``, each in a folder of its own::

   FAIL  electrical   slew/func/SS: 1 pins over; worst place10073/Y 0.3252 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.002103 ns, ray_valid to u_intake_gate.u_cell_leaf_12/ENA; 14 of 24989 endpoints miss
                      hold/func/FF: -0.004758 ns, u_hit_writer.hit_data[35]$_SDFFCE_PN0P_/QN to u_merge.bank_cluster_id[499]$_DFFE_PP_/SI
                      hold/shift/FF: the same path
   OPEN  clocks       slew/func/TT: 77.44 ps (at most 60), cluster_read_bank$_DFF_P_/CLK; 1 of 11195 pins over
                      slew/shift/TT: the same pin

The four pins that the limit aimed at passed: the core reset
synchronizer's flops and ``u_merge.bank_triangle[253]`` read under 48 ps
at TT in a session with TT alone. The new misses came from the routing
that follows the repair:

- ``cluster_read_bank`` hangs on the upper tree net
  ``clknet_3_6_0_clk_regs``, 106 um from its driver. The net kept its
  wire (the same 3,571 ohm in both extractions), but its wire capacitance
  rose from 18.3 to 23.9 fF once the signal nets beside it were routed
  again, and the pin went from 54.4 ps at SS on the stage's extraction of
  the first routing to 83.4 ps at SS and 77.4 ps at TT.
- ``u_merge.bank_cluster_id[499]`` was moved to one of the new clock slew
  buffers on ``clknet_1_0__leaf__016526_``. Its clock came 61 ps after
  the launching flop's at FF, and its SI pin, which had more than 10 ps of
  hold before routing, read -4.8 ps after. Its two hold buffers were
  already RVT, and the launching flop's setup to the hit data output left
  no room for a slower Vt.
- ``place10073/Y`` read under 300 ps at SS before routing, so the stage
  did not upsize it.
- Setup read -2.1 ps on the same leaf-gate enables that read +0.006 ps
  in the build of 70 ps, after the last swaps had found no clock gate to
  swap.

The stage at bd4d915 adds a rule for each: a register clock pin more than
64 um from its driver gets a buffer whatever its slew (on the first
routing's extraction every register clock pin farther than 61 um already
got a buffer from the slew rules, ``cluster_read_bank`` excepted; the
farthest that none took, ``u_intake.u_ray_intake.slot[2]`` at 60.9 um,
read 48.2 ps at TT after routing),
scan inputs of flops moved to a clock slew buffer keep 25 ps of hold
instead of 10, and buffers and inverters over 280 ps at SS are upsized
instead of over 300.

What was not kept
-----------------

A tighter window in the repair and balance stages (93 ps at SS in place of
96, to keep 7 ps of the 100 ps limit for the 6.2 ps by which the own
clock-tree check read the tiles' flops later than their estimate) was run
the same way up to the repair stage's routing (10 threads, 07:43 to
07:54). It clocked 44 leaves later instead of 11, and 519 scan inputs got a
delay buffer instead of 448; 1,029 clock nets kept their wires instead of
1,159, and the stage's own window came out at 98.8 ps (460.2 to 559.0 ps)
against 95.8 with 96. It was not kept. Tiles 0 and 4, whose clock pins the
top's tree reaches at 85 to 87 ps of slew at TT, clock their flops up to
293.1 ps after the pin against 281.4 to 288.0 ps in the other tiles; that
slew, from the tree stage's tile H-tree, is the cause to look at.


A repair on the routed database itself, with buffers for the last hold
misses and slow clock pins and only their nets routed again, was tried on
a copy of the tile's routed database with the margins raised so that 27
hold endpoints qualified (4 threads, in a scratch folder). Each detailed
routing attempt worked over the whole block (about 6 minutes a pass): the
first stopped in its third pass with DRT-1231 on a neighbour's SI pin, and
the second, with that net freed and the new cells a site clear of their
neighbours, went from 207 to 166 to 170 markers and was stopped. On the top
that would cost hours, so the repair stage keeps routing every signal net
again, and the fixes were put ahead of that routing instead.

A clock slew stage on the routed top, between the balance stage and
finishing, was tried on a copy of ``5_balance.odb`` in a scratch folder
(6 threads, 06:03). It loaded TT beside SS and FF, extracted the database
again, and was meant to give the register clock pins over 57 ps at TT, with
the other pins of their net over 50 ps within 15 um, an LVT BUFx4f at their
centre; only the new cells were legalized and only their nets were freed.
It read each pin's slew with ``get_property slew_max``, which with several
corners loaded gives the slowest corner's, so its figures labelled TT below
are SS figures (68.7 ps for the reset synchronizer's flops, as a session
with SS alone read on the final database), and it chose pins over 57 ps at
SS::

   5_slew_before: WNS -0.6 ps at ss
   5_slew_before: worst hold 2.2 ps at ff
   5_slew_before: 5 register clock pins over 60 ps at tt, worst 68.7 ps
   5_slew: clock_slew_routed_0 on clknet_3_2_0_clk_regs takes 3 clock pins
   5_slew: clock_slew_routed_1 on clknet_2_0__leaf_intake_clk_regs takes 11 clock pins
   5_slew: clock_slew_routed_2 on clknet_1_0__leaf__016526_ takes 2 clock pins
   5_slew: clock_slew_routed_3 on clknet_1_0__leaf__016526_ takes 8 clock pins
   5_slew: 4 buffers; 7 nets routed again

Detailed routing worked over the whole block as in the tile's trial
above: 1,380 markers after its first pass (36 min, 31 GB) and 1,315 after
its second (29 min). It was stopped at 07:01 as not converging, and the
script is not in the tree. The top was signed off as built, with the four
pins in the pending rows.

A hold repair on global-route parasitics written to SPEF and read back was
tried on the tile to avoid the incremental global routes: the read-back
parasitics put hold 9 ps worse at SS than the estimate they came from
(-3.8 against +5.5 ps), and the top's hold repair on global routes took
minutes in this build, so it was not pursued.

The repair stage of bd4d915, routed
-----------------------------------

``THREADS=12 make`` in the build clone at bd4d915 ran the repair stage
again from the same ``5_route.odb`` (11:49 to 13:25 UTC; detailed routing
78 minutes, peak 35.5 GB), then the balance and finishing stages, the GDS
and the three views::

   5_eco: 1 clock pins on clknet_3_6_0_clk_regs over 60 ps at ss or 64 um from their driver, with those over 50 ps, get 1 buffers
   5_eco: 8 buffers for clock slew
   5_eco: 89 buffers and inverters over 280 ps of slew at ss upsized
   5_eco: 470 scan inputs under 10 ps of hold (25 ps on flops moved to a clock slew buffer) get a delay buffer
   5_eco: 1107 clock nets keep their wires
   5_eco: 650 new or resized cells; 89213 signal nets freed for routing, all but the clock nets kept
   5_eco: 0 DRC violations after detailed routing
   5_eco_after: WNS -33.7 ps at ss
   5_eco_after: worst hold -1.8 ps at ff
   5_eco: 77 clock gates swapped to a faster Vt for their enables' setup
   5_eco_last_after: WNS -23.9 ps at ss
   5_eco_last_after: worst hold 3.1 ps at ff
   5_balance: 17 clock drivers of short input paths one Vt slower, held-input figure -23.9 to -18.4 ps
   5_balance_after: WNS 1.6 ps at ss
   5_balance_after: clk at flops 465.5 to 558.6 ps at ss, skew 93.2 ps
   6_final: WNS 1.0 ps, worst hold 7.9 ps at ss
   6_final: WNS 82.9 ps, worst hold 2.4 ps at ff

Sign-off from the project's checkout at 95156e1, with the lock, after the
tile's (``SIGNOFF PASS rti_tile: 27 passed`` at f9a281d on the unchanged
tile views)::

   OPEN  clocks       14 of 16 items passed, 840 s
         fail slew/func/TT: 65.413 ps (at most 60), intake_reset_n$_DFF_P_/CLK; 2 of 11195 pins over
         fail slew/shift/TT: 65.413 ps (at most 60), intake_reset_n$_DFF_P_/CLK; 2 of 11195 pins over
   SIGNOFF OPEN kickapoo_rti (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes: setup +0.61 ps at SS, +62.1 at TT, +82.9 at FF;
hold +7.9, +8.9 and +3.1 ps in func and shift; port skew 39.3 ps; data
slew within 320 ps; power 147.4 mW; IR drop 1.31% (9.19 mV); 6.6798e+05
um of wire; DRC, LVS and the gate-level bench (24 of 24) pass.

The pins that the earlier attempts missed pass: ``cluster_read_bank`` now
has a buffer of its own, and the reset synchronizer's flops and the frame
merge flops read under 48 ps at TT. The two pins over the limit,
``intake_reset_n`` (65.4 ps) and ``setup_reset_n`` (65.0 ps), stay on
``clknet_3_6_0_clk_regs``, 47 and 43 um from its driver. They read 49.6
and 49.0 ps at TT on the build of 60 ps alone, where the net kept its
wire, and under 48 ps at SS on the first routing's extraction, so no rule
took them. Once ``cluster_read_bank`` left the net for its buffer, the
net's pins changed and it was routed again with the signal nets, and the
two came out 16 ps slower. The same had happened on the fourth build
(``clknet_2_3__leaf_intake_clk_regs``), which is why pins over 50 ps on a
net that loses pins go with them; these two were under 50.

Four attempts on this routed database have now missed the clock slew
limit, each on pins that the one before had passed: 70 ps at SS (4 pins
up to 63.1 ps), the stage on the routed database (stopped, not
converging), 60 ps at SS (1 pin at 77.4 ps, with hold, setup and data
slew misses) and 60 ps with the 64 um rule (these 2 pins). The stage judges
clock slew on the wires of the first routing, before every signal net is
routed again beside the kept clock wires; what limits it is that reading,
not the limit's value. The row in ``signoff/pending`` carries this
build's figures.

Own checks at 95156e1 on this build (``make -k own-checks STA_THREADS=2
POWER_THREADS=2``)::

   PASS floorplan-final (top and tile; 160 repeaters, farthest 13.4 um from their tile pins)
   PASS scan-shift: rti_tile 4 chains of 393 to 394 flops, 1575/1575 covered; kickapoo_rti 9 chains of 137 to 2958 flops, 23795/23795 covered
   PASS xstate: rti_tile cand_valid known in all 500 samples; kickapoo_rti clu_ready, ray_ready, hit_valid, ring_out_valid known in all 1617 samples
   FAIL flat-sta: setup slack -13.3 ps at ss func (limit 0)
   PASS clock-tree: ss insertion 564.9 ps, skew 99.4 ps, tile pin 271.8 ps; tt insertion 436.7 ps, skew 90.1 ps, tile pin 222.9 ps; ff insertion 363.1 ps, skew 82.6 ps, tile pin 195.1 ps
   PASS vt-share: SLVT 0.18% of 268142 cells over all levels (limit 32%), top 0.53%, tile 0.00%
   PASS power-ratio: idle 1.707 mW / full load 119.365 mW = 1.43% (limit 15%), 100.00% of pins annotated

The flat setup miss is on the same 46 leaf-gate enables from ``ray_valid``
(TNS -360.2 ps); flat hold is +7.9, +8.9 and +3.1 ps. The clock-tree skew
now passes (99.4 ps against 100), so its pending row was removed.

The comment on the 64 um rule in ``flow/eco.tcl`` was corrected after this
build (the farthest pins that no rule took stood 61 um away, not 66); the
script's code is unchanged, and a new ``make`` runs the stage again only
because its text changed.
