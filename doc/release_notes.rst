=============
Release notes
=============

Release 1.7
===========

Release 1.7 mends three faults of the RTL against the specification and the
interface and lays out the release layout, the compact derivative and the
memory derivative again, with the same outlines, pins, registers, latency,
port budgets and update cycles. Every layout has new views and a new mask
set.

Changes since release 1.6
-------------------------

* A buffer is under readout until the cycle in which its readout's last word
  has been transferred on m_map, no longer one edge beyond it. A first mask
  beat put on offer in the cycle after that transfer is no longer counted in
  WAIT_COUNT and is accepted two edges after it goes on offer, as at any
  frame boundary.
* A first mask beat with tlast = 1 is a mask framing error: its update
  starts and is aborted without a swap, MASK_ERRORS counts it, the vector
  buffer is flushed and both inputs drop until their next frame. Release 1.6
  fused such a frame as a good one.
* A status request raised before presetn's release is acknowledged without a
  load, so the first status set after presetn carries the counts of a
  snapshot taken after the release, at most 11 pclk and 6 clk cycles after
  it. Release 1.6 could show counts from before presetn with STATUS_VALID 1.
* The status snapshot's take is held low in a core reset by a register that
  the reset clears instead of by the reset net, so the first snapshot after a
  core reset comes one clk cycle later, and the rst_n port reaches no logic
  around its synchronizer in any netlist.
* A directed testbench checks the three mended faults at the ports at both
  grades' periods and fails on each fault put back (``make unit-directed``,
  ``make unit-directed-fault``, in CI).
* ``make reset-bound`` checks the assertion of rst_n and presetn on each
  layout's hand-off SDF at slow and fast: every register that it clears
  within one period of its clock, and s_mask_tready, s_vec_tready,
  m_map_tvalid and pready within half of it, as the testbench needs. It runs
  in make signoff on every layout, with a failing case. The hand-off SDF now
  carries each register's clear arc, which it gave 0 ns before.
* Every layout's flow reads constraints/layout.sdc, which aims the reset's
  assertion at the three registers behind the stream readies and the readout
  valid, and the release and compact layouts start those registers with
  twice the drive. The memory derivative's capture script takes inverter
  pairs on the read ports out and follows each read mux bit through four
  gates.
* The specification, the interface and the integration notes state five
  points that they left open: a discarded beat with tlast = 1 ends a drop,
  an update whose last mask beat has been accepted always swaps, framing
  errors act from the next clk edge, a counter counts within one clk cycle of
  its event (a status read 17 pclk cycles after the last event sees it), and
  pclk may stop while the core holds a configuration set.

The layouts sign off at both grades (run ``record-1.7``; DEFs 17940244,
043054df and 5271493b):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release layout
     - compact derivative
     - memory derivative
   * - setup at 120 MHz and 103 MHz, slow
     - +0.329 and +1.704 ns
     - +0.278 and +1.653 ns
     - +0.657 and +2.032 ns
   * - hold at fast
     - +0.108 ns
     - +0.106 ns
     - +0.105 ns
   * - energy per cycle at 120 MHz, sign-off's check
     - 216.1 pJ
     - 211.8 pJ
     - 200.7 pJ
   * - energy per cycle at 120 MHz, every macro access counted
     - 342.7 pJ
     - 338.4 pJ
     - 296.5 pJ
   * - stream readies and m_map_tvalid after rst_n, slow
     - 3.26 ns at most
     - 2.66 ns at most
     - 3.36 ns at most

The release commit is da18cd4. ``make signoff SIGNOFF_RUN_FLAGS=--release``
from a clean checkout of it (run ``release-1.7``, 108 minutes) rebuilt the
three layouts DEF for DEF with their views equal to those committed, gave
SIGNOFF PASS at the six levels with 31 checks each and every figure equal to
the record, and passed all 44 steps, among them each layout's simulation
with delays on the SDF with the clear arcs (60 of 60 runs each) and its
reset bound. The kit's extra DRC rules, which make signoff leaves out, ran
on the three rebuilt layouts after that run and found 0 markers in each
(run record Extra DRC rules, run ``extra-drc-17``).

