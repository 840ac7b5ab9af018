===================================
Memory derivative (release 1.6)
===================================

The memory derivative holds each map bank in two RM_IHPSG13_1P_512x64_c2_bm_bist
macros, sixteen in all, in the release layout's outline with the notch's lower
edge one row lower (die y 908.30 um). Its RTL differs from release 1.5's only
in the SRAM wrapper. The specification's Memory derivative section gives the
mapping, the read path and the arrangement. This record keeps the floorplans
tried, the figures of the frozen one and what failed on the way.

.. image:: region_stabilizer_m512.png
   :alt: routed memory derivative

Floorplans tried
================

Every floorplan ran from the same netlist (synthesis of the derivative's RTL
list, 24,678 cells and 16 macros) at 120 MHz. Placed setup is ``make
timing`` after detailed placement with the flow's estimates, before the
clock tree's repairs, in the functional mode. Global route counts the
tracks over the router's adjusted capacity on the gcell edges after its
extra iterations, from the congestion report of the flow's global route
after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 16 32

   * - name
     - floorplan
     - placed setup (ns)
     - global route
     - what it showed
   * - A
     - West column 2A, 2B, 0A with 16-row channels, centre column 3A, 1B,
       1A, 0B with 10-row channels against the notch, 3B in the south arm's
       corner with 21 rows, pair selects placed freely
     - -2.189, 35 failing
     - 38,017 tracks over on 20,937 edges in the first routes, 10,436 left
     - Global placement filled the south arm east of the centre column with
       logic. Its nets reached the logic column only through the two lower
       centre channels, and the capture words of 0B and 1A ran down the
       10 um strip between the centre column and the notch.
   * - B
     - A with that part of the south arm kept free of placement (soft
       blockages)
     - -0.956, 30 failing
     - 1,852 left
     - Bank 3A's channel carried its own captured word west and bank 3B's
       nets through it, and pair 2's select, placed in the gap above 2B, drew
       2A's and 2B's captured words up the 20 um core margin.
   * - C
     - B with each pair's A/B select in a region where its two channels open
       into the same logic (pairs 1 and 2 beside their mouths, pair 0 across
       the logic column's top, pair 3 at 3A's east mouth), and 12 rows for
       3A's channel
     - +0.530
     - 140 tracks on 55 edges
     - All but a few single tracks on Metal2 in the west margin, where the 43
       stream ports below 2B's top climbed to the gap above it.
   * - C2
     - C with Metal2 and Metal4 closed in the west margin above and below
       those ports, and Metal3 over 2B's top halo
     - not read
     - 29 tracks on 20 edges
     - The ports just under 2B's top edge crowded into the gcells at its
       corner.
   * - D
     - C with the west column 14.4 um off the core's edge, so that the ports
       climb in 34.56 um of margin, and the closures of C2 removed
     - -1.668, 3 failing
     - 14 tracks on 14 edges, one each
     - The three failing endpoints are bank 3B's enables from front_q before
       any timing repair. The 14 edges are single tracks in 3A's channel and
       at the mouths of 1B and 1A. Routed with no violation. Sign-off found
       1,040 NW.b1 markers between stacked banks.
   * - E
     - D with a 9.8 um halo (frozen)
     - see below
     - see below
     - Stacked banks stand back to back with the rest of a row between
       them, 1.78 um with a 10 um halo, under the 1.8 um of p-well that the
       kit wants between two n-wells of different nets. A 9.8 um halo leaves
       2.18 um with the same rows in every channel.

Detailed routing started on D with 14 single tracks over in global route,
not none. The router left no violation.

The flow's own constraints time scan_en and test_mode in the functional
mode, so that their paths get hold repair. From ports at the south edge
under the kept-free part of the south arm, these paths missed by up to
1.46 ns in the flow's timing after global route (test_mode through the reset
bypass mux). Sign-off's functional mode holds both at 0, and its shift mode
runs at 40 ns, so neither judges them.

Power per access
================

