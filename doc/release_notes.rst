=============
Release notes
=============

Release 1.0
===========

Release 1.0 is ``region_stabilizer`` at four fusion lanes, implemented flat on
IHP SG13G2 at 103 MHz in the L-shaped outline of 3,646.40 x 1,823.06 um, with
eight RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. Its layout is the one that
``make signoff`` builds from a clean checkout: the run ``eco-2`` built it from
commit 9b11285 and signed it off, and the release commit builds the same
layout, DEF for DEF, because the commits between them change only the
testbench, simulation-only assertion state and the documents. The README
names the release commit and the run of ``make signoff`` from it.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - contents
   * - RTL
     - ``rtl/``, one module per file, with the IHP and sky130 wrappers
   * - verification
     - reference model, top-level testbench with twelve runs, the fusion
       lane's unit testbench, the four-state reset check, scan shift through
       every chain, equivalence of the placed and routed netlists with the
       RTL, and the mutant proofs
   * - constraints
     - functional and scan shift modes, the flow's constraints, the timing
       models' constraints and the sky130 reference's constraints
   * - layout flow
     - synthesis, floorplan, macro and pin placement, power grid, scan swap
       and stitch, placement, clock trees, global and detailed routing, fill,
       and the ECO stage on the routed layout
   * - hand-off views
     - GDS, LEF abstract with antenna figures, timing models for func and
       shift at three corners with clock insertion delays, routed netlist,
       SPEF at the slow and fast corners, standalone constraints per mode and
       corner, and the scan chain order (``make handoff``)
   * - documents
     - specification, interface, design review, integration notes, port note
       and these notes

Changes since the first signed-off layout
-----------------------------------------

* The testbench applies each reset at exactly the specified minimum of 80 ns,
  alone and together, in each cycle of the transfers between the clocks. It
  found that a presetn two clk cycles after a COMMIT let an update start with
  a set that was never on offer. The configuration transfer register and the
  status snapshot now hold still while their own side's reset is asserted.
* The flow's repair keeps slew and load inside 60% and 80% of the cells'
  limits, after the new netlist's first layout left a 2.4 ns slew on a
  readout path.
* An ECO stage after detailed routing repairs hold, setup, slew and
  capacitance on parasitics extracted per corner as sign-off extracts them.
  The fast corner's hold is +0.100 ns, up from +0.030 ns.
* The LEF abstract leaves the notch free on every layer and carries antenna
  figures on every signal pin. Timing models exist for both modes at three
  corners and state the clock insertion delays. The hand-off constraints
  need no helper.
* The latency and macro-access assertions are armed from the first reset.
  The vector error counter's saturation is tested, and the surviving mutants
  are settled in runs/mutants.rst.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it ran
   * - ``make signoff`` from a clean checkout
     - the layout to GDS with the ECO stage, sign-off of every check, the
       hand-off views with their checks and the checks on broken views, scan
       shift through every chain, the floorplan and scan checks, the
       four-state reset check on the netlist, equivalence of the routed
       netlist, the clock tree report, the TopMetal2 spacing check, the
       mutant proofs and the sky130 reference's testbench
   * - ``make signoff SIGNOFF_RUN_FLAGS=--release``
     - the same, with sign-off's release bars, comparing its figures with
       runs/signoff.csv
   * - ``make signoff-extra-drc``
     - the kit's extra DRC rules on the release layout, which sign-off leaves
       out of a release of over 10,000 cells
   * - ``make ci``
     - sign-off's function checks, the unit testbench, the four-state reset
       check, the flow through placement with its checks and their failing
       cases, and sign-off's early checks on the placed layout

Not run for the release: gate-level simulation with back-annotated delays, a
layout of the sky130 reference, an ATPG run on the scan chains, and any check
of the chip around the block.

Known limits
------------

The README lists the known limits, and they hold for this release.