After the release, the directed testbench also checks a vector framing error
that acts while the mask input is in a frame and accepts no beat at that
edge: the mask input must drop the rest of its frame with no vector offered,
and the next frame pair must update from the map before it. A copy of the
RTL whose mask input stays in its frame at that error must fail it (``make
unit-directed-fault``, in CI). The RTL and the layouts are unchanged.

Release 1.6
===========

Release 1.6 adds a third layout, the memory derivative
``region_stabilizer_m512``, beside the two layouts of release 1.5, which it
leaves unchanged. Each of its eight map banks holds its 1,000 words in two
RM_IHPSG13_1P_512x64_c2_bm_bist macros instead of one 1024x64, in the release
outline with the notch's lower edge one row lower. Registers, ports, pins,
latency, port budgets and update cycles are those of release 1.5.

Changes since release 1.5
-------------------------

* A third SRAM wrapper, rtl/ihp/map_sram_m512.sv, chosen by the derivative's
  file list and design files (design_m512.json, design_m512-120.json). Every
  other RTL file is release 1.5's. Address bit 9 picks the macro, only the
  addressed macro is enabled, and a select register loaded at each read
  picks the read data. Its unit testbench checks it against a model of the
  bank and fails on a wrong select bit, an unregistered select and both
  macros enabled (``make unit-m512``, ``make unit-m512-fault``, in CI).
* The derivative's layout (flow/m512/): sixteen macros as eight banks, each
  bank's two macros across a channel with its capture registers and read mux
  between them, in three columns; pair selects in regions where their two
  channels meet; the south arm east of the centre column kept free of
  placement; the core reset's synchronizer fed by a chain of its own and
  bounded in the flow's constraints (constraints/flow_m512.sdc), so that the
  first reset clears the stream readies within the testbench's half period;
  the clock tree's leaves aiming at 0.15 ns. Every pin stands at release
  1.2's place.
* Sign-off levels region_stabilizer_m512 and region_stabilizer_m512-120 with
  the specification's limits and the release outline's bounding box as a
  goal, views in views/region_stabilizer_m512/, and every own check of make
  signoff on the derivative: floorplan and bank check, pins, scan shift,
  four-state reset, routed equivalence, clock report, TopMetal2, unloaded
  outputs, hand-off views and their broken copies, and the simulation with
  delays. ``make signoff`` builds and checks the three layouts side by side.
* The access counter reads sixteen macros and fails when both macros of a
  bank are enabled or an unselected macro is read or written, and the power
  per access takes the macro cell and count from the sign-off run.
* The specification's Memory derivative section, reviewed by a reviewer with
  only the requirements and the section (design review, Release 1.6, M1 to
  M10). The port note compares the three SRAM wrappers.
* CI runs the wrapper's testbench, the derivative's access counts and its
  flow through placement with the early checks (``ci-m512``).

The derivative signs off at both grades (run ``record-m512-1.6``, DEF
61622566): setup +0.388 ns at 120 MHz and +1.763 ns at 103 MHz,
hold +0.109 ns, sign-off's energy 202.4 and 202.8 pJ a cycle, and
counted per access 298.1 and 298.5 pJ against the release layout's
340.7 and 341.1 pJ.

The release commit is 4803379 (tag ``v1.6``). ``make signoff
SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of it (run
``release-1.6``, 123 minutes) rebuilt the three layouts DEF for DEF
(8ca0ee90, 90298142 and 61622566) with their views equal to those
committed, gave SIGNOFF PASS at the six levels with 31 checks each and
every figure equal to the record, and passed all 40 steps, each layout's
simulation with delays among them (60 of 60 runs each). The record was
written again at the six levels in runs of their own on that build
(``record-1.6``), with sign-off's figures unchanged. Timing, power and area
of the release and compact layouts are those of release 1.5.

Release 1.5
===========

Release 1.5 hands off the two layouts of release 1.4 unchanged, DEF for DEF
(8ca0ee90 and 90298142), with the same views, and adds the verification
that a chip team expects before it takes the block: the routed netlist of
each layout simulated with its layout's delays at both grades and at the
slow and fast corners, the testbench at each grade's own period, and an
answer for every mutant that survives sign-off's draw. RTL, registers,
ports, pins and port budgets are those of 1.4.

Changes since release 1.4
-------------------------