Sign-off of floorplan E at 120 MHz (DEF ad120496) passed every check but the
record (no row yet) with 26.10 mW, 217.5 pJ per cycle. Counted per access
(``make power-per-access``), it took 37.59 mW, 313.2 pJ per cycle, against
the 302 pJ aimed at. The macros' accesses took 45.6 pJ less than in the
release layout, as estimated, but the rest took 17.5 pJ more:

.. list-table:: Floorplan E against the release layout, 120 MHz, sign-off's power check (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - release layout
     - E
     - difference
   * - clock tree cells of the register tree
     - 4.54
     - 5.83
     - +1.29
   * - macros' clock branch
     - 0.36
     - 0.57
     - +0.21
   * - cells of timing and design repair
     - 1.55
     - 2.16
     - +0.62

The tree of E has about as many cells and as much wire as the release
layout's (1,015 clk buffers and 191,617 um, against 1,035 and 191,534 um),
but drives 633 of its leaves with buf_8 and holds 148 buf_16, against 246
and 80. Its leaves aim at the libraries' 83.6 ps at the registers. Three
variants were laid out from E with one change each and judged by sign-off's
power check at 120 MHz:

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 32

   * - name
     - change
     - power (mW)
     - what it showed
   * - P1
     - the tree's leaves aim at 0.15 ns at the registers (CTS_ARGS
       ``-max_slew 0.15``)
     - 24.05
     - Tree cells 4.65 mW, below the release layout's. Routed setup
       +0.683 ns, hold +0.1105 ns in the flow's timing.
   * - P2
     - the macros' branch built of buf_4 instead of buf_8
     - 25.98
     - 0.12 mW less; the branch still met its 0.5 ns lead.
   * - P3
     - P2 with the leaves aiming at 0.25 ns
     - not read
     - The ECO stage stopped on a cell off the site grid (DPL-0033) after
       its repairs.

P1's aim was taken into the frozen layout. P2 saves about 1 pJ per cycle and
was left out, to keep the branch as the release layout builds it.

Reset assertion
===============

The simulation with the layout's delays of E failed every bench run at the
slow corner at both grades, and passed every run at fast. The testbench
asserts rst_n half a core period before an edge and wants the stream readies
and the readout valid at 0 on that edge, which the first reset after power-up
must reach from unknown. rst_n enters at the south edge under the kept-free
part of the south arm. Placement put the synchronizer and its scan bypass mux
in the middle of their loads, and the assertion took 5.2 ns to reach the
synchronizer and 7.7 ns to clear m_map_tvalid (release 1.5: 0.95 and
3.8 ns). Sign-off bounds rst_n to the synchronizer by one period, which E
met, and times nothing through the synchronizer's clear arc.

Each step below was laid out with P1's clock tree and judged by the
assertion's arrival at the three output ports at the slow corner, with
placement parasitics, through the registers' clear arcs:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - step
     - s_mask_tready (ns)
     - s_vec_tready (ns)
     - m_map_tvalid (ns)
   * - flow constraints constraints/flow_m512.sdc bound rst_n to the
       synchronizer and the synchronizer to the three registers
     - not read
     - not read
     - 4.71
   * - the synchronizer and the bypass mux held at the logic column's
       south-east corner
     - 6.97
     - not read
     - 5.65
   * - rst_n on a dont_touch chain of buf_8 into 3A's channel, the first
       bound without the clock latency it had taken in
     - 5.45
     - 4.77
     - 4.18
   * - the chain starting at the port, the synchronizer at 3A's west mouth,
       the three registers with twice the drive (frozen, F)
     - 3.69
     - 3.38
     - 2.85

Held in the middle of its loads, the mux sent m_map_tvalid's reset 1.6 mm
away and back. Repair had made the port's 0.9 mm a chain of 26 buffers of
one or two units, 3.5 ns, and the first bound, without -ignore_clock_latency,
allowed the clock's 2.2 ns latency on top, so power recovery had sized
them down. s_mask_tready drove 0.2 pF with one unit of drive, 0.96 ns from
reset to Q.

Frozen layout
=============

