Fourth clean rebuild (release build)
====================================

The machine that held the third build's folder was replaced, and nothing
of it was left. Both levels are being built again from an empty build
folder with ``THREADS=14 make signoff`` in a fresh clone of the repository
outside the project's checkout, at commit 07db742, started at 06:19 UTC.
Against the third build's scripts (6cb82ca), two stages changed:

- the top's balance stage (``flow/balance.tcl``, after the repair stage),
  which the third build ran only as a scratch trial;
- the repair stage's full routing of the top keeps the wires of every
  clock net whose pins are unchanged and none of whose cells changed or
  stands within 2 um of a changed cell (07db742), and its buffers for clock
  slew now take register clock pins over 70 ps at SS, not 75 ps. The third
  build's sign-off found 18 clock pins at 65 to 71.2 ps against 60 ps at
  TT after that routing had freed the clock nets too
  (`third-rebuild`_, "What the views of that result failed"); at b6afbb4
  every register clock pin under 72 ps at SS met 60 ps at TT.

Logs are in ``build/<level>/logs``.

.. _third-rebuild: third-rebuild.rst

Tile
----

Synthesis, floorplan, placement, the tree stage, routing (on 14
threads), the repair stage, the final stage and the three timing views
(one session a corner) ran in 23 minutes, from 06:19 to 06:42. Every
figure equals those of the earlier clean rebuilds::

   3_place: WNS 146.6 ps, TNS 0.0 ps at ss
   4_cts: 1575 flops at ss clk, insertion 264.2 to 289.7 ps (mean 275.2), skew 25.4 ps, within the 330/35 ps budget
   4_cts: 210 tree buffers, 689 hold buffers
   5_route: WNS 56.8 ps at ss on global routes
   5_route: 0 DRC violations after detailed routing
   5_eco_before: WNS 98.0 ps at ss
   5_eco_before: worst hold 5.8 ps at ff
   5_eco_before: clk at flops 256.8 to 285.4 ps at ss, skew 28.6 ps
   5_eco: timing, skew, clock slew and the electrical limits met on extracted wires, nothing to repair
   6_final: WNS 98.0 ps, worst hold 18.4 ps at ss
   6_final: WNS 424.2 ps, worst hold 5.8 ps at ff

Top
---

Synthesis gave 72,175 cells without buffers and ties, as before; the
floorplan::

   die 212.976 x 340.740 um, core 208.656 x 336.420 um, spine 86.292 um, SRAMs in the spine
   free row area 23016 um2, starting utilization 45.4% with scan flops

A trial of the kept clock wires
-------------------------------

Before the top reached its repair stage, a scratch session on a copy of
the tile's routed database (``5_route.odb`` of this build) freed the wires
of every signal net but the 231 clock nets (22,351 nets), then ran pin
access, the incremental global route and detailed routing as the repair
stage does, on 4 threads. It converged in 20 minutes (2,159, 206, 105, 2
and 0 markers), and none of the 231 clock nets' wires changed length. A
second scratch session checked which clock nets the repair stage would
free after a change: with a new buffer placed beside a flop and one flop's
clock pin moved to a new net, it freed the net that lost the pin, the new
net and the four clock nets of the cells beside the buffer, and kept the
other 226. Its first version counted every cell within 2 um in any
direction as beside a change (up to seven rows above and below); it now
takes 2 um in the row and 0.3 um across, the rows above and below.

Placement gave the same figures as the third build (``3_place: WNS -17.5
ps, TNS -543.6 ps at ss``, 78,740 cells), and so did the tree stage::

   4_cts: worst hold 8.2 ps at ss
   4_cts: worst hold -11.6 ps at ff
   4_cts: 1824 tree buffers, 5617 hold buffers
   4_cts: WNS -25.6 ps, TNS -192.0 ps at ss

Routing began at 07:24. Its repair on the global routes found the same
394 slew misses and 220 setup endpoints, and 2,727 hold endpoints. Where
the hold repair spends its time (about 100 minutes in the third build,
while 13 of the 14 threads wait) was read from six stack samples of the
running process taken with gdb at 07:55: each sample was in the global
router (``grt::FastRouteCore::run``, in its congestion history and
overflow passes over the whole grid) under
``est::EstimateParasitics::updateParasitics``, called from
``rsz::RepairHold::makeHoldDelay``. Each hold buffer is followed by an
incremental global route of the nets that it touched, and each of those
walks the whole routing grid. A hold repair on placement estimates at the
tree stage, with a margin for the difference to global routes, and a
short pass on global routes would avoid most of it; that is a change for
a later build, not this one.

After the repair on global routes the figures equal the third build's::

   5_route: global route overflow 0 after repair
   5_route: WNS -15.3 ps at ss on global routes
   5_route: worst hold 13.4 ps at ss on global routes
   5_route: worst hold 6.2 ps at ff on global routes