* The specification has a Verification section: what each simulation,
  proof and timing check covers and leaves out at each layout, grade and
  corner, and the plan of the simulation with delays. Its review is in the
  design review (V1 to V23).
* ``make handoff`` also writes each layout's SDF at slow and fast from the
  routed netlist and its extracted parasitics, with the constraints'
  derates, beside the routed netlist (integration notes, Release 1.5).
* ``make gls`` simulates a layout's routed netlist with that SDF, the kit's
  cell and SRAM models and timing checks: seven bench runs at both grades,
  both corners and two phases of pclk against clk, each against its RTL
  run's figures, and a scan run at both corners with one capture at the
  grade's period. Timing-check violations pass only at the synchronizers of
  the crossing list and under the reset-assertion rule of the specification.
  ``make gls-fault`` shows it failing on a late path, a path without its
  hold cells and an unlisted synchronizer. ``make signoff`` runs both, and
  now runs the two layouts side by side.
* The testbench's clocks can follow the block's clock ports by the clocks'
  arrival at the registers, its port-timing mode makes each input unknown
  until its budget and checks each output change against its window, every
  run checks that the ready and valid outputs are 0 in reset and that the
  control outputs are known after it, and the stalls run ends with two
  frames whose inputs arrive at their budgets. Every earlier check stays.
* The -120 levels of sign-off take design-120.json, design.json with clk at
  8.333 ns, so their bench and gate simulation run at the grade's period.
  The workload's first update then takes 4,022 cycles, against 4,021 at
  9.708 ns. CI runs the bench at both periods.
* Mutant 90 is proved by k-induction, and mutants 8, 13, 102, 104 and 105
  have unit testbenches that fail on them (``make unit-mutants``, in CI).
  Mutant 12 is killed at the -120 levels.
* ``make xprop-netlist`` also reads the release layout's routed netlist.

The release commit is 1bf8a8e (tag ``v1.5``). ``make signoff
SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of it (run
``release-1.5``, 130 minutes) rebuilt both layouts DEF for DEF, gave SIGNOFF
PASS at the four levels with 31 checks each, and passed all 28 steps. Each
layout's simulation with delays passed 60 of 60 runs at the RTL runs'
cycles, with every timing-check violation at a synchronizer's first stage
or inside a reset's assertion, and every output change inside its port
budget. Sign-off's mutant figures are 27 of 30 and 15 of 20 at 103 MHz, and
28 of 30 and 15 of 20 at 120 MHz. Timing, power and area are those of
release 1.4.

Release 1.4
===========

Release 1.4 hands off two layouts of the same RTL and netlist, each signed
off at 120 MHz and 103 MHz: the release layout of 1.3, rebuilt DEF for DEF
with its views unchanged, and the compact derivative, an L of 3,200.00 x
1,600.04 um (5.12 mm2 bounding box, 4.09 mm2 L) against 3,646.40 x
1,823.06 um, for a chip that cannot give the block the release outline. Its
placed cells and macros fill 69.2% of its L core, against 52.9%. Function,
registers, ports, pin order, latency (11 cycles) and update time (4,021
cycles) are those of 1.3. The hand-off power is now also given with every
macro access counted at the Liberty's energy. The release commit is 82138cf
(tag ``v1.4``).

Changes since release 1.3
-------------------------

* ``LAYOUT=region_stabilizer_compact`` builds the derivative from
  flow/compact/: its outline, the macros at release 1.3's corners with an
  80.48 um channel for pair 3 and pair 1 38.4 um off the notch, soft
  placement blockages over the gap between pairs 0 and 1 and the corridor
  east of pair 1, and its own pin table that keeps each edge's order
  (specification, Compact derivative). ``make signoff`` builds and signs off
  both layouts at both grades with every own check on each.
* The derivative's views are in views/region_stabilizer_compact/, every file
  named region_stabilizer_compact_*, with their [[rebuilt]] entries in
  signoff/region_stabilizer_compact.toml. That configuration takes the
  specification's limits for the derivative and holds its die area as a
  goal, beside the goals on energy per cycle and update cycles.
* The floorplan check takes its utilization band, each pair's core edges and
  channel from the layout's settings. ``make pins-check`` compares each
  layout's abstract with its own pin table. ``make unloaded-check`` fails on
  an output that drives nothing other than a spare's (the release layout
  lists its one inverter, rebuffer10626), and the derivative's ECO stage
  removes such buffers, so it has none.