Layout F (DEF 61622566, content of 847c1fb) passed sign-off at both grades
with ``--record`` (run ``record-m512-1.6``), 30 checks each and nothing
open, its views rebuilt equal to views/region_stabilizer_m512/. Sign-off
figures beside the release layout's run ``release-1.5``, written by
``scripts/layout_compare.py``:

::

   figure                       release, 103 MHz    release, 120 MHz      m512, 103 MHz       m512, 120 MHz
   die area, bounding box (um2) 6,647,606           6,647,606             6,647,606           6,647,606
   placed cells, fill excluded  32,102              32,102                36,621              36,621
   cell area (um2)              614,258             614,258               648,459             648,459
   wire length (um)             2,517,477           2,517,477             3,033,930           3,033,930
   vias                         245,063             245,063               268,176             268,176
   router violations            0                   0                     0                   0
   setup WNS, slow, func (ns)   +1.498              +0.123                +1.763              +0.388
   hold WNS, fast, func (ns)    +0.1092             +0.1092               +0.1086             +0.1086
   hold WNS, fast, shift (ns)   +0.1093             +0.1093               +0.1086             +0.1086
   setup WNS, slow, shift (ns)  +18.628             +18.628               +19.345             +19.345
   clk mean arrival, slow (ns)  2.102               2.102                 2.342               2.342
   power (mW)                   22.10               25.69                 20.89               24.29
   energy per cycle (pJ)        214.5               214.1                 202.8               202.4
   static IR drop (%)           0.047               0.055                 0.089               0.104
   wire capacitance, slow (pF)  391.1               391.1                 487.6               487.6

.. list-table:: Outline, routing and clock tree
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release layout
     - memory derivative
   * - L-shaped core
     - 5,101,563 um2
     - 5,096,049 um2
   * - utilization on the L, placed (floorplan check)
     - 52.9%
     - 59.4%
   * - global route, tracks over the adjusted capacity after repair
     - 0
     - 72 on 71 edges, one each
   * - global route wire length
     - 3,145,125 um
     - 3,731,109 um
   * - clock tree buffers, register tree
     - 1,035 on clk
     - 1,280 clock network cells in all (make power-breakdown)
   * - macros ahead of the registers' mean, slow
     - 0.41 to 0.55 ns
     - 0.45 to 0.54 ns
   * - slew at the SRAM clock pins, slow
     - 0.051 ns
     - 0.046 to 0.050 ns

The derivative's wire is 21% longer and its wire capacitance 25% higher: the
logic stands in one column 554 um wide between the west and centre columns
of banks and in the gap above bank 2B, and the captured words of the centre
and east banks run through their channels' mouths. Its 4,519 more placed
cells are the 1,648 more tie cells of sixteen macros, 1,024 mux gates, eight
select registers, the rst_n chain and the repair of the longer nets. The
stream readies leave the block 3.483 ns (s_mask_tready) and 3.381 ns
(s_vec_tready) after the clk pin at the slow corner in the timing model, so
with an ideal clock at clk the model's slack at the chip's register is
+0.150 ns and +0.252 ns at 8.333 ns. Detailed routing started with 72 single
tracks over in global route, in the 3A and 1B channels' mouths and the west
column's corridor, not none, and the router left no violation.

From the sign-off run at 120 MHz (the 103 MHz run reads the same but for
its figures):

::

   PASS  rebuilt      16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written
   figures: bench_update_cycles=4022 ... power_mw=24.285 period_ns=8.333
            setup_slack_ns=0.38839 hold_slack_ns=0.10862 energy_per_cycle_pj=202.37
   SIGNOFF PASS region_stabilizer_m512-120: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_m512: 30 passed; not applicable: frozen, levels, faults, record

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - grade, check
     - slack (ns)
     - path
     - cause
   * - 120 MHz, setup
     - +0.388
     - s_vec_tdata[8] to u_vector_buffer.gen_slot[32].vector_q[8]
     - The stream's 4.4 ns input budget into a vector slot across the gap
       above bank 2B. The SRAM reads are no longer the worst paths.
   * - 103 MHz, setup
     - +1.763
     - the same kind of path
     - 1.375 ns longer period
   * - hold, fast
     - +0.1086
     - held at the flow's hold margin in both modes
     -

