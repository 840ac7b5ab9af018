==========
Clock tree
==========

Runs ``cts-1`` to ``cts-4``, on the placement of ``place-scan``.

Buffer distance
===============

``cts-1`` built the tree with the flow's CTS_BUF_DISTANCE of 160 um. The tree
builder then put a cell every 160 um on the way from the south-edge port to
the far corners, 3.2 mm away. ``cts-2`` left the distance to the tree
builder. The tree builder's own lines are in tools/logs/clock_tree.log.

.. list-table:: clk tree at the slow corner, placement parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - cts-1, 160 um
     - cts-2, free
   * - clock buffers
     - 1,483
     - 991
   * - levels from port to register
     - 29 to 33
     - 9 to 10
   * - latency
     - 2.22 to 3.06 ns
     - 1.70 to 2.28 ns
   * - largest slew at a register
     - 0.520 ns
     - 0.528 ns

The distance is no longer set. The leaf size stays at 8, the library's fanout
limit.

Channels
========

In both runs the slews of about 0.5 ns were all at the capture registers in
the channels. Non-members of a channel's group are kept out of its fence, so
the tree builder had put their leaf buffers beyond the macros, up to 340 um
from their registers. The channel rule now takes a clock tree buffer with
several loads in one channel into that channel, at the middle of its loads,
before the legalization that follows the tree. The largest slew at a clock
pin then fell to 0.115 ns at the slow corner, and every clock net has a
fanout of 8 or less.

Macro branch
============

The macros' clock pins are taken off clk before the tree and driven
afterwards by a branch of buf_8 cells at most 400 um apart, from the clock
port north to the southern channels, east to pair 3, west to pair 2, and
through the central gap to pairs 0 and 1. Each pair's leaf sits between its
two clock pins. The branch is then timed against the registers' mean at the
slow corner, and delay cells are added at the leaves of the nearer pairs, or
at the register tree's root if even the farthest pair is late.

``cts-3`` added a dlygate4sd3_1 wherever a pair was more than 0.4 ns early,
and pairs 0 and 1 overshot:

::

   u_pair0.u_bank_a.u_macro/A_CLK: arrival 2.357 ns, 0.309 ns before the registers' mean, slew 0.056 ns.
   u_pair2.u_bank_a.u_macro/A_CLK: arrival 2.180 ns, 0.486 ns before the registers' mean, slew 0.054 ns.

``cts-4`` starts each delay cell as the slowest of four and steps it down
while the pair overshoots:

::

   u_pair0.u_bank_a.u_macro/A_CLK: arrival 2.117 ns, 0.549 ns before the registers' mean, slew 0.054 ns.
   u_pair1.u_bank_a.u_macro/A_CLK: arrival 2.214 ns, 0.452 ns before the registers' mean, slew 0.054 ns.
   u_pair2.u_bank_a.u_macro/A_CLK: arrival 2.166 ns, 0.500 ns before the registers' mean, slew 0.054 ns.
   u_pair3.u_bank_a.u_macro/A_CLK: arrival 2.181 ns, 0.484 ns before the registers' mean, slew 0.054 ns.

After repair on the tree ``cts-4`` had +0.93 ns of setup and +0.10 ns of hold
at the slow corner on placement parasitics.

What was not checked here: the offsets at the fast corner, and skew between
the branch and the capture registers, which the repair and sign-off time.
