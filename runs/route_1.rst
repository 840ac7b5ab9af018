===================
First routed layout
===================

Run ``route-1``, RTL at 9f4b037, the global routes of ``grt-5``. The whole
flow from the netlist to the GDS took 122 s of stage time on 8 threads
(placement 30 s, clock tree 37 s, global route 17 s, detailed route 16 s,
final report and GDS 21 s). The router's lines are in tools/logs/route_1.log.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - standard cells without fill
     - 32,362, of which 1,305 clock buffers and 35 antenna diodes
   * - standard cell area without fill
     - 616,949 um2
   * - utilization of the L-shaped core, cells and macros
     - 53.5%
   * - detailed routing markers
     - 306 after the first pass, 0 after the sixth
   * - signal wire
     - 2,825,783 um (Metal2 473,203, Metal3 839,434, Metal4 653,377, Metal5 859,767)

Sign-off of slack and electrical alone (``make signoff-only``) passed, on
extracted parasitics with 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode and corner
     - setup
     - hold
     - TNS
   * - func, slow
     - +0.986 ns
     - +0.253 ns
     - 0
   * - func, typical
     - +2.593 ns
     - +0.151 ns
     - 0
   * - func, fast
     - +3.486 ns
     - +0.076 ns
     - 0
   * - shift, slow
     - +19.678 ns
     - +0.253 ns
     - 0
   * - shift, fast
     - +21.962 ns
     - +0.076 ns
     - 0

Whole sign-off
==============

The whole run ended in ``SIGNOFF FAIL`` after 70 minutes. It passed lock,
design, size, placement, antenna, grid, bench, coverage, macros, routing,
electrical, slack, corners, exceptions, constrained, clocks, sdc, goals, lvs
and drc, the last with the kit's extra rules (4,204 s, no marker). Every check that reads the routed
netlist stopped on one fault of the layout:

::

   ERROR rtl          0 of 1 items passed, 20 s
           error run: yosys exited with 1: .../layout/final.v:97355: ERROR: Cannot add cell
           `\clock_macro_north_1' because a signal with the same name was already created ...
   FAIL  parasitics   0 of 3 items passed, 650 s
           fail slow_1p08V_125C: 25 of 32959 loaded nets have no or partial parasitics
           (unrouted or open?): clock_macro_north_1, clock_macro_north_2, ...

The macros' clock branch gave each net the name of the cell that drives it.
The 25 branch nets and cells clashed in the netlist, and the extraction lost
the 25 nets' parasitics. rtl, structure, crossings, equiv, power and ir failed
for it. The branch's nets now end in ``_clk``, and the run after this one
checks them again.

mutants failed on the bench (25 of 30 caught, 83.3% against 85%), which the
layout does not bear on, and record failed because runs/signoff.csv did not
exist yet. The sign-off target now runs with --record.
