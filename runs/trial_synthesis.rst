===============
Trial synthesis
===============

Runs ``synth-lanes4`` and ``synth-lanes2``, RTL at commit 9f4b037, at the slow
corner with the 103 MHz clock, registers and clock gates kept. The messages
behind the figures are in tools/logs/synth_lanes4.log and synth_lanes2.log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - LANES = 4
     - LANES = 2
   * - cells, macros included
     - 23,987
     - 17,125
   * - logic cells without buffers
     - 23,157
     - 16,438
   * - of which flip-flops
     - 5,660
     - 4,994
   * - buffers
     - 822
     - 679
   * - standard-cell area without buffers
     - 444,798 um2
     - 353,939 um2
   * - update cycles (testbench workload)
     - 4,021
     - 8,021

Scan, the clock tree and repair add to the synthesized count. At 4 lanes the
layout grew from 23,987 synthesized cells to 29,157 placed cells before the
tree and 32,362 routed standard cells without fill (run ``route-1``), a
factor of 1.35. The same factor puts 2 lanes at about 23,100 placed cells, so
4 lanes lies nearest the 31,000 cells of the plan, and LANES is 4. The 2-lane
update figure comes from the testbench on a copy of the top with LANES = 2
and is within 8,500 as well.

Synthesis estimated the clock as missed by 0.33 ns at 4 lanes, on a path from
the reset input. That estimate counts no repair, and placement met the clock
(run ``place-scan``).
