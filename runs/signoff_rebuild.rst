=====================
Rebuild with sign-off
=====================

Run ``rebuild-1``: ``make signoff`` in a fresh clone of commit 7594e2e, with an
empty build folder and an empty HOME, on 8 threads. It synthesized the frozen
RTL, ran the layout to GDS, the whole sign-off run, the hand-off views and
every own check, in 39 minutes. The layout came out the same as ``route-2``,
and the sign-off figures equalled those in runs/signoff.csv to the digit.

::

   PASS  drc          3 of 3 items passed, 1254 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 1285 s
   SIGNOFF PASS region_stabilizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - sign-off run
     - SIGNOFF PASS, 29 checks passed
   * - hand-off views
     - every view written and checked
   * - scan shift
     - 8 chains (681 x 6, 680, 895 flip-flops), 256 bits each, no mismatch
   * - floorplan and scan targets
     - 23 passed, 0 failed, utilization 52.8% of the L before repair
   * - four-state reset, synthesized netlist
     - 9 passed, 0 failed
   * - equivalence of the routed netlist
     - failed to start: the placed netlist that the proof goes through was
       not written
   * - clock trees
     - 16 passed, 0 failed, macros 0.42 to 0.55 ns early, slew 0.051 ns
   * - TopMetal2 spacing
     - passed, no TopMetal2 shape
   * - sky130 reference
     - 12 runs passed in both simulators, 4,019 update cycles as the RTL at 12.5 ns

The equivalence target lacked its prerequisite on the placed netlist, which a
working build folder always held. With the prerequisite added (commit
3a3e2b9), ``make equiv-final`` on the same build proved the placed netlist
equal to the RTL in 12 s and the routed netlist equal to the placed one in
4 s. The proof holds scan_en and test_mode at 0 and leaves glitches and the
clock crossings to sign-off's crossing check.

The kit's extra DRC rules were not part of this run. They ran once, on the
first routed layout (``route-1``), and found nothing.

Second rebuild
==============

Run ``rebuild-2``: ``make signoff`` again in a fresh clone of commit 3a3e2b9,
which adds that prerequisite, in 40 minutes. Every step passed, with the same
sign-off figures.

::

   SIGNOFF PASS region_stabilizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS equiv    3_3_place_gp.v equals the RTL in functional mode, 13 s
   PASS equiv    region_stabilizer.v equals 3_3_place_gp.v in functional mode, 3 s
   signoff: 9 passed, 0 failed
