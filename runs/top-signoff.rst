Top to GDS and sign-off
=======================

Run: ``make gds-top`` from the placed top of commit da606fc with the tile's
views of the same commit, clock tree at commit 1531e21 and routing at
bd17802 (8 threads), then ``signoff run signoff/kickapoo_rti.toml -j 10
--record`` at commit e602bbb and the own checks (``make -k own-checks``).
The confirming runs after the fixes were ``--only
structure,crossings,equiv,rtl`` and ``--only rtl`` (``build/signoff/top_fix``
and ``top_fix_rtl``) on the same layout at commit e29dac3's configuration. Logs:
``build/kickapoo_rti/logs/{4_cts,5_route,6_finish,6_gds}.log``,
``build/signoff/kickapoo_rti`` and ``build/checks``.

``kickapoo_rti`` reached GDS with 0 router violations, and the first full
sign-off run lists every miss below. The top is not signed off::

   SIGNOFF FAIL kickapoo_rti (not signed off): 21 passed; failed: equiv, rtl,
   structure, crossings, slack, clocks, electrical; open: size

Clock tree
----------

The tree builder's first result put the top's registers at 865 to 1,274 ps
at SS, because it balanced them to the tiles' own insertion delay that their
timing views state. The tiles' clock pins were then taken off ``clk`` and
given a trunk of their own, and the balancer's delay chains on the ungated
register tree were trimmed. The built tree::

   4_cts: 10962 flops at ss clk, insertion 503.5 to 878.6 ps (mean 576.4), skew 375.1 ps
   4_cts: 10962 flops at ff clk, insertion 308.5 to 625.1 ps (mean 339.4), skew 316.7 ps
   4_cts: 137 flops at ss ring_clk, insertion 159.8 to 167.3 ps (mean 164.5), skew 7.5 ps
   4_cts: u_tile_0/clk at ss clk 285.3 ps, over 220 ps

The late registers are the ungated ones beside the tiles (``tile_reset_n``,
``tile_clock_enable``), which the tree builder served with sink wires of
111 um on average. The SRAMs hang on leaves of that tree and are clocked 120
to 294 ps after the registers' mean. Two further attempts were tried at the
tree stage and not kept: removing every delay chain on the ungated tree put
those registers at 256 ps (skew 394 ps), and adding delay buffers ahead of
early leaves (about 7,000 buffers) left 403 ps of skew, because single leaves
of the ungated tree span 280 ps.

Hold repair after the tree left -254 ps (SS) and -262 ps (FF), and setup
repair -148.5 ps at the unit clock gates' enables.

Routing
-------

Global routing had no overflow (M3 at 43.5%, 791,460 um). The repair on
global routes was skipped at -176.2 ps and -181.1 ps of hold. Detailed
routing converged to 0 violations from 12,714 after the first pass, in 1 h
50 min on 8 threads with a peak of 31 GB.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Finding
   * - lock, design, bench, coverage, mutants, gatesim, placement, grid, macros, parasitics, corners, constrained, exceptions, sdc, power, ir, routing, drc, lvs, levels, goals
     - pass
     - gate-level bench 24 of 24; mutants 96.7%, control 100%; power 145.59 mW on the workload (TT, each tile at its own 10.16 mW); IR drop 1.37% (limit 2%) over the M9 pins; 0 router violations, 644,389 um of wire; DRC on 154 of 770 windows with 0 judged markers; LVS pass with the SRAMs as black boxes; the tile's passing run found for levels
   * - size
     - open
     - 71,915 logic cells against 54,000, already pending
   * - structure
     - fail, then pass
     - ``hit_data[62]`` is a reserved 0 bit; listed under ``[[allow]]``, and ``--only structure`` then passed
   * - crossings
     - fail, then pass
     - the ring's handshake, its held data and the two reset pins had no ``[[crossing]]`` entry; with them ``--only crossings`` passed
   * - equiv
     - fail
     - the eight tiles' ``scan_in[0]`` are driven by the top's last chain flop, where the RTL drives them from ``scan_in[k]``
   * - rtl
     - fail
     - the same eight pins, and 268 registers that synthesis merged or renamed (setup's output copies, the feeder's batch fields, the broadcast repeaters of five tiles)
   * - electrical
     - fail
     - 592 pins over the slew limit: a tie cell drives 303 gate inputs (9.39 ns), and clock leaves of the ungated tree
   * - slack
     - fail
     - setup -193.4 ps at SS (328 endpoints, the vertex SRAMs' write data); hold -135.4 ps (SS) and -158.2 ps (FF, 197 endpoints), mostly scan paths into the late ungated registers; pulse width at ``tile_reset_n[4]``
   * - clocks
     - fail
     - clock slew 575 ps at ``tile_reset_n[4]``; port skew 62 ps against 47 ps at the hit writer's port registers

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figure
   * - ``scan-shift``
     - pass
     - tile: 4 chains of 393 to 394 flops; top: 9 chains of 137 to 2,946 flops, 23,699 of 23,699 flops covered
   * - ``xstate``
     - pass
     - ``clu_ready``, ``ray_ready``, ``hit_valid``, ``ring_out_valid`` known in all 1,617 samples; ``cand_valid`` in all 500
   * - ``floorplan-final``
     - pass
     - utilization 45.2%, channels at most 8.64 um, 447 pins on their edges, 14 macros facing the spine, 11,099 flops on 9 chains
   * - ``flat-sta``
     - fail
     - setup -193.4 ps (SS, func); hold -135.4 ps (SS), -158.2 ps (FF); no hold miss inside a tile
   * - ``clock-tree``
     - fail
     - clk insertion 456.1 to 752.8 ps at SS (limit 595), skew 296.6 ps (limit 100); tile pins 216.1 to 256.5 ps (limit 220); inside each tile 278 to 280 ps, 28.2 ps of skew
   * - ``vt-share``
     - pass
     - SLVT 0.14% of 269,058 cells over all levels (limit 32%)
   * - ``power-ratio``
     - pass
     - idle 1.387 mW over full load 117.961 mW = 1.18% (limit 15%), 100% of pins annotated

The floorplan check's keep-out test now leaves fill cells out, since fill
is placed in every free row after routing and carries no logic.

The floorplan check first failed on this database, with 8,398 flops reported
off their chains. Its chain trace stopped after six buffers, and hold repair
had put longer buffer chains on scan paths. The trace now follows 40 levels,
and the chains are whole, which the scan shift simulation confirms. The scan
and four-state checks first stopped in Icarus, because both levels' netlists
are named ``6_final.v`` and their simulation copies overwrote each other; the
copies are now numbered.

What the next pass needs
------------------------

- Tie cells: ``repair_tie_fanout`` at the floorplan, so that no tie cell
  drives more than one input.
- Scan order at the top: tile k's chains first and the top's own flops after
  them, so that the tiles' ``scan_in[0]`` keep the RTL's driver.
- Clock: the reset and enable repeaters beside each tile clocked from that
  tile's trunk buffer through a delay matching the tile's insertion (about
  280 ps at SS), and the unit gates' enables given more of the cycle.
- The rtl check, run again with the merged registers listed under
  ``[[retimed]]``, now fails only on the eight ``scan_in[0]`` pins, with 9
  setup-lane ``bias_carry`` registers left undecided beside them.