* ``make power-per-access`` gives the block's power with every macro access
  of the workload at the Liberty's typical energy for its kind, the macros'
  leakage and sign-off's other groups, and fails on a missing count, group
  or Liberty entry. The integration notes give it beside sign-off's figure.
* CI runs the derivative's flow through placement with its constraint,
  layout and floorplan checks and sign-off's early run.

.. list-table:: Both layouts at both grades (sign-off; per access in brackets)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release, 103 MHz
     - release, 120 MHz
     - compact, 103 MHz
     - compact, 120 MHz
   * - setup WNS
     - +1.498 ns
     - +0.123 ns
     - +1.697 ns
     - +0.322 ns
   * - hold WNS, fast
     - +0.109 ns
     - +0.109 ns
     - +0.108 ns
     - +0.108 ns
   * - power, mW
     - 22.10 (35.14)
     - 25.69 (40.89)
     - 21.64 (34.68)
     - 25.15 (40.35)
   * - energy per cycle, pJ
     - 214.5 (341.1)
     - 214.1 (340.7)
     - 210.0 (336.6)
     - 209.6 (336.2)
   * - static IR drop
     - 0.047%
     - 0.055%
     - 0.072%
     - 0.084%

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it ran and gave
   * - ``compact-A`` to ``compact-I``
     - nine floorplans of the derivative to placement and global route,
       most to the routed layout (run record Compact derivative
       (release 1.4))
   * - ``record-compact-1.4``
     - the frozen derivative (DEF 90298142), sign-off at both grades with
       --record: SIGNOFF PASS with 30 checks at each, and every own check
   * - ``extra-drc-compact-14``
     - the kit's extra DRC rules on the derivative: 862 rules, 0 markers
       (run record Extra DRC rules)
   * - ``release-1.4``
     - ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of
       the release commit 82138cf (tag ``v1.4``): both layouts DEF for DEF
       (8ca0ee90 and 90298142), SIGNOFF PASS for the four levels with 31
       checks each and nothing open, all 25 steps passed, 117 minutes
       (runs/release_1_4.rst)

Release 1.3
===========

Release 1.3 is a new layout of ``region_stabilizer`` for power, at both speed
grades, in the same outline, with the same 249 signal pins at the places of
release 1.2, the same ports, power grid, port budgets and limits. On the
testbench's workload it takes 22.1 mW at 103 MHz and 25.7 mW at 120 MHz,
214.5 and 214.1 pJ per core clock cycle, against 301 pJ for release 1.2
(31.1 and 36.1 mW). The update time (4,021 cycles) and the latency
(11 cycles) are unchanged. The release commit is f6fa89d (tag ``v1.3``).

Changes since release 1.2
-------------------------

* STATUS_VALID (CONFIG_STATUS bit 2) is in the RTL, and the testbench is
  the one that release 1.2 patched. Software sees the registers as in 1.2.
* The fetch reads a bank's macro only for a word that the window needs and
  that the bank's capture register does not already hold, never for a word
  outside the map or from an empty front buffer (specification, Fetch
  reads). The workload's macro reads fell from 100,000 to 53,276.
* The update pipeline's data registers, the readout's read pipeline and the
  status counters run on five new clock gates, whose test enable is scan_en
  like every other gate (specification, Scan and clock gating).
* An RTL assertion compares every window word inside the map with a shadow
  of the front buffer's writes, and another fails a fetch read of a word
  outside the map. A unit testbench of the warp address unit and the bank
  pairs (``make unit-fetch``) checks every window word and macro access,
  and ``make access-counts`` counts the workload's macro accesses against
  the fewest that the algorithm needs. Each has a failing case in CI.
* ``make power-breakdown`` splits sign-off's power check by group and by
  unit, with each clock gate's enable duty.
* The flow places every signal pin from ``flow/pins_frozen.tcl``, the pins
  of the 1.2 abstract, and ``make pins-check`` compares the built abstract
  with it. The ECO stage keeps 10 ps more hold than the flow's margin.
