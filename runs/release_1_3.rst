===========
Release 1.3
===========

Run ``release-1.3`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of commit f6fa89d (tag ``v1.3``), the release commit, with an
empty HOME and ``build/`` linked to an empty cache folder. It synthesized the
RTL, built the layout to GDS with the ECO stage, wrote and checked the
hand-off views, compared the abstract's pins with release 1.2's, signed the
layout off at both grades with sign-off's release bars, and ran every own
check on it. The DEF has the SHA-1 of ``record-1.3`` and ``extra-drc-13``
(8ca0ee90), and the routed netlist too (8e43a238), so the extra DRC run holds
for it.

Sign-off
========

Sign-off passed every check that applies at both grades, with nothing open.
The committed views equal the ones built (rebuilt, 16 of 16), the goals are
met (5 of 5: at most 270 pJ per cycle, at most 4,100 and 8,500 update
cycles, the frozen die area), and the figures equal runs/signoff.csv
(record, 17 of 17).

::

   SIGNOFF PASS region_stabilizer-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      16 of 16 items passed, 2 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=25.692 period_ns=8.333 setup_slack_ns=0.1228 hold_slack_ns=0.10925 ... energy_per_cycle_pj=214.09
   figures: ... power_mw=22.1 period_ns=9.708 setup_slack_ns=1.4978 hold_slack_ns=0.10925 ... energy_per_cycle_pj=214.55

.. list-table:: Figures of release-1.3
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 120 MHz
     - 103 MHz
   * - energy per cycle, workload, typical corner
     - 214.1 pJ (25.69 mW)
     - 214.5 pJ (22.10 mW)
   * - setup, slow corner, func and shift (ns)
     - +0.123 and +18.628
     - +1.498 and +18.628
   * - hold, fast corner (ns)
     - +0.109
     - +0.109
   * - update cycles, workload
     - 4,021
     - 4,021
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - mutants, overall and control
     - 90%, 75%
     - 90%, 75%

Own checks
==========

All twelve steps of make signoff passed:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - result
   * - hand-off views
     - LEF, six timing models, six standalone SDCs, three SPEFs, the scan
       chain order, the insertion table and the spare list, written and
       checked, each model within 0.002 ns of the block
   * - pins
     - the 249 signal pins of the abstract equal those of release 1.2
   * - sign-off at both grades
     - the two passes above
   * - hand-off checks on broken views
     - every broken LEF, Liberty, SDC and SPEF failed as it should
   * - scan shift, routed netlist
     - 8 chains shifted (689, 689, five of 688, and 895 flops), 256 bits compared on each, 0 mismatches
   * - floorplan and scan
     - 23 passed, 0 failed: 52.9% on the L, 0 of 5,713 scan flops on no chain, 26 unused spare flops apart from the chains
   * - four-state reset, routed netlist
     - 9 passed, 0 failed
   * - routed-netlist equivalence
     - the placed netlist equals the RTL and the routed netlist the placed one, in the functional mode
   * - clock trees
     - 16 passed, 0 failed: the SRAM clock pins 0.414 to 0.548 ns ahead of the registers' mean at the slow corner, slew 0.051 ns at most
   * - TopMetal2 spacing
     - no TopMetal2 shape in the block
   * - mutant proofs
     - frame_drop proved by k-induction and select_valid within 20 steps,
       each failing without its input rule
   * - sky130 reference
     - 12 of 12 runs in both simulators on the sky130 netlist, 4,019 update cycles at 12.5 ns as the RTL

::

   signoff: 12 passed, 0 failed

The whole target took 55 minutes on 15 cores, while the kit's extra DRC
rules ran beside it on one core. The 16 committed views equal those that the run
built, byte for byte, and the abstract's pins equal the table of release 1.2.

The kit's extra DRC rules were not run in release-1.3; they ran on the same
layout in ``extra-drc-13`` (run record Extra DRC rules): 862 rules, 0
markers.

CI on the release commit would stop at the access counter's wrong-buffer
case, whose patch had been written against the fetch enables of release 1.2
and no longer applied. Commit b290cfe rewrote the patch for the new enables,
and the case fails as before. ``make signoff`` does not run that case, so the
release run is not affected. CI (``.ci/run`` in a clean clone with an empty
HOME) then passed at b290cfe in 594 s.
