====================
Second routed layout
====================

Run ``route-2``, RTL at 9b3d65a (5,661 flip-flops), with the branch nets
renamed and setup repair kept from removing buffers. The flow from the
netlist to the GDS took 64 s of stage time on 8 threads. The picture is
runs/region_stabilizer.png.

Setup repair after the tree
===========================

On this netlist the repair after the tree first met every path (+1.119 ns
after sizing), then removed buffers. It removed 1,853 in the end, most of the
scan enable's fanout tree, and finished 5.117 ns short on paths from scan_en
to SCE pins. The repair on the global routes mended it, but with buffer
removal left out the repair after the tree ends at +1.14 ns in 6 s, and the
global routes start at +1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - setup
     - hold
   * - after the tree and its repair
     - +1.34 ns
     - +0.10 ns
   * - global routes, before repair
     - +1.25 ns
     - +0.02 ns
   * - global routes, after repair
     - +1.25 ns
     - +0.10 ns

The macros' clock pins arrive 0.45 to 0.54 ns before the registers' mean of
1.99 ns at the slow corner, with a slew of 0.055 ns. Global routing ended
1 track over the adjusted capacity on 1 edge, and detailed routing had no
marker after its sixth pass.

Sign-off
========

The whole run, with the kit's extra DRC rules left out, ended in
``SIGNOFF FAIL`` with 27 checks passed and two failed:

::

   FAIL  structure    5 of 6 items passed, 32 s
           fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input":
           paddr[0], paddr[1], pwdata[16], pwdata[17], pwdata[18] and 13 more
   FAIL  crossings    3 of 4 items passed, 188 s
           fail unlisted/func: 341 crossings with no [[crossing]] entry: ...

Neither is a fault of the layout. The APB address is word aligned and no
register is wider than 16 bits, and the configuration gained an ``[[allow]]``
entry that says so. The crossings are the handshake flags through their
synchronizers and the two sets that the handshakes hold, which gained a
synchroniser and a qualified ``[[crossing]]`` entry. With them both checks
passed in a partial run on the same layout.

The scan port buffers then took their supplies at the stitch instead of at
the final report, which the placed-layout check in CI needs. The flow was
run again from global placement and gave the same figures, and the whole
run on it, with both entries, ended in ``SIGNOFF PASS`` (29 checks passed,
frozen, rebuilt, levels, faults and record not applicable, the kit's extra
DRC rules left out as at a release).

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup, slow corner, func
     - +1.295 ns
   * - hold, fast corner
     - +0.030 ns (slow +0.181, typical +0.089)
   * - mean clk arrival, slow / typical / fast
     - 2.119 / 1.341 / 0.903 ns
   * - mean pclk arrival, slow
     - 1.103 ns
   * - largest clock-pin slew, typical
     - 62 ps
   * - skew of port registers
     - 0.102 ns
   * - power, workload, typical
     - 30.6 mW (macros 11.5 mW, clock 4.7 mW)
   * - static IR drop, sources every 150 um
     - 0.53 mV, 0.044%
   * - placed cells without fill
     - 31,776
   * - standard cell area without fill
     - 606,768 um2
   * - signal wire
     - 2,524,964 um
   * - DRC (main rules), LVS, antennas
     - no marker, no fault

Hold at the fast corner came out at +0.030 ns against the flow's margin of
0.1 ns on its own parasitics. Nothing misses, but that is the thinnest figure
of the layout. The IR drop with the chip's rails every 150 um is far inside
the 3% of the specification, so the rail pitch could grow a good deal before
it bears on the block.