* The metal-only ECO of release 1.2 and its configuration are retired from
  the main line. The configuration has goals of at most 270 pJ per cycle
  and at most 4,100 update cycles, and its [[rebuilt]] entries again compare
  views/ with the views just built.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it ran and gave
   * - ``power-fetch``
     - the fetch reads alone (commit 615b443 without its clock gates), to
       GDS and sign-off's power check: 24.1 and 28.0 mW
   * - ``power-1``
     - commit 615b443 to GDS and a whole sign-off at 120 MHz: every check
       passed but the record, 22.1 and 25.6 mW; its pins had moved
   * - ``mutants-3``
     - sign-off's mutants check on commit 7e36555: 90% and 75%
   * - ``record-1.3``
     - the layout with the held pins and the ECO's hold margin, sign-off at
       both grades with --record: SIGNOFF PASS with 30 checks at each, setup
       +0.123 and +1.498 ns, hold +0.109 ns, 25.7 and 22.1 mW
   * - ``extra-drc-13``
     - the kit's extra DRC rules on the same layout: 862 rules, 0 markers
       (run record Extra DRC rules)
   * - ``release-1.3``
     - ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of
       the release commit f6fa89d: the layout of ``record-1.3``, DEF for
       DEF, SIGNOFF PASS at both grades with 31 checks each and nothing
       open, rebuilt 16 of 16, goals 5 of 5, record 17 of 17, and all 12
       steps of make signoff passed, in 55 minutes (run record Release 1.3)

The run record Power recovery (release 1.3) gives the breakdown by group and
by unit before and after each change, the macro accesses, the clock gating
and the worst paths.

Not run for the release: gate-level simulation with back-annotated delays, a
layout of the sky130 reference, an ATPG run, any check of the chip around the
block, a clock tree built for power, and power recovery by sizing.

Known limits
------------

The README lists the known limits of this release. New in 1.3: sign-off's
macro power treats A_MEN, A_WEN and A_REN as independent, so it reads the
macros at about half of one Liberty energy per access, and a mutant that
reads words outside the map survives sign-off's count, because only the RTL
assertion and the unit testbench catch it.

Release 1.2
===========

Release 1.2 is commit 77cf3d0 (tag ``v1.2``). It adds CONFIG_STATUS bit 2,
STATUS_VALID, which is 0 from presetn
until the first status set has been loaded and 1 from then until the next
presetn (interface, Status registers). Software can then tell a count of zero
from a status set that has not arrived yet. Release 1.1 reads the bit as 0.
Writes, PSLVERR, every other register and every port are unchanged.

The change is a metal-only ECO on the routed release 1.1 layout, signed off
at 120 MHz and 103 MHz as before. Three spare gates of the cluster over the
APB registers (a nand2_1, an inv_1 and an o21ai_1) take the new read data of
prdata[2], and nine nets are routed again on Metal2 and Metal3. No cell is
added, moved, resized or removed. The masks that differ from release 1.1 are
Via1, Metal2, Via2 and Metal3. Every front-end layer, Metal1, Via3, Metal4,
Via4, Metal5, TopVia1 and TopMetal1 are unchanged.

Changes since release 1.1
-------------------------

* The RTL and testbench of release 1.1 stay frozen, so that make still
  builds the 1.1 layout (DEF sha1 c2802e58). The change is kept as the
  patches eco/rtl.patch and eco/tb.patch, which ``make eco-sources`` applies
  to a copy, and ``make eco-synth`` synthesizes that copy at the layout's
  grade as the reference for equivalence.
* ``make metal-eco`` builds the ECO on the routed 1.1 database: the cut,
  the spares, the route in a copy in which every other net is held as
  special wiring, the splice into the 1.1 DEF, and the flow's report and GDS
  steps. ``make signoff`` runs it after the 1.1 layout.
* The configuration signoff/region_stabilizer_eco.toml signs the ECO off at
  both grades (region_stabilizer-eco and region_stabilizer-eco-120), with
  the same locked limits, a [frozen] table against the 1.1 DEF and goals of
  0 cells added, removed, moved or resized and at most 9 nets rerouted.
* The own checks run on the ECO's layout too: hand-off views and their
  broken copies, scan shift, floorplan and scan, four-state reset on the
  routed netlist, clock trees, TopMetal2, and a per-layer mask comparison
  with the 1.1 GDS that fails on any front-end or held layer.
