=====================================
Compact derivative (release 1.4)
=====================================

The compact derivative places release 1.3's netlist in an L of 3,200.00 x
1,600.04 um, whose placed cells and macros fill 69.2% of the L core before
timing repair and 69.8% after routing, against 52.9% and 53.4% for the
release outline. It passed sign-off at 120 MHz and 103 MHz with --record
(run ``record-compact-1.4``, DEF sha1 90298142) and every own check: hand-off
views and their broken copies, the outputs that drive nothing, pins, scan
shift through every chain, the floorplan and scan check, the four-state
reset check and equivalence on the routed netlist, clock trees and TopMetal2. The specification's Compact
derivative section derives the outline and gives the reasons for the
arrangement. This record keeps the floorplans tried and the comparison with
the release layout.

.. image:: region_stabilizer_compact.png
   :alt: routed compact layout

Floorplans tried
================

Each floorplan ran ``make LAYOUT=region_stabilizer_compact final`` from the
same netlist at 120 MHz. Placed timing is ``make timing`` after detailed
placement with the flow's estimates, before the clock tree's repairs.
Global route counts the gcell edges over the router's adjusted capacity in
the first pass and after the repairs that follow it, and gives the first
pass's wire length (3,145,125 um for the release layout). Routed setup and hold
are the ECO stage's own extraction after its last round.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 16 32

   * - name
     - floorplan
     - placed setup (ns)
     - global route, edges over; wire length
     - what it showed
   * - A
     - two columns of two pairs in the west arm, south arm free; 3,185.12 x
       1,592.48 um, 70.1%
     - -1.735, 28 failing
     - not run
     - The gap between the columns and the south arm were joined only
       through pair 3's channel; the lanes' threshold select ran from the
       configuration registers at the gap's north end to the lanes in the
       south arm.
   * - B
     - release 1.3's corners, pair 3 with an 80 um channel; 3,192.80 x
       1,596.26 um, 69.5%
     - +0.045
     - 100 (93 in the margin east of pair 1); 3,075,795 um
     - Pair 1's channel also leaves east, down the 20 um margin by the
       notch. A Metal2 region adjustment over the margin made it 154, since
       the adjustment only takes capacity away. Routed setup +0.119 ns,
       hold +0.110 ns.
   * - C
     - B with pair 1 19.2 um off the notch
     - not read
     - 21; 3,025,381 um
     - All in the gap between pairs 0 and 1, on the configuration
       registers' nets. Routed setup +0.236 ns, hold +0.110 ns.
   * - D
     - C with a soft blockage over the gap
     - +0.045
     - 3, then 12; 3,181,790 um
     - The APB registers moved into the 19.2 um corridor east of pair 1,
       and its south end overfilled.
   * - E
     - D with the corridor blocked too
     - not read
     - 83, then 37; 3,170,295 um
     - All of pair 1's east exit then ran down the corridor's 39 um.
   * - F
     - D with pair 1 38.4 um off the notch
     - +0.045
     - 69, then 55; 3,191,744 um
     - The APB and configuration registers filled the wider corridor's
       rows.
   * - G
     - F with the corridor blocked too
     - -0.233
     - 0, then 0; 3,146,567 um
     - Routed clean, setup +0.228 ns, hold +0.110 ns. The review then
       found the notch 0.55 um short of 0.5H.
   * - H
     - G on an outline rounded outward: 3,185.12 x 1,592.48 um, notch
       1,274.40 x 797.58 um, pair 3 with 15 rows (76.70 um), 70.0%
     - -1.223, 64 failing
     - 2, then 1; 3,194,535 um
     - One edge over in pair 3's channel near its mouth. Routed setup
       +0.140 ns, hold +0.110 ns.
   * - I
     - G on 3,200.00 x 1,600.04 um, notch 1,280.16 x 801.36 um, pair 3 with
       16 rows (80.48 um), 69.2% (frozen)
     - -0.113, 6 failing
     - 0, then 0; 3,168,229 um
     - Routed with no violation, setup +0.217 ns, hold +0.110 ns. Two
       buffers of the placement repair drove nothing (rebuffer7202 and
       rebuffer11024).

Removing those two buffers before legalization gave another placement, whose
global route had one edge over after its repairs and whose routed setup
fell to +0.053 ns. They are now removed by the ECO stage instead, on the
routed layout of I, which only reroutes their input nets (the derivative's
ECO_REMOVE_UNLOADED). The first outline on the row grid counted from the
core's corner was refused by the flow (FLW-0904, a row reaching into the
notch), since the rows lie on a grid from the die's origin. A timing model
of the derivative had no same_signal pin, so flow/timing_view.tcl now puts
the insertion delay's defines after the library's comment when it finds no
define to follow.

Against the release layout
==========================

Sign-off figures of ``release-1.3`` (the release layout, DEF 8ca0ee90) and
``record-compact-1.4``, written by ``scripts/layout_compare.py``:

