============
Global route
============

Runs ``grt-1`` to ``grt-5``, RTL at 9f4b037. Global routing uses Metal2 to
Metal5 with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5. Setup and hold are repaired on the global routes, and
antennas after that. The router's own lines are in tools/logs/global_route.log.

Overflow at the macros' outer edges
===================================

``grt-1`` overflowed on Metal2 in narrow strips: 434 gcell edges were over
the adjusted capacity by 1,282 tracks, all of them with free tracks left. One
entry of the congestion report:

::

   violation type: Vertical congestion
      srcs: ... u_pair2.capture_a_q\[0\] ... u_pair2.capture_b_q\[23\] ...
      comment: capacity:19 usage:24 congestion:5
      bbox = (7.2000, 727.2000) - (14.4000, 734.4000)

Binned by place, nearly all of it lay in the 20 um margins beside the macros'
outer edges (x 0 to 20 um beside pair 2, x 2,167 to 2,187 um between pair 1
and the notch, x 3,626 to 3,646 um beside pair 3), and every net there was a
capture register. The A/B select gates have no instance names of their pair,
so they were left out of the channel. The placer put them up to 400 um from
their registers, and all 128 capture bits of a pair left the channel, most
of them through the margins.

The floorplan now keeps the gates that the capture registers drive in their
channel, so 64 selected bits leave each pair. In ``grt-2`` the overflow fell
to 4 tracks on 4 edges.

Repeaters pulled into the channels
==================================

``grt-2`` and ``grt-3`` showed the cost of the old channel rule, which took
every buffer on a macro pin into the channel from wherever it stood. In
``grt-2`` the legalization after the tree moved a cell by 1,032 um, and the worst path
then ran from ``u_writeback_packer.write_data_q[58]`` to
``u_pair3.u_bank_a.u_macro/A_DIN[58]`` with -1.157 ns. A repeater halfway to pair 3 had been moved onto the macro pins, and the
macros' clock branch folded up the same way in ``grt-3`` (max displacement
1,540 um). The rule now takes data cells only from within 60 um of a channel,
steps them just inside it, and leaves cells under dont_touch where they are.
Cells that a channel member drives and that the placer put inside the
channel join it too, which cut the largest move in the first legalization
from 736 um to the few cells that resizing put into the notch.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - run
     - change
     - overflow (tracks on edges)
     - setup after repair
     - hold after repair
     - cell area
   * - grt-1
     - first global route
     - 1,021 on 444
     - +1.16 ns
     - +0.10 ns
     - 604,150 um2
   * - grt-2
     - A/B select in the channels
     - 4 on 4
     - +1.27 ns
     - +0.10 ns
     - 610,326 um2
   * - grt-3
     - no buffer distance in the tree
     - 3 on 3
     - +0.90 ns
     - +0.10 ns
     - 609,804 um2
   * - grt-4
     - channel rule by distance, branch kept out
     - 0
     - +1.08 ns
     - +0.10 ns
     - 609,043 um2
   * - grt-5
     - cells driven from a channel join it
     - 3 on 2
     - +0.23 ns
     - +0.10 ns
     - 610,702 um2

Setup is slow corner and hold fast corner, on global-route parasitics. The
+0.23 ns of ``grt-5`` is a recovery check from test_mode into pair 3's
select register, which sign-off does not time in either mode (test_mode is
held by case analysis). Its worst functional clk path had +0.52 ns, from
scan_en, which the flow also times at the functional clock. ``grt-5`` went on
to detailed routing as ``route-1``.
