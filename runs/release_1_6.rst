===========
Release 1.6
===========

Run ``release-1.6`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of commit 4803379 (tag ``v1.6``), the release commit, with an
empty HOME and ``build/`` linked to an empty cache folder. It synthesized the
RTL of the release and compact layouts once, then ran the three layouts side
by side, each in a make of its own: each to GDS with the ECO stage (the
memory derivative with its own synthesis first), its hand-off views with the
SDF, its pins, sign-off at both grades with the release bars, the simulation
with delays and every own check, and the steps that read only the RTL with
the release layout. It started at 17:53 and ended at 19:56 UTC, 123 minutes
on the machine's 15 cores.

A first start of the same checkout, with ``SIGNOFF_RUN_FLAGS="--release
--record"``, was stopped after 58 minutes: sign-off refuses to write the
record in a release run (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``) at every level. Its build
folder was emptied and the run above started afresh. The record was then
written in runs of its own (``record-1.6``, below).

All three layouts were rebuilt DEF for DEF, the SHA-1 of each final DEF
equal to the one it was signed off with:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - layout
     - final DEF
     - earlier runs with the same DEF
   * - release layout
     - 8ca0ee90
     - ``record-1.3``, ``release-1.4``, ``release-1.5``, ``extra-drc-13``
   * - compact derivative
     - 90298142
     - ``record-compact-1.4``, ``release-1.4``, ``release-1.5``,
       ``extra-drc-compact-14``
   * - memory derivative
     - 61622566
     - ``record-m512-1.6`` and the derivative's extra DRC run (run record
       Memory derivative (release 1.6))

So the three runs of the kit's extra DRC rules (0 markers each) hold for
this release; they were not run again.

Sign-off
========

All six levels passed every check that applies, with nothing open. In each
the committed views equal the ones built (rebuilt, 16 of 16), the goals are
met (5 of 5), and the figures equal runs/signoff.csv as ``record-1.5`` and
``record-m512-1.6`` left it (record, 17 of 17). Frozen, levels and faults
have nothing to judge at these levels.

::

   SIGNOFF PASS region_stabilizer_compact-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_m512-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_compact: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_m512: 31 passed; not applicable: frozen, levels, faults
   signoff: region_stabilizer_compact: 12 steps, failed: none
   signoff: region_stabilizer_m512: 12 steps, failed: none
   signoff: region_stabilizer: 16 steps, failed: none
   signoff: 40 passed, 0 failed

.. list-table:: Figures of release-1.6 (sign-off's report of each level)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - release, 120 MHz
     - release, 103 MHz
     - compact, 120 MHz
     - compact, 103 MHz
     - memory, 120 MHz
     - memory, 103 MHz
   * - energy per cycle, workload, typical corner
     - 214.1 pJ (25.69 mW)
     - 214.5 pJ (22.10 mW)
     - 209.6 pJ (25.15 mW)
     - 210.0 pJ (21.64 mW)
     - 202.4 pJ (24.29 mW)
     - 202.8 pJ (20.89 mW)
   * - setup, slow corner, func (ns)
     - +0.123
     - +1.498
     - +0.322
     - +1.697
     - +0.388
     - +1.763
   * - setup, slow corner, shift (ns)
     - +18.628
     - +18.628
     - +18.324
     - +18.324
     - +19.345
     - +19.345
   * - hold, fast corner (ns)
     - +0.109
     - +0.109
     - +0.108
     - +0.108
     - +0.109
     - +0.109
   * - IR drop, worst rail
     - 0.055%
     - 0.047%
     - 0.084%
     - 0.072%
     - 0.104%
     - 0.089%
   * - update cycles, workload
     - 4,022
     - 4,021
     - 4,022
     - 4,021
     - 4,022
     - 4,021
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%

The power counted per access (``make power-per-access``) is not part of
make signoff; its figures stay those of ``record-1.5`` for the release and
compact layouts and ``record-m512-1.6`` for the memory derivative, whose
sign-off figures this run reproduced.

Own checks
==========

All 40 steps of make signoff passed, 16 on the release layout and 12 on each
derivative:

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - step
     - release layout
     - compact derivative
     - memory derivative
   * - hand-off views
     - written and checked, with the routed netlist and the SDF at slow and
       fast
     - the same, files named region_stabilizer_compact_*
     - the same, files named region_stabilizer_m512_*
   * - pins
     - the 249 signal pins equal flow/pins_frozen.tcl
     - equal flow/compact/pins_frozen.tcl
     - equal flow/pins_frozen.tcl, the release layout's places
   * - outputs that drive nothing
     - 313: the 312 spare outputs and the listed rebuffer10626
     - 312, all of spare cells
     - 312, all of spare cells
   * - sign-off at both grades
     - the two passes above
     - the two passes above
     - the two passes above
   * - hand-off checks on broken views
     - every broken LEF, Liberty, SDC and SPEF failed as it should
     - the same
     - the same
   * - scan shift
     - 8 chains (689, 689, 688 x 5, 895), 0 mismatches
     - the same lengths, 0 mismatches
     - 8 chains (690 x 3, 689 x 4, 895), 0 mismatches
   * - floorplan and scan
     - passed, utilization 52.9% on the L
     - passed, utilization 69.2% on the L
     - passed with the bank checks, utilization 59.4% on the L, notch
       1458.72 x 914.76 um
   * - four-state reset
     - 9 of 9 on the synthesized and on the routed netlist
     - 9 of 9 on the routed netlist
     - 9 of 9 on its synthesized and on its routed netlist
   * - equivalence
     - the routed netlist equals the RTL through the placed one
     - the same
     - the same, against its own RTL list
   * - clock trees
     - 16 of 16
     - 16 of 16
     - 32 of 32 (sixteen macro clock pins)
   * - TopMetal2
     - no TopMetal2 shape
     - no TopMetal2 shape
     - no TopMetal2 shape
   * - simulation with delays
     - 60 runs passed, 5,863 violations excused by rule, none other
     - 60 runs passed, 5,853 excused, none other
     - 60 runs passed, 6,005 excused, none other
   * - unloaded check on a bad input
     - rebuffer10626 fails the check when it is not listed
     - (run once)
     - (run once)
   * - mutant proofs
     - both proofs and their failing cases
     - (run once, RTL only)
     - (run once, RTL only)
   * - sky130 reference
     - 12 of 12 runs in both simulators at the IHP RTL's cycles
     - (run once, RTL only)
     - (run once, RTL only)
   * - simulation with delays on broken inputs
     - a late path, a path without its hold cells and an unlisted
       synchronizer each failed it
     - (run once)
     - (run once)

Each layout's table of the simulation with delays equals the one in
runs/gls/ in every column but the run times, which follow the machine's
load; the verdicts, cycles, violation counts and exceptions are the same.

Record
======

Run ``record-1.6`` wrote the record at the six levels on the build of
``release-1.6``, each level in a run of its own (``signoff run`` with
``--record``, two cores each, six side by side, from 19:59 to 20:49 UTC),
each in its own clone of 4803379 whose ``build/`` links to that build.
Every level passed with the record written, not compared, which sign-off
counts as not applicable; runs/signoff.csv came out byte for byte as
committed, since every figure equals the one recorded before.

::

   SIGNOFF PASS region_stabilizer-120: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_compact-120: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_m512-120: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_m512: 30 passed; not applicable: frozen, levels, faults, record
