Bench: ring reset in mid-traffic
================================

Run: ``signoff run signoff/kickapoo_rti.toml --only lock,design,bench``,
first on the RTL of commit 7bc2f09 with the bench of commit b6326a5.

The run ``+test=reset_ring`` failed. A read of BIAS presented in the first
``ring_clk`` cycle after ``ring_rst_n`` rose got no reply within 200 ring
cycles, and any flit that arrived in the first two cycles after the reset was
lost, including flits for other nodes. The error was reported at 2225.3 ns.

The cause was the ring node's output register, which was cleared by the
node's synchronized reset. That reset ends three cycles after the pin rises,
so the ring lost whatever passed the node in that time. A daisy-chained ring
has no back-pressure, so a lost flit is lost for every node downstream.

Fix (commit ebdf4a5): the node forwards flits while it is in reset and answers
requests for itself with status 3, and a waiting reply is not sent once the
reset has begun. The interface now states when the node's reset begins and
ends. The bench, still expecting a done reply, then failed as expected::

   fail run/test=reset_ring: BENCH FAIL: 2 errors in reset_ring, after: ERROR [1427.3 ns] reply
   80c100000000 to request 000100000000 left in the next cycle with status 3

and was brought to the new rule. A further run then failed on the start of the reset: the node works
normally for three cycles after the pin falls, so a reply could still leave
and a request could be taken and lost. The interface was corrected to say
so, and the bench checks both windows.

After both changes all twelve runs pass (bench 16 of 16 items), with
``pair_cycles`` 256. The ring's own unit test gained the check that flits move
while the node is in reset.
