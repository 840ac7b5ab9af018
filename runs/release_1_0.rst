===========
Release 1.0
===========

Run ``release-1.0`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of commit 96c0ac0, the release commit, with an empty HOME and
``build/`` linked to an empty cache folder. It built the layout from the RTL
with the ECO stage, signed it off with sign-off's release bars, and ran every
own check on it. The layout is the one of run ``eco-2``: the final DEF has the
same SHA-1 (6d65f92a), and so the extra DRC run on eco-2 (``extra-drc-2``)
holds for it.

Sign-off
========

Sign-off passed all 30 checks that apply, with nothing open, and its figures
equal runs/signoff.csv, which eco-2 recorded (the record check compares them):

::

   PASS  drc          3 of 3 items passed, 1366 s
   PASS  lvs          10 of 10 items passed, 1411 s
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_update_cycles=4021 synth_cells=23995 die_area_um2=6.6476e+06 core_area_um2=6.4205e+06 cell_area_um2=6.0954e+05 wire_length_um=2.5408e+06 power_mw=30.816 period_ns=9.708 setup_slack_ns=1.2246 hold_slack_ns=0.10025 ...
   SIGNOFF PASS region_stabilizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Figures of release-1.0
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup, slow corner, func and shift
     - +1.225 ns and +19.358 ns
   * - hold, fast, typical and slow corners
     - +0.100, +0.164 and +0.269 ns
   * - placed standard cells without fill
     - 31,896, 609,544 um2
   * - signal wire, router violations
     - 2,540,777 um, 0
   * - static IR drop
     - 0.054% (0.65 mV)
   * - power, workload, typical corner
     - 30.8 mW
   * - clock slew at the clock pins, typical; port-register skew
     - 0.109 ns, 0.150 ns
   * - coverage, lines and branches
     - 100%, 99.5%
   * - mutants, overall and control
     - 93.3%, 80%
   * - update cycles, workload
     - 4,021

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - result
   * - hand-off views
     - LEF, six timing models, six standalone SDCs and two SPEFs written and
       checked; each model within 3 ps of the block's clock to output
   * - hand-off checks on broken views
     - every broken LEF, Liberty, SDC and SPEF failed as it should
   * - scan shift
     - 8 chains shifted, 256 bits compared on each, 0 mismatches
   * - floorplan and scan
     - 23 passed, 0 failed (utilization 52.8% on the L)
   * - four-state reset, netlist
     - 9 passed, 0 failed
   * - equivalence, routed netlist
     - the placed netlist equals the RTL, and the routed one the placed one,
       with scan_en and test_mode at 0
   * - clock trees
     - 16 passed, 0 failed; the SRAMs 0.43 to 0.56 ns ahead of the register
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

   real	55m33.266s

The whole target took 56 minutes on 15 cores, of which the layout took about
4 and sign-off 24. Not run in release-1.0: the kit's extra DRC rules, which
ran on the same layout in ``extra-drc-2``, and CI's own steps, which ran on the
same commit in 13 minutes and passed (``ci: 5 passed, 0 failed``).