Detailed routing passed 14,872, 1,866, 1,126, 33, 5, 5 and 0 markers
(peak about 34 GB) and wrote ``5_route.odb`` at 10:35, 3 hours 11 minutes
after the stage began::

   5_route: 0 DRC violations after detailed routing
   5_route: 0 antenna violations on detailed routes

The markers of the passes differ from the third build's (22,722, 2,430,
1,437, ...), and so the routed wires do: the repair stage, which began at
10:37, read against inputs held 20 ps tighter::

   5_eco_before: WNS -39.4 ps at ss
   5_eco_before: worst hold -3.5 ps at ss
   5_eco_before: worst hold -15.3 ps at ff
   5_eco_before: clk at flops 446.1 to 545.2 ps at ss, skew 99.1 ps
   5_eco_before: 9 slew and 0 capacitance misses
   5_eco: 167 cells swapped to another Vt (116 slower for hold, 1 more swapped back)
   5_eco_swap_after: WNS -16.8 ps at ss
   5_eco_swap_after: worst hold 2.1 ps at ss
   5_eco_swap_after: worst hold -8.4 ps at ff
   5_eco: not met after the Vt swaps; the repair goes on from the swapped database

against -37.1 ps before and -16.8 ps after the swaps in the third build.

The repair on the swapped database then ran as in the third build, with
the new limit for clock slew::

   5_eco: 3 clock pins on split_234_0_clk over 70 ps at ss get 2 buffers
   5_eco: 3 clock pins on net12386 over 70 ps at ss get 2 buffers
   5_eco: 14 clock pins on clknet_2_3__leaf_intake_clk_regs over 70 ps at ss get 2 buffers
   5_eco: 4 clock pins on clknet_1_1__leaf__016507_ over 70 ps at ss get 1 buffers
   5_eco: 7 buffers for clock slew
   5_eco_clock_slew: clk at flops 446.1 to 545.2 ps at ss, skew 99.1 ps
   5_eco: 12 leaves clocked later
   5_eco: 27 buffers and inverters over 300 ps of slew at ss upsized
   5_eco: 2192 clock nets keep their wires
   5_eco: 164 new or resized cells; 88660 signal nets freed for routing, all but the clock nets kept

The ray intake's leaf gate ``u_cell_leaf_5`` again could not be clocked
later for its input-port setup (16.7 ps needed, 15.6 ps of launch slack at
its flops). The detailed routing of the freed nets, with the kept clock
wires, began at about 10:56 and passed 15,051 markers after its first pass
(22,874 in the third build, which freed every net); it was still running
when this record was written at 11:35, and its result, the balance stage,
the views and sign-off are to come from the same build folder.

The end of the build
--------------------

The routing of the repair stage reached 0 markers (15,051, 1,796, 1,014,
46, 9, 8, 8, 0), and make ran on through the balance stage, the views and
sign-off in the clone, where sign-off compares no lock::

   5_eco_after: WNS -51.9 ps at ss
   5_eco_after: worst hold -1.5 ps at ff
   5_eco_after: clk at flops 444.2 to 544.3 ps at ss, skew 100.0 ps
   5_eco: 6 cells swapped to another Vt (0 slower for hold, 0 more swapped back)
   5_eco_last_after: WNS -23.4 ps at ss
   5_balance: 5 clock drivers of short input paths one Vt slower, held-input figure -12.2 to -7.3 ps
   5_balance_after: WNS 3.8 ps at ss
   5_balance_after: worst hold -1.5 ps at ff
   5_balance_after: clk at flops 448.7 to 544.3 ps at ss, skew 95.5 ps
   5_balance: 20 clock cells swapped; window met

(WNS in the repair stage is against inputs held 20 ps tighter; the balance
stage reads the SDC's own budgets.) Sign-off::

   SIGNOFF PASS rti_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL kickapoo_rti (not signed off): 26 passed; failed: slack; open: clocks
     fail hold/func/FF: -0.001486 ns, u_hit_writer.count[1][1]$_DFFE_PP_/QN to feeder_reset_n$_DFF_P_/SI; 1 of 24948 endpoints
     fail slew/func/TT: 66.255 ps (at most 60), u_intake.u_ray_intake.slot[4]$_SDFFE_PP0P_/CLK; 13 of 11195 pins over
     figures: setup_slack_ns=0.003829 power_mw=147.64 wire_length_um=6.7151e+05 synth_cells=75690 die_area_um2=72569

Keeping the clock wires took the clock slew from 18 pins at up to 71.2 ps
to 13 pins at up to 66.3 ps; it is not closed. One scan path misses hold
at FF by 1.5 ps. make stopped at the top's sign-off, so the own checks did
not run on these views, and sign-off was not run with the lock compared.
Both misses are in ``signoff/pending`` with their next steps.
