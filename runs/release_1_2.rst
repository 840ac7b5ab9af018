===========
Release 1.2
===========

Run ``release-1.2`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of commit 77cf3d0 (tag ``v1.2``), the release commit, with an
empty HOME and ``build/`` linked to an empty cache folder. It built the
release 1.1 layout from the frozen RTL and scripts, signed it off at both
grades, ran the base's own checks, then applied the ECO's patches, built the
metal-only ECO on the 1.1 database, wrote and checked its hand-off views,
signed it off at both grades with sign-off's release bars, and ran every own
check on it. The base DEF has the SHA-1 of release 1.1 (c2802e58), and the
ECO's DEF and routed netlist those of ``record-1.2``, ``eco-1.2`` and
``extra-drc-12`` (DEF 07ace6d9, netlist 0503eab7), so the extra DRC run holds
for it.

Sign-off
========

Sign-off passed every check that applies, with nothing open, in all four
configurations. The ECO's committed views equal the ones built (rebuilt,
16 of 16), its [frozen] table holds (13 of 13), its goals are met (8 of 8:
0 cells added, removed, moved or resized, 9 nets rerouted), and every
configuration's figures equal runs/signoff.csv (record, 16 of 16). The base
configurations no longer compare views, so their rebuilt check does not
apply.

::

   SIGNOFF PASS region_stabilizer-120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS region_stabilizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  rebuilt      16 of 16 items passed, 4 s
   PASS  frozen       13 of 13 items passed, 413 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_update_cycles=4021 synth_cells=24063 ... power_mw=36.117 period_ns=8.333 setup_slack_ns=0.22618 hold_slack_ns=0.099822 ...
   SIGNOFF PASS region_stabilizer-eco-120: 32 passed; not applicable: levels, faults
   ...
   SIGNOFF PASS region_stabilizer-eco: 32 passed; not applicable: levels, faults

.. list-table:: Figures of release-1.2, the ECO layout
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 120 MHz
     - 103 MHz
   * - setup, slow corner, func and shift (ns)
     - +0.226 and +18.445
     - +1.601 and +18.445
   * - hold, fast corner (ns)
     - +0.0998
     - +0.0998
   * - changed path into prdata[2], setup and hold (ns)
     - +5.989 and +0.409
     - +5.989 and +0.409
   * - power, workload, typical corner
     - 36.1 mW
     - 31.1 mW
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 9
     - the same layout
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - mutants, overall and control
     - 93.3%, 80%
     - 93.3%, 80%
   * - update cycles, workload
     - 4,021
     - 4,021

Own checks
==========

The base's eleven steps passed as in release-1.1: its hand-off views and
their broken copies, scan shift, floorplan and scan, four-state reset,
routed-netlist equivalence, clock trees, TopMetal2, mutant proofs and the
sky130 reference's testbench. The ECO's ten steps:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - result
   * - hand-off views
     - LEF, six timing models, six standalone SDCs, two SPEFs, the scan
       chain order, the insertion table and the spare list with 3 spares in
       use, written and checked
   * - sign-off at both grades
     - the four passes above
   * - changed path
     - setup +6.794 to +5.989 ns, hold +0.295 to +0.409 ns, at both grades
   * - hand-off checks on broken views
     - every broken LEF, Liberty, SDC and SPEF failed as it should
   * - scan shift, routed netlist
     - 8 chains shifted, 256 bits compared on each, 0 mismatches
   * - floorplan and scan
     - 23 passed, 0 failed (26 unused spare flops apart from the chains)
   * - four-state reset, routed netlist
     - 9 passed, 0 failed
   * - clock trees
     - 16 passed, 0 failed
   * - TopMetal2 spacing
     - no TopMetal2 shape in the block
   * - masks against release 1.1
     - 4 of 34 layers changed (Via1, Metal2, Via2, Metal3), no front-end or
       held layer; the moved cell and the held Metal2 of the cases failed as
       they should

::

   PASS mask_cases     the copy passes unchanged, the moved cell fails on front-end masks, held Metal2 fails
   signoff: 21 passed, 0 failed

   real	122m35.877s

The whole target took 123 minutes on 15 cores, while CI ran beside it twice
(6 minutes to a fault of a fresh tree, fixed in 166a3d8, then 11 minutes to a
pass). The committed views and the committed mask table equal those that
the run built, byte for byte.

The kit's extra DRC rules were not run in release-1.2; they ran on the same
ECO layout in ``extra-drc-12`` with no marker.