Power
-----

Sign-off's power check (make power-breakdown) and the block's power with
every macro access counted (make power-per-access), in mW, with the tables in
runs/power/m512_1_6_*.rst and access_m512_1_6_*.rst:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - release, 103 MHz
     - m512, 103 MHz
     - release, 120 MHz
     - m512, 120 MHz
   * - macros (sign-off)
     - 5.10
     - 3.59
     - 5.94
     - 4.18
   * - clock network
     - 9.97
     - 9.77
     - 11.57
     - 11.34
   * - registers
     - 3.08
     - 3.16
     - 3.58
     - 3.67
   * - combinational logic
     - 3.95
     - 4.38
     - 4.60
     - 5.09
   * - total, sign-off
     - 22.10 (214.5 pJ)
     - 20.89 (202.8 pJ)
     - 25.69 (214.1 pJ)
     - 24.29 (202.4 pJ)
   * - macros counted per access, with leakage
     - 18.14
     - 13.45
     - 21.14
     - 15.67
   * - total, per access
     - 35.14 (341.1 pJ)
     - 30.75 (298.5 pJ)
     - 40.89 (340.7 pJ)
     - 35.78 (298.1 pJ)

Counted per access, the derivative takes 298.1 pJ a cycle at 120 MHz and
298.5 pJ at 103 MHz, under the 302 pJ aimed at, 42.6 pJ less than the
release layout. The macros save 45.6 pJ, the longer wiring costs 4.8 pJ of
logic and registers, and the clock network, whose tree aims at 0.15 ns,
takes 1.9 pJ less than the release layout's. The estimate before the layout
gave 296.6 and 296.2 pJ (runs/power/m512_estimate.rst).

Simulation with delays
----------------------

``make LAYOUT=region_stabilizer_m512 gls`` on layout F (release 1.5's set:
seven bench runs at both grades, both corners and two pclk phases, and a
scan run at each grade and corner, with the 512x64 macro's model and the SDF
of the extracted layout) passed 60 of 60 runs at the RTL runs' cycles, 4,022
at 8.333 ns and 4,021 at 9.708 ns. Tables in runs/gls/region_stabilizer_m512/.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 30 20

   * - grade
     - corner
     - runs
     - setup violations, all excused
     - other
   * - 120 MHz
     - slow
     - 15 of 15
     - 3,354
     - none
   * - 120 MHz
     - fast
     - 15 of 15
     - 1,065
     - none
   * - 103 MHz
     - slow
     - 15 of 15
     - 868
     - none
   * - 103 MHz
     - fast
     - 15 of 15
     - 718
     - none

Every violation lies at a synchronizer's first stage or inside a reset's
assertion, as the specification's rules excuse, and no hold, recovery,
removal or width violation occurred. Every output change lay inside its
port window, the latest 0.957 ns after the edge on the streams, 0.827 ns on
the readout and 0.908 ns on the APB. Of the SDF, all 125,600 IOPATH entries
were applied; the simulator left out the 8,192 bit-mask setup and hold
checks of each corner (A_BM and A_BIST_BM, 1,024 pins each, every pin tied),
the BIST clock's sixteen paths, and three port wires under 0.5 ps. The first layout failed every slow run
on the reset assertion (section Reset assertion).

Extra DRC rules
---------------

The kit's extra rules ran once on layout F (``make LAYOUT=region_stabilizer_m512
signoff-extra-drc``, 862 rules, 63 minutes): 0 markers outside the macros,
which are black boxes to the deck.

Not checked here
================

The release run over all three layouts is recorded apart (run record
Release 1.6, run ``release-1.6``): it rebuilt layout F DEF for DEF
(61622566) from a clean checkout of 4803379 and signed it off again with
the release bars. The per-access figures count the RTL's accesses in the simulator, and
the typical corner is not simulated with delays. Crosstalk is not analysed.
The variants P1 to P3 were judged by sign-off's power check alone.