::

   figure                       release, 103 MHz     release, 120 MHz     compact, 103 MHz     compact, 120 MHz
   die area, bounding box (um2) 6,647,606            6,647,606            5,120,128            5,120,128
   die width x height (um)      3,646.40 x 1,823.06  3,646.40 x 1,823.06  3,200.00 x 1,600.04  3,200.00 x 1,600.04
   placed cells, fill excluded  32,102               32,102               32,502               32,502
   cell area (um2)              614,258              614,258              615,080              615,080
   wire length (um)             2,517,477            2,517,477            2,545,869            2,545,869
   - on Metal2 (um)             440,466              440,466              521,268              521,268
   - on Metal3 (um)             732,675              732,675              732,019              732,019
   - on Metal4 (um)             602,520              602,520              511,347              511,347
   - on Metal5 (um)             741,816              741,816              781,234              781,234
   vias                         245,063              245,063              247,516              247,516
   router violations            0                    0                    0                    0
   period (ns)                  9.708                8.333                9.708                8.333
   setup WNS, slow, func (ns)   +1.498               +0.123               +1.697               +0.322
   hold WNS, fast, func (ns)    +0.1092              +0.1092              +0.1084              +0.1084
   hold WNS, fast, shift (ns)   +0.1093              +0.1093              +0.1084              +0.1084
   setup WNS, slow, shift (ns)  +18.628              +18.628              +18.324              +18.324
   power (mW)                   22.10                25.69                21.64                25.15
   energy per cycle (pJ)        214.5                214.1                210.0                209.6
   static IR drop (%)           0.047                0.055                0.072                0.084
   wire capacitance, slow (pF)  391.1                391.1                400.4                400.4

.. list-table:: Outline, routing and clock tree
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release layout
     - compact
   * - L-shaped core
     - 5,101,563 um2
     - 3,903,857 um2
   * - utilization on the L, placed (floorplan check)
     - 52.9%
     - 69.2%
   * - utilization on the L, routed (sign-off's cell area)
     - 53.4%
     - 69.8%
   * - global route, edges over the adjusted capacity
     - 0
     - 0 in every pass
   * - global route wire length
     - 3,145,125 um
     - 3,168,229 um
   * - clock tree buffers, register tree and macro branch
     - 1,222 and 50
     - 1,111 and 44
   * - clk insertion at the registers, slow: min, mean, max, skew (ns)
     - 1.963, 2.102, 2.307, 0.344
     - 1.853, 1.971, 2.187, 0.334
   * - clk insertion at the registers, fast: mean, skew (ns)
     - 0.896, 0.140
     - 0.831, 0.129
   * - macros ahead of the registers' mean, slow
     - 0.41 to 0.55 ns
     - 0.52 to 0.60 ns
   * - slew at the SRAM clock pins, slow
     - 0.051 ns
     - 0.049 to 0.051 ns

The compact layout's wire is 1.1% longer. It moved from Metal4 to Metal2
and Metal5, because the logic now lies in one wide region under pair 1 with
the gap above it, where the release layout had a taller central region
between its columns. The clock tree is 111 buffers shorter and arrives
0.13 ns earlier at the slow corner over the smaller logic region. The clock
insertion figures come from ``make clock-report`` on each layout with its
sign-off parasitics at 120 MHz.

Power
=====

Sign-off's power check by group (``make power-breakdown``, runs/power/),
and the block's power with every macro access counted at the Liberty's
typical energy (``make power-per-access``, runs/power/access_*), in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - release, 103 MHz
     - compact, 103 MHz
     - release, 120 MHz
     - compact, 120 MHz
   * - macros (sign-off)
     - 5.10
     - 5.10
     - 5.94
     - 5.94
   * - clock network
     - 9.97
     - 9.58
     - 11.57
     - 11.12
   * - registers
     - 3.08
     - 3.04
     - 3.58
     - 3.54
   * - combinational logic
     - 3.95
     - 3.91
     - 4.60
     - 4.55
   * - total, sign-off
     - 22.10 (214.5 pJ)
     - 21.64 (210.0 pJ)
     - 25.69 (214.1 pJ)
     - 25.15 (209.6 pJ)
   * - macros counted per access, with leakage
     - 18.14
     - 18.14
     - 21.14
     - 21.14
   * - total, per access
     - 35.14 (341.1 pJ)
     - 34.68 (336.6 pJ)
     - 40.89 (340.7 pJ)
     - 40.35 (336.2 pJ)
   * - with the macros' other pins
     - 36.17
     - 35.70
     - 42.08
     - 41.54

The compact layout saves 0.4 to 0.5 mW, nearly all in the clock network,
whose tree is shorter. The macros take the same power in both layouts,
since the accesses are the RTL's.

Worst paths
===========

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - layout, grade
     - slack (ns)
     - path
     - cause
   * - compact, 120 MHz, setup
     - +0.322
     - gen_lane[2].u_lane.stage3_mask[8] to fused[11]
     - The fusion arithmetic of one lane, 35 gates deep within the lane's
       cells. The next, +0.374 ns, is pair 2's SRAM read into its capture
       registers, whose macros lead the registers' mean by 0.52 ns.
   * - release, 120 MHz, setup
     - +0.123
     - pair 2's SRAM read into capture_a_q
     - The read path, with pair 2's macros 0.414 ns ahead of the mean.
   * - compact, 103 MHz, setup
     - +1.697
     - the same lane path
     - as at 120 MHz, 1.375 ns longer period
   * - compact, hold, fast
     - +0.1084
     - u_vector_buffer slot 23 to slot 19
     - A register-to-register shift inside the vector buffer, held at the
       flow's hold margin; the next ones are the scan input into the
       readout and lane-to-packer paths.
   * - release, hold, fast
     - +0.1092
     - configuration transfer, received to applied
     - Held at the flow's hold margin.

Static IR drop
==============

With TopMetal2 rails of each net every 150 um over the TopMetal1 straps
(signoff/region_stabilizer_compact.sources.toml, 339 VDD and 315 VSS
sources), the worst drop is 0.084% at 120 MHz and 0.072% at 103 MHz,
against 0.055% and 0.047% for the release layout. The logic's current now
flows through fewer straps over a smaller region, which raised the drop by
half. The limit is 3%.

Not checked here
================

The kit's extra DRC rules ran once on the compact layout (run
``extra-drc-compact-14``, 862 rules, 0 markers, run record Extra DRC rules).
The per-access
figures count the RTL's accesses in the simulator, while sign-off's groups
come from its own gate-level run, which is 3.5 clock edges shorter.