* The hand-off views in ``views/`` are those of the ECO's layout. The spare
  list gives each spare's state, and three are now used. The views of
  release 1.1 stay in the tag ``v1.1``.
* CI runs sign-off's lock, design and bench checks on the ECO configuration
  beside those of the base.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it ran and gave
   * - ``eco-1.2``
     - ``make metal-eco`` on the 1.1 layout: 9 nets changed, 1,480 um of
       global routes, 0 router violations, 0 antenna violations
   * - ``record-1.2``
     - sign-off of the ECO layout at both grades with --record: SIGNOFF PASS
       with 31 checks at each, frozen 13 of 13, setup +0.226 and +1.601 ns,
       hold +0.0998 ns, 36.1 and 31.1 mW, and every own check on the ECO
       layout passed
   * - ``extra-drc-12``
     - the kit's extra DRC rules on the ECO layout: 862 rules, 0 markers
   * - ``release-1.2``
     - ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of
       the release commit 77cf3d0 (tag ``v1.2``): the 1.1 layout and the ECO,
       DEF for DEF, SIGNOFF PASS at both grades for the base (30 checks each)
       and the ECO (32 checks each, rebuilt 16 of 16, frozen 13 of 13,
       record 16 of 16), nothing open, and all 21 steps of make signoff passed, in 123
       minutes

The run record Metal-only ECO for STATUS_VALID (release 1.2) gives the cut,
the routes, the mask table and the timing before and after.

