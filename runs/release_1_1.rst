===========
Release 1.1
===========

Run ``release-1.1`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of commit 82b4d92 (tag ``v1.1``), the release commit, with an
empty HOME and ``build/`` linked to an empty cache folder. It synthesized and
built the layout at 120 MHz with the ECO stage, wrote and checked the
hand-off views, signed the layout off at both grades with sign-off's release
bars, and ran every own check on it. The final DEF has the SHA-1 of the
layout of ``record-1.1`` and ``extra-drc-11`` (c2802e58), so the extra DRC
run holds for it.

Sign-off
========

Sign-off passed all 31 checks that apply at each grade, with nothing open.
The committed views equal the ones built (rebuilt, 16 of 16), and the figures
equal runs/signoff.csv, which record-1.1 recorded (record, 16 of 16 at each
grade):

::

   PASS  rebuilt      16 of 16 items passed, 5 s
   ...
   PASS  lvs          10 of 10 items passed, 1309 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_update_cycles=4021 synth_cells=24146 die_area_um2=6.6476e+06 core_area_um2=6.4205e+06 cell_area_um2=6.1248e+05 wire_length_um=2.4911e+06 power_mw=36.116 period_ns=8.333 setup_slack_ns=0.22618 hold_slack_ns=0.099822 ...
   SIGNOFF PASS region_stabilizer-120: 31 passed; not applicable: frozen, levels, faults
   ...
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_update_cycles=4021 synth_cells=24146 die_area_um2=6.6476e+06 core_area_um2=6.4205e+06 cell_area_um2=6.1248e+05 wire_length_um=2.4911e+06 power_mw=31.055 period_ns=9.708 setup_slack_ns=1.6012 hold_slack_ns=0.099822 ...
   SIGNOFF PASS region_stabilizer: 31 passed; not applicable: frozen, levels, faults

.. list-table:: Figures of release-1.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 120 MHz
     - 103 MHz
   * - setup, slow corner, func and shift (ns)
     - +0.226 and +19.280
     - +1.601 and +19.280
   * - hold, fast, typical and slow corners (ns)
     - +0.0998, +0.162 and +0.254
     - +0.0998, +0.162 and +0.254
   * - static IR drop
     - 0.054% (0.65 mV)
     - 0.047% (0.56 mV)
   * - power, workload, typical corner
     - 36.1 mW
     - 31.1 mW
   * - placed standard cells without fill
     - 32,107 (31,665 logic, 442 spare and tie), 612,482 um2
     - the same layout
   * - signal wire, router violations
     - 2,491,078 um, 0
     - the same layout
   * - clock slew at the clock pins, typical; port-register skew
     - 0.053 ns, 0.130 ns
     - 0.053 ns, 0.130 ns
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

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - result
   * - hand-off views
     - LEF, six timing models, six standalone SDCs at 8.333 ns, two SPEFs,
       the scan chain order, the insertion table and the spare list written
       and checked; each model within 2 ps of the block's clock to output
   * - hand-off checks on broken views
     - every broken LEF, Liberty, SDC and SPEF failed as it should, and so
       did standalone constraints that keep the grade's period variable
   * - scan shift
     - 8 chains shifted, 256 bits compared on each, 0 mismatches
   * - floorplan and scan
     - 23 passed, 0 failed (utilization 52.8% on the L, 26 unused spare
       flops apart from the chains)
   * - four-state reset, netlist
     - 9 passed, 0 failed
   * - equivalence, routed netlist
     - the placed netlist equals the RTL, and the routed one the placed one,
       spares included, with scan_en and test_mode at 0
   * - clock trees
     - 16 passed, 0 failed; the SRAMs 0.46 to 0.53 ns ahead of the register
       mean at the slow corner
   * - TopMetal2 spacing
     - no TopMetal2 shape in the block
   * - mutant proofs
     - both proofs pass, and both fail without their input rule
   * - sky130 reference
     - 12 of 12 runs pass in both simulators, 4,019 update cycles at 12.5 ns
       as the IHP RTL

::

   signoff: 11 passed, 0 failed

   real	68m48.371s

The whole target took 69 minutes on 15 cores while CI ran beside it for 12
of them.

The kit's extra DRC rules were not run in release-1.1; they ran on the same
layout in ``extra-drc-11`` with no marker. CI's own steps ran on the release
commit in 12 minutes and passed (``ci: 5 passed, 0 failed``).
