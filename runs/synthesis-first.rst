First synthesis
===============

Run: ``make synth-tile synth-top`` at commit 59b0e50, ``RAYS_PER_GROUP`` =
32. Reports: ``build/rti_tile/reports/synth_summary.txt`` and
``build/kickapoo_rti/reports/synth_summary.txt``.

The tile came out at 21,096 cells (2,517 um2, 1,575 flops), below its planned
27,000. The top without the tiles came out at 75,568 cells (9,607 um2, 11,099
flops), four times its planned 18,000. Setup alone is 53,951 cells::

   unit                                        cells   area um2   flops  gates
   u_merge                                     13479     2000.6    3792     64
   u_reduce                                     1689      181.7     132      0
   u_setup                                     53951     6506.3    5363     58
   total                                       75568     9607.1   11099    151
   cells without buffers and ties: 71985

The total at 32 rays is 8 x 21,096 + 75,568 = 244,336 cells. Setup needs a
second lane below 32 rays (a scratch synthesis of setup alone gave 99,583
cells at 16 rays and 54,075 at 48), and the running bests grow by about 6,700
cells per 16 rays, so 16 rays would give about 283,000 and 48 about 251,000.
``RAYS_PER_GROUP`` therefore stays at 32, the setting nearest 234,000.

The top's logic cells exceed 1.5 times the locked planned size of 36,000.
``signoff run signoff/kickapoo_rti.toml --only size`` counts them the same
way (buffers and ties aside) and reports the miss, listed in
``signoff/pending``::

   fail cells: 71915 cells (at most 54000), buffers and ties aside; 36000 planned
A scratch study of setup found that the lane's multipliers cost about eleven
cells per Booth partial-product bit in this flow, and estimated that
time-sharing the multipliers over a triangle's four cycles would still leave
setup at 35,000 to 38,000 cells and add a four-cycle bubble at the first
triangle of every cluster, which breaks the sustained rate. That rework was
not done. The size miss stays open.
