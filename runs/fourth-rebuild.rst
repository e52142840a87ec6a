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
