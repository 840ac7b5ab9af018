===========
Release 1.5
===========

Run ``release-1.5`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of commit 1bf8a8e (tag ``v1.5``), the release commit, with an
empty HOME and ``build/`` linked to an empty cache folder. It synthesized the
RTL once, then ran the two layouts side by side: each to GDS with the ECO
stage, its hand-off views with the new SDF, its pins, sign-off at both grades
with the release bars, the simulation with delays and every own check, and
the steps that read only the RTL with the release layout. It took
130 minutes on the machine's 15 cores.

Both layouts were rebuilt DEF for DEF: the release layout has the SHA-1 of
``record-1.3``, ``release-1.4`` and ``extra-drc-13`` (8ca0ee90), and the
compact derivative that of ``record-compact-1.4``, ``release-1.4`` and
``extra-drc-compact-14`` (90298142), so both extra DRC runs hold for this
release.

Sign-off
========

All four levels passed every check that applies, with nothing open. In each
the committed views equal the ones built (rebuilt, 16 of 16), the goals are
met (5 of 5), and the figures equal runs/signoff.csv as ``record-1.5`` left
it (record, 17 of 17).

::

   SIGNOFF PASS region_stabilizer_compact-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_compact: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer: 31 passed; not applicable: frozen, levels, faults
   signoff: region_stabilizer_compact: 12 steps, failed: none
   signoff: region_stabilizer: 16 steps, failed: none
   signoff: 28 passed, 0 failed

.. list-table:: Figures of release-1.5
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
     - 4,022
     - 4,021
     - 4,022
     - 4,021
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%

The 120 MHz levels now run their bench and gate simulation at 8.333 ns, so
their update cycles are 4,022 where release-1.4 gave 4,021 at 9.708 ns.

Own checks
==========

All 28 steps of make signoff passed, 16 on the release layout and 12 on
the derivative:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - step
     - release layout
     - compact derivative
   * - hand-off views
     - written and checked, with the routed netlist and the SDF at slow and
       fast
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
     - passed, utilization 52.9% on the L
     - passed, utilization 69.2% on the L
   * - four-state reset
     - 9 of 9 on the synthesized and on the routed netlist
     - 9 of 9 on the routed netlist
   * - equivalence
     - the routed netlist equals the RTL through the placed one
     - the same
   * - clock trees
     - 16 of 16
     - 16 of 16
   * - TopMetal2
     - no TopMetal2 shape
     - no TopMetal2 shape
   * - simulation with delays
     - 60 runs passed, 5,863 violations excused by rule, none other
     - 60 runs passed, 5,853 excused, none other
   * - unloaded check on a bad input
     - rebuffer10626 fails the check when it is not listed
     - (run once)
   * - mutant proofs
     - both proofs and their failing cases
     - (run once, RTL only)
   * - sky130 reference
     - 12 of 12 runs in both simulators at the IHP RTL's cycles
     - (run once, RTL only)
   * - simulation with delays on broken inputs
     - a late path, a path without its hold cells and an unlisted
       synchronizer each failed it
     - (run once)

The simulation with delays is recorded in the run record Simulation with
delays (release 1.5). Its gls-fault step wrote the unlisted-synchronizer
case's verdict over the release layout's own table after the gls step had
passed. The table in runs/gls/ was copied from the build before that step,
and the fault case writes into its own folder since c9156e7.
