====
Runs
====

Each run of the layout flow that decided something is listed here, with the
record that holds its report lines, its diagnosis and the change that
followed. The flow's tools and their versions are listed in tools/. Setup is
the worst slack at the slow corner and hold the worst at the fast corner, on
the parasitics of the stage reached (placement estimates, global routes, or
extraction at sign-off). Area is standard-cell area without fill, over the
2,111,569 um2 of the eight macros. Overflow counts tracks over the router's
adjusted capacity, and DRC counts the detailed router's markers.
runs/signoff.csv holds the figures of the last whole sign-off run, by
configuration name (region_stabilizer at 103 MHz and region_stabilizer-120 at
120 MHz, region_stabilizer_compact and region_stabilizer_compact-120 for
the compact derivative, and region_stabilizer_m512 and
region_stabilizer_m512-120 for the memory derivative), which the next run
compares with. The rows of region_stabilizer-eco
and region_stabilizer-eco-120 are those of the release 1.2 ECO, whose
configuration is in the tag v1.2. From grade120-before on,
the runs are at the 120 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 11 11 11 9 9 9 13 7 12 8

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-lanes4
     - 9f4b037
     - synthesis
     -
     -
     -
     -
     -
     - 444,798
     - trial_synthesis
   * - synth-lanes2
     - 9f4b037
     - synthesis
     -
     -
     -
     -
     -
     - 353,939
     - trial_synthesis
   * - place-scan
     - 9f4b037
     - placement
     - -0.008 (ideal clocks)
     - -0.045
     -
     -
     -
     - 580,015
     - placement_scan
   * - cts-1
     - 9f4b037
     - clock tree
     - (depth 29 to 33, skew 846 ps)
     -
     -
     -
     -
     -
     - clock_tree
   * - cts-4
     - 9f4b037
     - clock tree
     - +0.93
     - 0
     - +0.10
     -
     -
     -
     - clock_tree
   * - grt-1
     - 9f4b037
     - global route
     - +1.16
     - 0
     - +0.10
     - 1,021 on 444 edges
     -
     - 604,150
     - global_route
   * - grt-2
     - 9f4b037
     - global route
     - +1.27
     - 0
     - +0.10
     - 4 on 4 edges
     -
     - 610,326
     - global_route
   * - grt-4
     - 9f4b037
     - global route
     - +1.08
     - 0
     - +0.10
     - 0
     -
     - 609,043
     - global_route
   * - route-1
     - 9f4b037
     - GDS, sign-off
     - +0.986
     - 0
     - +0.076
     - 3 on 2 edges
     - 0
     - 616,949
     - route_1
   * - route-2
     - 9b3d65a
     - GDS, sign-off pass
     - +1.295
     - 0
     - +0.030
     - 1 on 1 edge
     - 0
     - 606,768
     - route_2
   * - rebuild-1
     - 9b3d65a
     - GDS, sign-off pass, clean checkout
     - +1.295
     - 0
     - +0.030
     - 1 on 1 edge
     - 0
     - 606,768
     - signoff_rebuild
   * - rebuild-2
     - 9b3d65a
     - GDS, sign-off pass, every own check
     - +1.295
     - 0
     - +0.030
     - 1 on 1 edge
     - 0
     - 606,768
     - signoff_rebuild
   * - eco-1
     - 9b3d65a
     - ECO on the routed layout, sign-off layout checks pass
     - +1.295
     - 0
     - +0.101
     - 1 on 1 edge
     - 0
     - 607,140
     - eco, worst_paths
   * - fix-1
     - 1347d3c
     - ECO on the routed layout, the ECO stage's own extraction
     - +0.911
     - 0
     - +0.100
     -
     - 0
     -
     - eco
   * - eco-2
     - 9b11285
     - GDS, ECO, sign-off pass, own checks but the sky130 bench, clean checkout
     - +1.225
     - 0
     - +0.100
     - 0
     - 0
     - 609,544
     - eco, worst_paths, mutants
   * - extra-drc-2
     - 1347d3c
     - the kit's extra DRC rules on eco-2's layout
     -
     -
     -
     -
     - 0
     -
     - extra_drc
   * - release-1.0
     - 96c0ac0
     - GDS, ECO, sign-off pass with --release, every own check, clean checkout
     - +1.225
     - 0
     - +0.100
     - 0
     - 0
     - 609,544
     - release_1_0
   * - grade120-before
     - 1347d3c
     - sign-off's timing at 8.333 ns on eco-2's layout
     - -0.150
     - -2.805
     - +0.100
     -
     -
     -
     - grade_120
   * - place-120-1
     - 1347d3c
     - placement, capture registers at the SRAM pins
     - -0.976 (ideal clocks)
     -
     -
     -
     -
     -
     - grade_120
   * - place-120-2
     - 1347d3c
     - placement, read-data nets dont_touch
     - -0.282 (ideal clocks)
     -
     -
     -
     -
     -
     - grade_120
   * - grt-120-1
     - 1347d3c
     - global route
     - +0.20
     - 0
     - +0.10
     - 7,471 on 1,651 edges
     -
     -
     - grade_120
   * - grt-120-2
     - 1347d3c
     - global route, tie cells in their channels
     - +0.26
     - 0
     - +0.10
     - 0
     -
     -
     - grade_120
   * - route-120-1
     - 1347d3c
     - ECO on the routed layout, the ECO stage's own extraction
     - +0.180
     - 0
     - +0.101
     - 0
     - 0
     -
     - grade_120
   * - signoff-120-1
     - 1347d3c
     - GDS, sign-off: timing passed, five checks failed on a tie cell and a net of one name
     - +0.226
     - 0
     - +0.100
     - 0
     -
     -
     - grade_120
   * - signoff-120-2
     - fb7633a
     - GDS, ECO, sign-off at 120 MHz, clean checkout: 27 passed, power and IR drop failed, no record row
     - +0.226
     - 0
     - +0.100
     - 0
     - 0
     - 612,482
     - grade_120
   * - power-120
     - 3ebd7ad
     - sign-off's power and IR drop at 8.333 ns on signoff-120-2's layout, both pass
     -
     -
     -
     -
     -
     -
     - grade_120
   * - extra-drc-11
     - fb7633a
     - the kit's extra DRC rules on the 1.1 layout
     -
     -
     -
     -
     - 0
     -
     - extra_drc
   * - record-1.1
     - 6e6e8a1
     - GDS, ECO, sign-off pass at 120 MHz and at 103 MHz (setup +1.601 ns), every own check, on the layout already built
     - +0.226
     - 0
     - +0.100
     - 0
     - 0
     - 612,482
     - grade_120
   * - release-1.1
     - 82b4d92
     - GDS, ECO, hand-off views, sign-off pass at 120 and 103 MHz with --release, every own check, clean checkout
     - +0.226 (120 MHz), +1.601 (103 MHz)
     - 0
     - +0.100
     - 0
     - 0
     - 612,482
     - release_1_1
   * - eco-1.2
     - 5a29a06, patched
     - metal-only ECO on the 1.1 layout, 9 nets routed on Metal2 and Metal3, GDS
     - +0.180 (flow's extraction)
     - 0
     - +0.101
     - 0
     - 0
     - 612,482
     - eco_1_2
   * - record-1.2
     - 5a29a06, patched
     - sign-off pass of the ECO layout at 120 and 103 MHz with --record, frozen 13 of 13, every own check
     - +0.226 (120 MHz), +1.601 (103 MHz)
     - 0
     - +0.100
     - 0
     - 0
     - 612,482
     - eco_1_2
   * - extra-drc-12
     - 5a29a06, patched
     - the kit's extra DRC rules on the ECO layout, 862 rules
     -
     -
     -
     -
     - 0
     -
     - extra_drc
   * - release-1.2
     - 77cf3d0, patched
     - the 1.1 layout and the ECO from a clean checkout, sign-off pass of both at 120 and 103 MHz with --release, every own check
     - +0.226 (120 MHz), +1.601 (103 MHz)
     - 0
     - +0.100
     - 0
     - 0
     - 612,482
     - release_1_2
   * - power-fetch
     - 615b443 without its clock gates
     - GDS, ECO, sign-off's power check at both grades: 24.1 and 28.0 mW
     - +0.111 (flow's extraction)
     - 0
     - +0.100
     - 0
     - 0
     -
     - power_1_3
   * - power-1
     - 615b443
     - GDS, ECO, whole sign-off at 120 MHz, every check but the record: 22.1 and 25.6 mW, 214 pJ; pins placed afresh
     - +0.198
     - 0
     - +0.100
     - 0
     - 0
     - 614,960
     - power_1_3
   * - mutants-3
     - 7e36555
     - sign-off's mutants check: 90% and 75%, eight survivors
     -
     -
     -
     -
     -
     -
     - mutants
   * - record-1.3
     - ec2303e
     - pins held at 1.2's places, ECO hold margin; sign-off pass at 120 and 103 MHz with --record, 214.1 and 214.5 pJ, every own check
     - +0.123 (120 MHz), +1.498 (103 MHz)
     - 0
     - +0.109
     - 0
     - 0
     - 614,258
     - power_1_3
   * - extra-drc-13
     - ec2303e
     - the kit's extra DRC rules on the record-1.3 layout, 862 rules
     -
     -
     -
     -
     - 0
     -
     - extra_drc
   * - release-1.3
     - f6fa89d
     - GDS, ECO, hand-off views, pins, sign-off pass at 120 and 103 MHz with --release, every own check, clean checkout, 55 minutes
     - +0.123 (120 MHz), +1.498 (103 MHz)
     - 0
     - +0.109
     - 0
     - 0
     - 614,258
     - release_1_3
   * - compact-A
     - ec2303e
     - derivative, two columns of pairs in the west arm, 70.1%, placement
     - -1.735
     -
     -
     -
     -
     -
     - compact_1_4
   * - compact-B
     - ec2303e
     - derivative, release 1.3's corners, pair 3 with an 80 um channel, 69.5%, routed with the ECO stage
     - +0.119 (120 MHz, ECO stage)
     -
     - +0.110
     - 100
     - 0
     -
     - compact_1_4
   * - compact-C
     - ec2303e
     - B with pair 1 19.2 um off the notch, routed with the ECO stage
     - +0.236 (ECO stage)
     -
     - +0.110
     - 21
     - 0
     -
     - compact_1_4
   * - compact-D to -G
     - ec2303e
     - soft blockages over the gap and the corridor beside pair 1, pair 1 38.4 um off the notch; G routed with the ECO stage
     - +0.228 (G, ECO stage)
     -
     - +0.110
     - 12, 37, 55, 0
     - 0
     -
     - compact_1_4
   * - compact-H
     - ec2303e
     - notch rounded outward, 3,185.12 x 1,592.48 um, pair 3 with 15 rows, 70.0%, routed with the ECO stage
     - +0.140 (ECO stage)
     -
     - +0.110
     - 1
     - 0
     -
     - compact_1_4
   * - compact-I
     - ec2303e
     - 3,200.00 x 1,600.04 um, pair 3 with 16 rows, 69.2%, frozen; unloaded buffers removed by the ECO stage
     - +0.217 (ECO stage)
     -
     - +0.110
     - 0
     - 0
     -
     - compact_1_4
   * - record-compact-1.4
     - ec2303e
     - the derivative (DEF 90298142): sign-off pass at 120 and 103 MHz with --record, 209.6 and 210.0 pJ, every own check
     - +0.322 (120 MHz), +1.697 (103 MHz)
     - 0
     - +0.108
     - 0
     - 0
     - 615,080
     - compact_1_4
   * - extra-drc-compact-14
     - ec2303e
     - the kit's extra DRC rules on the record-compact-1.4 layout, 862 rules
     -
     -
     -
     -
     - 0
     -
     - extra_drc
   * - release-1.4
     - 82138cf
     - both layouts to GDS with the ECO stage, hand-off views, pins, sign-off pass for the four levels with --release, every own check, clean checkout, 117 minutes
     - +0.123 and +0.322 (120 MHz), +1.498 and +1.697 (103 MHz)
     - 0
     - +0.109 and +0.108
     - 0
     - 0
     - 614,258 and 615,080
     - release_1_4
   * - mutants-4
     - 5411a1a
     - sign-off's mutants check at region_stabilizer-120 with the bench at 8.333 ns: 28 of 30 and 15 of 20, mutant 12 killed by the stalls run
     -
     -
     -
     -
     -
     -
     - mutants
   * - mutants-5
     - 5411a1a
     - sign-off's mutants check at region_stabilizer: 27 of 30 and 15 of 20, mutant 12 survives at 9.708 ns
     -
     -
     -
     -
     -
     -
     - mutants
   * - record-1.5
     - bfeecc6, d3b31ad
     - both layouts unchanged (DEF 8ca0ee90 and 90298142): sign-off pass at the four levels with --record, the -120 levels on the bench of bfeecc6 at 8.333 ns (4,022 update cycles), the 103 levels on that of d3b31ad, which adds unknown checks
     - +0.123 and +0.322 (120 MHz), +1.498 and +1.697 (103 MHz)
     - 0
     - +0.109 and +0.108
     - 0
     - 0
     - 614,258 and 615,080
     - mutants
   * - release-1.5
     - 1bf8a8e
     - both layouts to GDS, hand-off views with SDF, sign-off pass for the four levels with --release, the simulation with delays of both layouts, every own check, clean checkout, 130 minutes
     - +0.123 and +0.322 (120 MHz), +1.498 and +1.697 (103 MHz)
     - 0
     - +0.109 and +0.108
     - 0
     - 0
     - 614,258 and 615,080
     - release_1_5, gls_1_5
   * - m512-A
     - 7b37094
     - global route
     - -2.189 (placed)
     - -40.095 (placed)
     - not read
     - 10,436
     - not routed
     - not read
     - m512_1_6
   * - m512-B
     - 7b37094
     - global route
     - -0.956 (placed)
     - -17.045 (placed)
     - not read
     - 1,852
     - not routed
     - not read
     - m512_1_6
   * - m512-C
     - 06546f4
     - global route
     - +0.530 (placed), +0.69 after repair
     - 0
     - +0.10
     - 140
     - not routed
     - not read
     - m512_1_6
   * - m512-D
     - 06546f4
     - routed, ECO, sign-off 120 MHz
     - +0.752 (ECO, 120 MHz)
     - 0
     - +0.1106
     - 14
     - 0; sign-off DRC 1,040 NW.b1
     - not read
     - m512_1_6
   * - m512-E
     - 007aa0f
     - sign-off at both grades
     - +0.819 (120 MHz), +2.194 (103 MHz)
     - 0
     - +0.1014
     - 128
     - 0
     - 664,252
     - m512_1_6
   * - m512-P1
     - 007aa0f
     - routed, ECO, sign-off's power check at 120 MHz
     - +0.683 (ECO)
     - 0
     - +0.1105
     - not read
     - 0
     - not read
     - m512_1_6
   * - m512-P2
     - 007aa0f
     - routed, ECO, sign-off's power check at 120 MHz
     - +0.483 (ECO)
     - 0
     - +0.1106
     - not read
     - 0
     - not read
     - m512_1_6
   * - m512-P3
     - 007aa0f
     - ECO stopped (DPL-0033)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - m512_1_6
   * - record-m512-1.6
     - 847c1fb
     - memory derivative F to GDS, hand-off views, sign-off pass at both levels with --record
     - +0.388 (120 MHz), +1.763 (103 MHz)
     - 0
     - +0.1086
     - 72
     - 0
     - 648,459
     - m512_1_6
   * - release-1.6
     - 4803379
     - the three layouts to GDS DEF for DEF, hand-off views with SDF, sign-off pass for the six levels with --release, the simulation with delays of each layout, every own check (40 steps), clean checkout, 123 minutes
     - +0.123, +0.322 and +0.388 (120 MHz), +1.498, +1.697 and +1.763 (103 MHz)
     - 0
     - +0.109, +0.108 and +0.109
     - 0, 0 and 72
     - 0
     - 614,258, 615,080 and 648,459
     - release_1_6
   * - record-1.6
     - 4803379
     - sign-off pass at the six levels with --record on the build of release-1.6, each level in a run of its own; runs/signoff.csv unchanged
     - as release-1.6
     - 0
     - as release-1.6
     - as release-1.6
     - 0
     - as release-1.6
     - release_1_6
   * - relayout-1.7a
     - 2dcc07c
     - the three layouts to GDS on the mended RTL, hand-off views; the reset bound of the release layout missed half a period once the SDF had its clear arcs, and the memory derivative's timing model missed the block by 7 ps
     - +0.255, +0.325 and +0.108 (ECO stage)
     - 0
     - +0.110, +0.111 and +0.111
     - not kept
     - 0
     - not kept
     - release_1_7
   * - m512-wire-1.7
     - 2dcc07c
     - memory derivative with repair_design -max_wire_length 800 before timing repair, to GDS; the timing model still missed by 7 ps, not kept
     - +0.373 (ECO stage)
     - 0
     - +0.110
     - not kept
     - 0
     - not kept
     - release_1_7
   * - relayout-1.7b
     - 2dcc07c
     - the three layouts with constraints/layout.sdc and the readies' registers at twice the drive; reset bound met, sign-off's crossing check failed the memory derivative
     - +0.279, +0.332 and +0.108 (ECO stage)
     - 0
     - +0.111, +0.110 and +0.111
     - not kept
     - 0
     - not kept
     - release_1_7
   * - keep-1.7
     - 2dcc07c with a keep on the reset bypass mux
     - release and compact layouts to GDS; setup missed, the reset tree strung into 15 buf_16, not kept
     - -0.032 and -0.089 (ECO stage)
     - not kept
     - +0.110 and +0.111
     - not kept
     - 0
     - not kept
     - release_1_7
   * - relayout-1.7
     - bd85751 (the memory derivative with c3a28ed)
     - the three layouts of release 1.7 to GDS, hand-off views, reset bound met
     - +0.271, +0.196 and +0.588 (ECO stage)
     - 0
     - +0.110, +0.111 and +0.111
     - 1, 1 and 116
     - 0
     - 617,876, 615,328 and 646,111
     - release_1_7
   * - record-1.7
     - 79cf7a1
     - sign-off pass at the six levels with --record, each level in a clone of its own sharing one build
     - +0.329, +0.278 and +0.657 (120 MHz), +1.704, +1.653 and +2.032 (103 MHz)
     - 0
     - +0.108, +0.106 and +0.105
     - as relayout-1.7
     - 0
     - 617,876, 615,328 and 646,111
     - release_1_7
   * - release-1.7
     - da18cd4
     - the three layouts to GDS DEF for DEF, hand-off views with SDF, sign-off pass for the six levels with --release, reset bound, the simulation with delays of each layout, every own check (44 steps), clean checkout, 108 minutes
     - as record-1.7
     - 0
     - as record-1.7
     - as relayout-1.7
     - 0
     - as record-1.7
     - release_1_7
   * - extra-drc-17
     - f7255b9
     - the kit's extra DRC rules on each release-1.7 layout (release, compact and memory derivative), 862 rules, three runs side by side
     -
     -
     -
     -
     - 0, 0 and 0
     -
     - extra_drc
