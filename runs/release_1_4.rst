===========
Release 1.4
===========

Run ``release-1.4`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of commit 82138cf (tag ``v1.4``), the release commit, with an
empty HOME and ``build/`` linked to an empty cache folder. It synthesized the
RTL once and built both layouts to GDS with the ECO stage, wrote and checked
each layout's hand-off views, compared each abstract's pins with its table,
signed each layout off at both grades with sign-off's release bars, and ran
every own check on each. It took 117 minutes on the machine's 15 cores.

Both layouts were rebuilt DEF for DEF: the release layout has the SHA-1 of
``record-1.3``, ``release-1.3`` and ``extra-drc-13`` (8ca0ee90), and the
compact derivative that of ``record-compact-1.4`` and
``extra-drc-compact-14`` (90298142), so both extra DRC runs hold for the
release.

Sign-off
========

All four levels passed every check that applies, with nothing open. In each
the committed views equal the ones built (rebuilt, 16 of 16), the goals are
met (5 of 5: at most 270 pJ per cycle, at most 4,100 and 8,500 update
cycles, the die area), and the figures equal runs/signoff.csv (record, 17 of
17).

::

   SIGNOFF PASS region_stabilizer-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_compact-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_compact: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      16 of 16 items passed, 3 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=25.692 ... setup_slack_ns=0.1228 hold_slack_ns=0.10925 ... energy_per_cycle_pj=214.09
   figures: ... power_mw=22.1 ... setup_slack_ns=1.4978 hold_slack_ns=0.10925 ... energy_per_cycle_pj=214.55
   figures: ... power_mw=25.153 ... setup_slack_ns=0.32236 hold_slack_ns=0.1084 ... energy_per_cycle_pj=209.6
   figures: ... power_mw=21.637 ... setup_slack_ns=1.6974 hold_slack_ns=0.1084 ... energy_per_cycle_pj=210.05

.. list-table:: Figures of release-1.4
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release, 120 MHz
     - release, 103 MHz
     - compact, 120 MHz
     - compact, 103 MHz
   * - energy per cycle, workload, typical corner
     - 214.1 pJ (25.69 mW)
     - 214.5 pJ (22.10 mW)
     - 209.6 pJ (25.15 mW)
     - 210.0 pJ (21.64 mW)
   * - setup, slow corner, func (ns)
     - +0.123
     - +1.498
     - +0.322
     - +1.697
   * - hold, fast corner (ns)
     - +0.109
     - +0.109
     - +0.108
     - +0.108
   * - update cycles, workload
     - 4,021
     - 4,021
     - 4,021
     - 4,021

Own checks
==========

All 25 steps of make signoff passed, 14 on the release layout and 11 on the
derivative:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - step
     - release layout
     - compact derivative
   * - hand-off views
     - written and checked, each model within 0.002 ns of the block
     - the same, every file named region_stabilizer_compact_*
   * - outputs that drive nothing
     - 313: the 312 spare outputs and the listed rebuffer10626
     - 312, all of spare cells
   * - pins
     - the 249 signal pins equal flow/pins_frozen.tcl
     - the 249 signal pins equal flow/compact/pins_frozen.tcl
   * - sign-off at both grades
     - the two passes above
     - the two passes above
   * - hand-off checks on broken views
     - every broken LEF, Liberty, SDC and SPEF failed as it should
     - the same
   * - scan shift
     - 8 chains shifted on the placed netlist, 0 mismatches
     - the same on the derivative's chains
   * - floorplan and scan
     - 23 of 23, utilization 52.9% on the L
     - 23 of 23, utilization 69.2% on the L, pair 3's 80.48 um channel
   * - four-state reset
     - 9 of 9 on the synthesized netlist
     - 9 of 9 on the routed netlist
   * - equivalence
     - the routed netlist equals the RTL through the placed one
     - the same
   * - clock trees
     - 16 of 16, macros 0.41 to 0.55 ns early
     - 16 of 16, macros 0.52 to 0.60 ns early
   * - TopMetal2
     - no TopMetal2 shape
     - no TopMetal2 shape
   * - unloaded check on a bad input
     - rebuffer10626 fails the check when it is not listed
     - (run once)
   * - mutant proofs
     - both proofs and their failing cases
     - (run once, RTL only)
   * - sky130 reference
     - 12 of 12 runs in both simulators at the IHP RTL's cycles
     - (run once, RTL only)

The model check's wrapper, which is not judged, printed -0.131 ns on
s_mask_tready for the release layout and -0.391 ns on s_vec_tready for the
derivative at 8.333 ns and the slow corner, as in their record runs
(integration notes, Release 1.4).