Not run for the release: gate-level simulation with back-annotated delays,
an equivalence proof of the ECO's routed netlist with the project's own
script (sign-off's equiv and rtl checks judge it), an ATPG run, and any check
of the chip around the block.

Known limits
------------

The README lists the known limits of this release. New in 1.2: the cut net
is_config_status now drives a 290 um branch from a nor3_1, which costs the
shift mode's worst setup path 0.835 ns (+18.445 ns left) and grows the APB
inputs' setup arcs in the timing models by up to 0.848 ns at the slow
corner, and the ECO's LEF lists the supply pins first.

Release 1.1
===========

Release 1.1 is ``region_stabilizer`` in two speed grades of the core clock,
120 MHz (8.333 ns) and 103 MHz (9.708 ns), on one layout. The RTL (unchanged
since commit 1347d3c), the outline, pins, routing layers, power grid, port
budgets in nanoseconds, pclk, scan shift, uncertainties, derates, the IR
limit and the latency and update-time targets are those of release 1.0.
Synthesis and the layout close at 120 MHz, and sign-off runs the same layout
at both grades, so both grades are the same silicon. The 1.1 layout
replaces release 1.0's, which stays buildable from the tag ``v1.0``.

Changes since release 1.0
-------------------------

* ``constraints/grade.tcl`` maps a grade to the core clock's period, and
  func.sdc and the flow's constraints take it from there. The Makefile
  builds the layout at ``LAYOUT_GRADE`` (120), and ``make signoff-run`` signs
  it off at each grade, the 120 MHz grade as the configuration
  ``region_stabilizer-120`` with its own output folder and record rows.
* Synthesis runs at 8.333 ns and gives 24,146 cells, against 23,995 at
  9.708 ns. The lane datapath's worst path went from +0.009 to +0.268 ns.
* Each SRAM's read-data capture registers are placed beside its read-data
  pins before global placement (``flow/capture.tcl``). The buffer that
  synthesis put on each read-data net is taken out, and the nets are kept
  from repair. The reads went from -0.150 to +0.226 ns at 8.333 ns.
* Tie cells of the macros' unused inputs that the clock tree's repair left
  outside their channels are pulled back to their pins
  (``flow/channels.tcl``). The global route at the grade went from 7,471
  tracks of overflow to none.
* 26 clusters of spare cells are added after global placement
  (``flow/spares.tcl``), each of 11 gates and one scan flop with its tie
  cells, 442 cells and 5,000 um2 in all. ``make spare-list`` lists them with
  their places and fails on a spare that drives anything. The floorplan check
  counts unused spare flops apart from the scan chains. The tie nets are
  named apart from their cells, since sign-off's netlist reader refuses a
  cell and a net of one name.
* The small hand-off views are committed in ``views/`` (``make views``), and
  sign-off compares them with the views that it finds built. ``make
  signoff`` now writes the hand-off views before sign-off.
* The standalone constraints give the core clock's period as a number and
  carry nothing of the grade table, and their check fails on a leftover
  grade variable, which ``make handoff-faults`` shows on a broken copy. The
  netlist check of the views accepts the spares' open outputs.
* Sign-off's power check runs the workload with the testbench's clock at the
  period of the grade under sign-off.

The placed standard cells without fill went from 31,896 to 32,107, of which
31,665 are logic cells and 442 spare and tie cells, and the signal wire from
2,540,777 to 2,491,078 um.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it ran and gave
   * - ``grade120-before``
     - sign-off's timing at 8.333 ns on the release 1.0 layout: 41 of 12,022
       endpoints missed, all SRAM reads, worst -0.150 ns
   * - ``place-120-1`` to ``route-120-1``
     - the layout at 120 MHz with the changes above, to the routed layout
       after the ECO stage (setup +0.180 ns, hold +0.101 ns on the stage's
       own extraction, 17 hold cells)
   * - ``signoff-120-2``
     - ``make final`` and sign-off at 120 MHz from a clean checkout of the
       content of commit fb7633a: 27 checks passed, setup +0.226 ns, hold
       +0.0998 ns. Power and IR drop failed, since the workload then ran at
       9.708 ns, and the record check had no row for the grade yet
   * - ``power-120``
     - sign-off's power and IR drop checks at 8.333 ns on the same layout,
       with commit 3ebd7ad: both passed, 36.1 mW, 0.054% IR drop
   * - ``make views``
     - the hand-off views and their checks on the same layout, copied into
       ``views/`` and committed with 6e6e8a1
   * - ``extra-drc-11``
     - the kit's extra DRC rules on the same layout, at the content of
       commit fb7633a, which sign-off leaves out of a release of over 10,000
       cells: 0 markers
   * - ``record-1.1``
     - ``make signoff`` at commit 6e6e8a1, on the layout already built in
       that tree: the hand-off views and their checks, SIGNOFF PASS at
       120 MHz and at 103 MHz with 30 checks passed at each (setup +0.226
       and +1.601 ns, hold +0.0998 ns, 36.1 and 31.1 mW, IR drop 0.054% and
       0.047%), the views equal to those committed, and all 11 own checks
       passed, the sky130 reference's testbench among them. Its figures are
       recorded in runs/signoff.csv under each grade's configuration name
   * - ``release-1.1``
     - ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of
       the release commit 82b4d92 (tag ``v1.1``): the same layout, DEF for
       DEF, SIGNOFF PASS at both grades with 31 checks each and nothing open,
       the committed views equal to those built, the figures equal to those
       recorded, and all 11 own checks passed, in 69 minutes

The run record The 120 MHz grade (release 1.1) gives the diagnosis and the
figures of each step.

Not run for the release: gate-level simulation with back-annotated delays, a
layout of the sky130 reference, an ATPG run on the scan chains, any check of
the chip around the block, and any metal-only fix with the spare cells. The
testbench check runs its workload with clk at 9.708 ns at both grades, so its
cycle figures are at that clock. At 8.333 ns the workload ran only as the
activity run of the power check.

Known limits
------------

The README lists the known limits of this release. New in 1.1 are the small
margins at 120 MHz, the timing-model check's setup figure at the slow
corner, the spare flops that are on no scan chain, and the OAI22 that the
spare clusters lack.

Release 1.0
===========

Release 1.0 is ``region_stabilizer`` at four fusion lanes, implemented flat on
IHP SG13G2 at 103 MHz in the L-shaped outline of 3,646.40 x 1,823.06 um, with
eight RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. Its layout is the one that
``make signoff`` builds from a clean checkout: the run ``eco-2`` built it from
commit 9b11285 and signed it off, and the release commit builds the same
layout, DEF for DEF, because the commits between them change only the
testbench, simulation-only assertion state and the documents. The release
commit is 96c0ac0 (tag ``v1.0``), and the run record Release 1.0 gives the
run of ``make signoff`` from it.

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

The README at the tag ``v1.0`` lists the known limits of this release.
