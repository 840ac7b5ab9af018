# Region-map temporal stabilizer, IHP SG13G2

`region_stabilizer` is the region-map temporal stabilizer of a camera SoC's ISP. It keeps a 160 x 100 map of
labels, confidences and ages for the 1280 x 800 image in two SRAM buffers. In each vertical blanking it warps
the stored map by the motion estimator's vectors, fuses it with the segmentation engine's new coarse mask in four
fusion lanes, and writes the result to the other buffer, which the ISP then reads out. The block is ported from
sky130 to IHP SG13G2 and implemented flat, with eight 1024 x 64 single-port SRAMs in an L-shaped outline. It comes
in two speed grades of the core clock, 120 MHz and 103 MHz, and in three layouts: the release layout, a compact
derivative of the same netlist in a smaller L, and a memory derivative in the release outline whose map banks each
hold their words in two 512 x 64 SRAMs. The same RTL with sky130 wrappers is the sky130 reference at 80 MHz.

![Release layout](runs/region_stabilizer.png)

![Compact derivative](runs/region_stabilizer_compact.png)

![Memory derivative](runs/region_stabilizer_m512.png)

**Release 1.7** mends three faults of the RTL against the specification and lays out all three layouts again,
with the same outlines, pins, registers and latency (run record Release 1.7). A buffer is no longer under readout in
the cycle after its last word's transfer, so a first mask beat put on offer then is neither counted in WAIT_COUNT
nor held back. A first mask beat with tlast = 1 is a mask framing error with all its effects. A status request
raised before presetn's release is acknowledged without a load, so the first status set after presetn carries the
current counts. A directed testbench checks the three at the ports, and fails on each fault put back, in CI. The
reset ports' assertion, which static timing leaves out past each synchronizer, is now checked on every layout's
hand-off SDF at slow and fast (`make reset-bound`): every cleared register within one period of its clock, and the
stream readies, m_map_tvalid and pready within half of it, as the testbench needs. The SDF now carries the clear
arcs that it had written as 0 ns. Every layout's flow aims the reset's assertion at those registers
(constraints/layout.sdc). All six levels sign off with `--record` (run `record-1.7`), and `make signoff
SIGNOFF_RUN_FLAGS=--release` from a clean checkout of da18cd4 (run `release-1.7`, 108 minutes) rebuilt the three
layouts DEF for DEF with the committed views, passed sign-off at the six levels with the record's figures, and
passed all 44 steps. Release 1.7 is commit da18cd4 (the later commits add the release record and documents).

Release 1.6 adds the memory derivative `region_stabilizer_m512` beside the two layouts of release 1.5, which
it leaves unchanged. Its RTL differs only in the SRAM wrapper (`rtl/ihp/map_sram_m512.sv`): address bit 9 picks
one of two RM_IHPSG13_1P_512x64_c2_bm_bist macros, only that one is enabled, and a select register taken with the
read picks the read data (specification, Memory derivative). Sixteen macros stand as eight banks, each bank's two
across a channel with its capture registers between them, in the release outline with the notch one row lower, so
that it is at least 0.4W x 0.5H, and every pin at release 1.2's place (run record Memory derivative (release
1.6)). It signs off at both grades (levels `region_stabilizer_m512` and `region_stabilizer_m512-120`, run
`record-m512-1.6`) and saves about 45 pJ a cycle of macro energy on the workload; counted per access it takes
298.1 pJ a cycle at 120 MHz against the release layout's 340.7 pJ. Release 1.6 is commit 4803379 (tag `v1.6`;
the later commits add the release record and documents). `make signoff SIGNOFF_RUN_FLAGS=--release` from a clean
checkout of 4803379 (run `release-1.6`, run record Release 1.6, 123 minutes) rebuilt all three layouts DEF for DEF
(8ca0ee90, 90298142 and 61622566, with the committed views), gave SIGNOFF PASS at all six levels, 31 checks each
with nothing open and every figure equal to runs/signoff.csv, and all 40 steps of make signoff passed, each
layout's simulation with delays among them. Runs with `--record` on its build at the six levels (`record-1.6`)
passed too and left runs/signoff.csv unchanged.

Release 1.5 is commit 1bf8a8e (tag `v1.5`; the later commits add the release record and documents). It
hands off the two layouts of release 1.4 unchanged, DEF for DEF, with the same views, and adds the verification that
a chip team expects before it takes the block: each layout's routed netlist simulated with its layout's delays
(SDF from the extracted parasitics at slow and fast) at both grades, the testbench at each grade's own period, and
an answer for every mutant that survives sign-off's draw (specification, Verification; run records Simulation with
delays (release 1.5) and Surviving mutants). `make handoff` now also writes each layout's routed netlist and SDF
for the chip's own simulation (integration notes, Release 1.5). `make signoff SIGNOFF_RUN_FLAGS=--release` from a
clean checkout of 1bf8a8e (run `release-1.5`, `runs/release_1_5.rst`, 130 minutes) rebuilt both layouts DEF
for DEF and gave SIGNOFF PASS for all four levels, 31 checks each with nothing open, and all 28 steps of make
signoff passed, the simulation with delays of both layouts among them.

Release 1.4 is commit 82138cf (tag `v1.4`). It hands
off two layouts of release 1.3's RTL and netlist, each signed off at both grades: the release layout of 1.3, rebuilt
DEF for DEF with its views unchanged, and the compact derivative, an L of 3,200.00 x 1,600.04 um against 3,646.40 x
1,823.06 um, for a chip that cannot give the block the release outline (specification, Compact derivative; run
record Compact derivative (release 1.4)). The derivative's placed cells and macros fill 69.2% of its L core, against
52.9%. Its pins keep their edges and order at places of its own, and its views are in
`views/region_stabilizer_compact/`. Function, registers, ports, latency and update time are those of 1.3, so nothing
changes for software. The hand-off power is now also given with every macro access counted at the Liberty's
energy, which a chip needs to budget its supply (integration notes, Release 1.4).
`make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of 82138cf (run `release-1.4`,
`runs/release_1_4.rst`, 117 minutes) rebuilt both layouts DEF for DEF and gave SIGNOFF PASS for all four levels,
31 checks each with nothing open (views equal to those committed, figures equal to those recorded, goals met), and
all 25 steps of make signoff passed.

Release 1.3 is commit f6fa89d (tag `v1.3`), a power-recovery spin on a new layout in the release outline: the fetch
reads a bank's macro only for a word that the window needs and its capture register does not hold, and the update
pipeline's data registers, the readout's read pipeline and the status counters run on gated clocks. It took the
workload's energy from 301 to about 214 pJ per cycle (run `release-1.3`, `runs/release_1_3.rst`). Release 1.2
(commit 77cf3d0, tag `v1.2`) is the metal-only ECO on the 1.1 layout that added STATUS_VALID, built from its tag.
Release 1.1 (commit 82b4d92, tag `v1.1`) added the 120 MHz grade and the spare cells, and release 1.0 (commit
96c0ac0, tag `v1.0`) stays buildable from its commit. The release notes say what changed in each release and what
was run for it.

## Targets and results

Each figure comes from the run named in its row (run table and records in `runs/`). Timing is sign-off's at every
corner with 5% OCV and extracted parasitics. Sign-off's figures are those of `record-1.7` (content of 79cf7a1; DEFs
17940244, 043054df and 5271493b), which `release-1.7` reproduced from a clean checkout (run record Release 1.7).

| target | requirement | release layout | compact derivative | memory derivative |
|---|---|---|---|---|
| energy per cycle, 120 MHz | at most 270 pJ on the workload, sign-off's power check | 216.1 pJ, 25.93 mW | 211.8 pJ, 25.42 mW | 200.7 pJ, 24.08 mW |
| energy per cycle, 103 MHz | at most 270 pJ on the workload, sign-off's power check | 216.6 pJ, 22.31 mW | 212.3 pJ, 21.87 mW | 201.1 pJ, 20.72 mW |
| power with every macro access at its Liberty energy, 120 MHz | given to the chip beside sign-off's figure | 41.13 mW, 342.7 pJ (42.32 mW with the macros' other pins) | 40.61 mW, 338.4 pJ (41.81 mW) | 35.58 mW, 296.5 pJ (target at most 302 pJ) |
| power with every macro access at its Liberty energy, 103 MHz | given to the chip beside sign-off's figure | 35.35 mW, 343.2 pJ (36.38 mW) | 34.90 mW, 338.8 pJ (35.93 mW) | 30.58 mW, 296.8 pJ (target at most 302 pJ) |
| core clock, 120 MHz | 8.333 ns, setup uncertainty 0.3 ns | setup WNS +0.329 ns (slow, func), TNS 0 | +0.278 ns, TNS 0 | +0.657 ns, TNS 0 |
| core clock, 103 MHz | 9.708 ns, setup uncertainty 0.3 ns | setup WNS +1.704 ns, TNS 0 | +1.653 ns, TNS 0 | +2.032 ns, TNS 0 |
| hold, both grades | uncertainty 0.05 ns; at fast no worse than +0.0998 ns | +0.108 ns (fast, func and shift) | +0.106 ns (fast, func and shift) | +0.105 ns (fast, func and shift) |
| APB clock | 50 MHz, asynchronous, uncertainty 0.6 ns | met at both grades | met at both grades | met at both grades |
| scan shift | 25 MHz on both clocks, full scan | setup +19.253 ns; 5,717 flops on 8 chains (689 x 3, 688 x 4, 898 on pclk), every clock gate opened by scan_en; all chains shifted (`release-1.7`) | setup +18.984 ns; the same chain lengths, stitched afresh, all shifted | setup +18.526 ns; 5,725 flops on 8 chains (690 x 4, 689 x 3, 898), all shifted |
| port budgets | 4.4 ns streams, 3.9 ns readout, 9 ns APB | met at both grades | met at both grades | met at both grades |
| reset assertion | no port accepts a transfer in reset; the testbench wants the stream readies and m_map_tvalid at 0 half a clk period after rst_n | 3.26 ns at slow (`make reset-bound`), every cleared register within 4.17 ns | 2.66 ns | 3.36 ns |
| update time | at most 8,500 cycles, and at most 4,100 | 4,021 cycles (4,022 at 8.333 ns) | 4,021 cycles | 4,021 cycles (4,022 at 8.333 ns) |
| latency, beat to word | at most 12 cycles | 11, RTL assertion in every bench run | 11 | 11 |
| pins | same edges and order along each edge | release 1.2's 249 places (`make pins-check`) | the derivative's own table, each edge's order kept (`make pins-check`) | release 1.2's 249 places (`make pins-check`); none moved by the notch |
| cells | about 31,000 placed | 32,190 placed without fill, 617,876 um2 | 32,282, 615,328 um2 | 36,067 placed, 646,111 um2 |
| outputs that drive nothing | only spares' | the 312 spare outputs (`make unloaded-check`) | the 312 spare outputs | the 312 spare outputs |
| utilization on the L | 52% (release), 70% (derivative) | 52.9% placed, 53.5% routed | 69.2% placed, 69.9% routed | 59.4% placed, 59.8% routed on the release L (52% not reachable, see known limits) |
| outline | release: the frozen L; derivative: its own, frozen | 3,646.40 x 1,823.06 um, 6,647,606 um2 | 3,200.00 x 1,600.04 um, 5,120,128 um2 (bounding boxes) | the release layout's bounding box, notch 1,458.72 x 914.76 um |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | Metal2 to Metal5 used | Metal2 to Metal5 used |
| power grid | Metal5 and TopMetal1, TopMetal2 left to the chip | TopMetal1 straps, Metal5 over the macros, no TopMetal2 | the same | the same, Metal5 over sixteen macros |
| static IR drop | within 3% per rail | 0.066% at 120 MHz, 0.056% at 103 MHz | 0.053% and 0.046% | 0.060% at 120 MHz, 0.052% at 103 MHz |
| clock tree | macros about 0.5 ns early, slew at most 0.35 ns, fanout at most 8 | 0.50 to 0.55 ns early, 0.050 to 0.051 ns at the SRAM clock pins (`make clock-report`) | 0.50 to 0.60 ns early, 0.049 to 0.051 ns | 0.45 to 0.54 ns early, 0.046 to 0.051 ns at the sixteen SRAM clock pins |
| DRC, LVS | kit's rules, clean | 0 markers, LVS clean; the kit's extra rules 0 markers (`extra-drc-17`) | the same | the same |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | the same RTL and bench | the same RTL but the wrapper: 100% lines, 99.5% branches |
| mutants | 85% overall, 70% in control; each survivor answered | 90% and 75% at 103 MHz, 93.3% and 75% at 120 MHz; survivors 8, 11 (103 MHz only), 12, 90, 102, 104, 105 and 108, each killed, proved or caught by a unit testbench (11 and 12 were 12 and 13 in earlier draws) | the same RTL and bench | the same figures; survivors 8, 12 (103 MHz only), 13, 90, 102, 104, 105 and 108 |
| testbench at each grade's period | 9.708 ns and 8.333 ns | 12 of 12 runs at each, 4,021 and 4,022 update cycles | the same | 12 of 12 runs at each, 4,021 and 4,022 cycles |
| directed testbench | the three mended faults at the ports | 25 sections at each period, among them a vector framing error that acts while the mask input is in a frame and takes no beat; each mended fault put back and that mask input fault fail it (`make unit-directed`, `make unit-directed-fault`) | the same RTL | the same but the wrapper, not run on it |
| gate-level simulation with the layout's delays | both grades, slow and fast, two pclk phases, no unexcused timing-check violation | 60 of 60 runs passed at the RTL runs' cycles (`release-1.7`): 7 bench runs x 2 grades x 2 corners x 2 phases and 4 scan runs, on the SDF with the clear arcs; 6,573 violations, all excused by rule, none other; port budgets met, latest output change 1.085 ns after the edge | 60 of 60; 6,237 excused, none other; latest output change 1.494 ns | 60 of 60; 6,216 excused, none other; latest output change 1.083 ns |
| ATPG | not asked by the requirements | not run: the machine has no ATPG tool | not run | not run |
| sky130 reference | passes the testbench with the same cycles | 12 of 12 runs, 4,019 cycles at 12.5 ns | not layout dependent | not layout dependent |

LANES is 4. Trial synthesis gave 23,987 cells at 4 lanes and 17,125 at 2 (run record Trial synthesis), and 4 lanes
place at the cell count nearest 31,000. Sign-off reports utilization and core area over the core's bounding box, so
its figures are lower than those on the L, which `scripts/check_floorplan.sh` measures on the placed layout; the
routed figure is sign-off's cell area of `record-1.7` with the macros over the same L core. The derivative's 69.2% is
the nearest outline to 70% on the row and site grids that keeps the notch at least 0.4W x 0.5H and 16 rows in
pair 3's channel; one row step smaller gives 70.0%, but pair 3's 15-row channel then left a gcell edge over in global
route (run record Compact derivative (release 1.4)).

## Closed and open

Closed for release 1.7:

- Three RTL faults mended (specification, Changes after the freeze): the end of "under readout" at the cycle in
  which the readout's last word has been transferred, a first mask beat with tlast = 1 as a mask framing error, and
  the first status set after presetn from a snapshot taken after its release. The status snapshot's take no longer
  reads the core reset as logic, which the memory derivative's synthesis had merged with the scan bypass mux past
  the synchronizer. The directed testbench checks each fault at the ports and fails on each put back, in CI.
- The reset ports' assertion checked on every layout at slow and fast (`make reset-bound`, with its failing case),
  the hand-off SDF written with the clear arcs, and every layout's flow aimed at the three registers that the
  testbench reads half a period after rst_n.
- The three layouts laid out again on the mended RTL with the same outlines, pins and flow, their views renewed,
  SIGNOFF PASS at all six levels with `--record` (`record-1.7`), and the release run: `make signoff
  SIGNOFF_RUN_FLAGS=--release` from a clean checkout of da18cd4 (run `release-1.7`, 108 minutes) rebuilt the three
  layouts DEF for DEF (17940244, 043054df, 5271493b) with their views equal to those committed, gave SIGNOFF PASS
  at the six levels with 31 checks each and every figure equal to the record, and passed all 44 steps, each
  layout's simulation with delays (60 of 60 runs) and reset bound among them.
- The specification, interface and integration notes state the five points that a reader had to guess: a discarded
  beat with tlast = 1 ends a drop, an update whose last mask beat is accepted always swaps, framing errors act from
  the next clk edge, counters count within one clk cycle of their event, and pclk may stop while the core holds a
  configuration set.

Open for release 1.7: the known limits below, among them the memory derivative's utilization, the flow's aims on the
reset's assertion that the layouts miss while the check on the SDF passes, the derivative's timing model at the
check's 5 ps limit on a scan output, the tracks over capacity at the start of detailed routing, and crosstalk. After
the release, the kit's extra DRC rules ran on the three layouts that `release-1.7` rebuilt and found 0 markers (run
`extra-drc-17`, run record Extra DRC rules). Also after it, the directed testbench checks a vector framing error
that acts while the mask input is in a frame and accepts no beat at that edge, which none of the locked testbench's
twelve runs brings about at 9.708 ns: the mask input must take the rest of its frame with no vector offered, and the
next frame pair must update from the map before it. A copy of the RTL whose mask input stays in its frame at that
error fails it (run record Surviving mutants, A mask input fault outside the draw); the RTL and the layouts are
release 1.7's.

Closed for release 1.6:

- The memory derivative's wrapper, its unit testbench against a model of the bank with three broken copies that
  fail it, in CI; its design files at both periods, with every other RTL file release 1.5's; equivalence of its
  netlist with its RTL; the locked testbench's twelve runs at both periods with 4,021 and 4,022 update cycles;
  coverage and mutants at sign-off's bars, with the same survivors as release 1.5 and the one wrapper mutant
  drawn killed.
- The specification's Memory derivative section, reviewed from the requirements and the section alone (design
  review, Release 1.6: 10 findings, 2 serious, each answered or left open with its reason).
- Its layout: floorplans A to E judged at placement and global route, three power variants and the reset steps to
  the frozen layout F (run record Memory derivative (release 1.6)), closed at both grades with the ECO stage,
  SIGNOFF PASS at both levels with `--record`, its views in `views/region_stabilizer_m512/` with [[rebuilt]]
  entries, every own check of `make signoff` on it, the simulation with its delays (60 of 60 runs) and the kit's
  extra DRC rules (0 markers).
- The stream readies' model slack at 8.333 ns with an ideal clock at clk, +0.150 ns, and the power counted per
  access, 298.1 pJ at 120 MHz and 298.5 pJ at 103 MHz, both under their targets at the first layout that met
  timing with the clock tree's slew aim changed.
- The release run: `make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of 4803379 (run
  `release-1.6`, 123 minutes) rebuilt the three layouts DEF for DEF with their views equal to those committed,
  SIGNOFF PASS at all six levels with nothing open, 40 of 40 steps; `--record` at the six levels on its build
  (`record-1.6`, figures unchanged).
- CI runs the wrapper's unit testbench and the derivative's flow through placement, 9 stages in 16 minutes.

Open for release 1.6: the derivative's starting utilization of 59.4% against the requirements' 52%, detailed routing
started with 72 single tracks over in global route (the router left none), and crosstalk, which no run analysed
(known limits).

Closed for release 1.5:

- The specification's Verification section, reviewed from the requirements and the section alone (design review,
  Release 1.5: 23 findings, 15 serious, each fixed, answered or left open with its reason below).
- Each layout's routed netlist simulated with the SDF of its extracted parasitics at slow and fast, at both grades
  and two phases of pclk, against the RTL runs' figures, with the port budgets checked, a scan run at each grade
  and corner, and no timing-check violation but those that the specification excuses; `make gls-fault` fails on a
  late path, a path without its hold cells and an unlisted synchronizer. `make signoff` runs both, and `make
  handoff` writes the netlist and SDF for the chip.
- The bench and gate simulation of the 120 MHz levels at 8.333 ns, and CI running the bench at both periods.
- Every surviving mutant answered (run record Surviving mutants, Release 1.5), sign-off's mutant figures renewed
  with `--record` at all four levels.
- Both layouts rebuilt DEF for DEF with their views equal to those committed, SIGNOFF PASS with `--release` and
  `--record` for all four levels.

Closed for release 1.4:

- The compact derivative: its outline derived and frozen in the specification, the arrangement chosen over nine
  floorplans each judged at placement and global route, reviewed from the requirements and the changed
  specification alone (design review, Release 1.4), closed at both grades with the ECO stage, and SIGNOFF PASS at
  both grades with its own views rebuilt and its figures recorded, with every own check on its layout.
- Its pins on the release layout's edges in the same order, held by its own table and `make pins-check`; its
  views in `views/region_stabilizer_compact/` with [[rebuilt]] entries; no output without a load but the spares'.
- The release layout rebuilt DEF for DEF from main with its views equal to those committed.
- The block's power with every macro access counted at the Liberty's energy for both layouts at both grades,
  from a script that fails on a missing count, group or Liberty entry, beside sign-off's figure in the
  integration notes and here.
- CI runs the derivative's flow through placement with its early checks.

Open: the runs that the simulation with delays leaves out and what it cannot show (known limits below), the
derivative's utilization of 69.2% against the 70% aimed at (see the note under the table), and the other known
limits. No item of sign-off is pending.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants), the bench again at the 120 MHz
grade's period with the check of its design file, the fusion lane's, the fetch's, the surviving mutants' and the
memory derivative's wrapper's unit testbenches, the directed top-level testbench with its four failing cases, the
SRAM access counts of the workload for the release netlist and the memory derivative, the four-state reset check,
the flow through global and detailed placement with its constraint, floorplan and scan checks, the equivalence of
the placed netlist with the RTL, each own check on a broken input, and sign-off's early checks on the placed DEF at
the 120 MHz grade, then the compact derivative's and the memory derivative's flows through placement with their
constraint, layout and floorplan checks and sign-off's early checks. It passed at 983f1e7 (9 stages) in 10
minutes, and at da18cd4 in 42 minutes while the release run shared the machine.

| target | result |
|---|---|
| `make synth` | synthesized netlist at the layout's grade, `build/region_stabilizer/synth/` |
| `make place`, `make cts`, `make route`, `make final` | the layout flow by stage; each stage's database is kept |
| `make signoff` | the three layouts side by side from a clean checkout to GDS with the ECO stage, the hand-off views, sign-off at both grades, the simulation with delays and the own checks on each |
| `make ... LAYOUT=region_stabilizer_compact` | any layout target for the compact derivative, into `build/region_stabilizer_compact/` |
| `make ... LAYOUT=region_stabilizer_m512` | any target for the memory derivative, from its own synthesis, into `build/region_stabilizer_m512/` |
| `make unit-m512`, `make unit-m512-fault` | the memory derivative's SRAM wrapper against a model of the bank, and its three broken copies |
| `make signoff SIGNOFF_RUN_FLAGS=--release` | the same with sign-off's release bars, compared with `runs/signoff.csv` |
| `make signoff-grade SIGNOFF_GRADE=103\|120` | sign-off of the final layout at one grade, into `build/region_stabilizer/signoff` or `signoff-120` |
| `make handoff` | the hand-off views and their checks, `build/region_stabilizer/handoff/` |
| `make views` | the checked views of `make handoff` copied into `views/`, to be committed with the change that renewed them |
| `make spare-list` | the spare cell list with places, which fails on a spare that drives anything |
| `make signoff-extra-drc` | the kit's extra DRC rules on the final layout |
| `make pins-check` | the built abstract's signal pins against the layout's pin table (`flow/pins_frozen.tcl`, `flow/compact/pins_frozen.tcl`) |
| `make pins-table-compact` | the derivative's pin table, written from the release table by `scripts/pin_map.py` |
| `make unloaded-check` | fails on an output of the routed netlist that drives nothing, other than a spare's or a listed one |
| `make power-per-access POWER_RUN=DIR` | the block's power with every macro access of the workload at its Liberty energy, beside sign-off's |
| `make power-breakdown POWER_RUN=DIR` | sign-off's power check of a run split by group and by unit, with each clock gate's enable duty |
| `make access-counts` | the workload's SRAM accesses by frame, bank and kind, against the fewest that the algorithm needs |
| `make unit-fetch` | the fetch unit testbench: warp address unit and bank pairs against a model of the front buffer |
| `make sky130-synth`, `make sky130-bench` | the sky130 reference and its testbench run on the netlist |
| `make gls` | the layout's routed netlist with its SDF at both grades, slow and fast, against the RTL runs, `build/LAYOUT/gls/verdict/` |
| `make gls-fault` | the three broken inputs that the simulation with delays must fail on |
| `make reset-bound` | the assertion of rst_n and presetn at every register that it clears and every output port that it reaches, against one period of its clock, on the hand-off SDF at slow and fast and at each grade |
| `make reset-bound-fault` | the late reset pin of s_vec_tready's register that the reset bound must fail on |
| `make unit-mutants` | the unit testbenches of the surviving mutants, each on the RTL and on a copy with its mutant |
| `make unit-directed`, `make unit-directed-fault` | the directed top-level testbench at both grades' periods, and the four copies of the RTL that must fail it |
| `make design-grades` | design-120.json, design_m512.json and design_m512-120.json written from design.json (`make design-grades-check` compares) |

`build/` may be a link to a cache folder. The project needs the machine's `signoff` command (the sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions in `tools/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the SRAM, clock gate and synchronizer wrappers, `rtl/ihp/map_sram_m512.sv` the memory derivative's |
| `model/` | untimed reference model |
| `tb/` | self-checking top-level testbench (twelve runs), with clock arrivals, pclk phase and port-timing mode for runs with the layout's delays |
| `tests/` | unit testbenches (the surviving mutants' among them), the directed top-level testbench, the SRAM access counter, mutant proofs, and the broken inputs that each own check must fail on |
| `constraints/` | speed grades, SDC for the func and shift modes, the flow (with the memory derivative's additions), the timing models and the sky130 reference |
| `flow/` | flow settings and hooks: outline, macros, pins (with release 1.2's pin table), power grid, scan, capture registers, spare cells, clock tree, routing, ECO, hand-off views; `flow/compact/` the derivative's settings, macros and pins; `flow/m512/` the memory derivative's |
| `scripts/` | own checks: floorplan and scan targets, scan shift and capture, four-state reset, clock trees, TopMetal2 spacing, pins, the plan and judge of the simulation with delays, the grade design files; setup by path class, worst paths, power breakdown |
| `signoff/` | sign-off configuration of each layout, the specification's locked limits, the supply sources, and the configurations with the kit's extra DRC rules |
| `views/` | committed hand-off views of the release layout (1.3 and 1.4): LEF, timing models, standalone constraints, scan chain order, clock insertion table, spare cell list; `views/region_stabilizer_compact/` and `views/region_stabilizer_m512/` the derivatives' |
| `doc/` | specification, interface, design review, integration notes, port note, release notes |
| `runs/` | run table and records, layout pictures |
| `tools/` | tool commands and versions, synthesis script, log excerpts |

## Known limits

- The memory derivative stands in the release outline, which fixes its core, and its sixteen macros take 13.7%
  more area than eight 1024x64. Its placed cells and macros fill 59.4% of the L core (floorplan check), against
  the requirements' starting utilization of 52%, which no floorplan in that outline can reach.
- The macros' BIST inputs are tied off in every layout, so neither the block nor its scan chains test the SRAM
  arrays. In the memory derivative scan also cannot test the macros' enables, the select registers' outputs or
  the read muxes, whose faults only the macros would show. The workload run writes and reads every word of every
  bank through the ports and can serve the chip as a functional test (integration notes, Release 1.6).
- Every layout's flow aims the core reset's assertion at the synchronizer (1.2 ns from rst_n) and on to the stream
  readies' and the readout valid's registers (1.7 ns from the synchronizer's second stage) in its own constraints
  (constraints/layout.sdc), which sign-off does not read. These are aims: the release layout misses the second by
  up to 0.77 ns, the compact derivative by 0.21 ns and the memory derivative by 0.38 ns, in the flow's static
  timing without the clear arcs. `make reset-bound` judges the result on each layout's hand-off SDF with the clear arcs, where the three
  ports fall within 3.36 ns of rst_n at the slow corner in every layout, against the 4.17 ns half period at
  120 MHz. Sign-off itself times no clear arc.
- The memory derivative's timing models put the clock to output of the long scan outputs within 5 ps of the
  block's own timing at the slow corner (scan_out[2] in the shift mode: 4.573 ns on the model, 4.568 ns on the
  block), the check's limit at its 1 ps resolution. Its two earlier layouts on the same floorplan missed it by
  2 ps on scan_out[4] and scan_out[5], so a later layout may miss it again; the model is then late on those
  outputs, on the safe side for setup.
- Detailed routing started with tracks over the global router's adjusted capacity, all within the raw capacity:
  1 in the release layout, 1 in the compact derivative and 116 on 91 gcell edges in the memory derivative, most
  of them along the west edge below the stream pins and the rest in the centre column. The router left no
  violation in any of them.
- Crosstalk is not analysed in any layout: timing is judged on the extracted parasitics without a coupling delay or
  noise analysis, which no run made. No limit of the specification asks for it.
- Sign-off's power check computes the macros' power from the probabilities of A_MEN, A_WEN and A_REN as if they
  were independent, so it gives the macros 5.10 mW at 103 MHz where one Liberty energy for each access of the
  workload gives 18.14 mW (28%), and its macro figure falls with about the square of the read rate. The goal of
  270 pJ is judged on sign-off's figure, which every layout meets; counted per access, the release and compact
  layouts take 338 to 343 pJ per cycle and the memory derivative 297 pJ. The integration notes give both figures and say that a chip budgets with the per-access one.
- The per-access power counts the RTL's accesses in the simulator's workload run, while sign-off's other groups
  come from its gate-level run, 3.5 clock edges shorter; the counts do not depend on the layout or the grade.
- Sign-off still counts eight survivors at 103 MHz and seven at 120 MHz, since no port shows them. In the release
  and compact layouts' draw of release 1.7 they are 8, 11 (103 MHz only), 12, 90, 102, 104, 105 and 108, and in the
  memory derivative's 8, 12 (103 MHz only), 13, 90, 102, 104, 105 and 108, the same mutants as in release 1.6.
  The capture flag without reset (8), the configuration synchronizer's first stage without reset (12, 13 in the
  derivative's draw), 102, 104 and 105 are caught by unit testbenches (and 105 by the RTL assertion), 90 and 108
  are proved by k-induction under the specification's input rules, which sign-off's own proof does not take, and
  the inverted slot clock (11, 12 in the derivative's draw) is killed at 8.333 ns only, because at 9.708 ns the
  stream inputs settle before the falling edge at which the mutant's slot loads (run record Surviving mutants,
  Release 1.5).
- The release layout's notch is 910.98 um tall, 0.55 um short of 0.5H (911.53 um), because its inside corner was
  rounded to the nearest row when the outline was frozen; the derivative rounds outward. The integration notes
  tell the chip.
- The ECO stage keeps hold 10 ps above the flow's margin of 0.1 ns, since its extraction read hold 2.4 ps above
  sign-off's; sign-off's hold at the fast corner is +0.105 to +0.108 ns.
- The ECO stage repairs setup only up to 0 ns of slack, since a wider setup repair on the routed layout did not
  converge (run record ECO on the routed layout).
- At 120 MHz the release layout's worst path is an SRAM read into pair 0's capture registers (+0.329 ns), the
  compact derivative's the lane datapath (+0.278 ns) and the memory derivative's a stream input into a vector
  slot's clock gate (+0.657 ns). A faster grade would take the reads' time from the macros' clock lead, and below
  about 8.07 ns (124 MHz) it needs the lane's vote-and-fuse stage split in the RTL, which adds a cycle of latency
  (run record The 120 MHz grade (release 1.1), What limits a next grade).
- The timing-model check times each model in a wrapper with an ideal clock at the block's clk pin and prints
  the slack without judging it. At the slow corner in the func mode and 8.333 ns the stream readies leave the
  model 3.342 ns (release layout, s_vec_tready), 3.152 ns (compact derivative, s_vec_tready) and 3.589 ns (memory
  derivative, s_mask_tready) after the clk pin, within the 3.633 ns that the period less the setup uncertainty and
  the 4.4 ns budget leave. The check's worst slack in the release layout is -0.011 ns on scan_out[6], a scan output
  that carries no function in the func mode.
- The 26 spare flip-flops are on no scan chain. A fix that uses one leaves a flop that scan can't reach unless
  it is stitched in, and the floorplan check fails on such a flop.
- The kit has no OAI22. Each cluster's o21ai_1 stands in, and an OAI22 takes it together with a nor2_1 and an
  inv_1 of the same cluster.
- The equivalence proofs hold scan_en and test_mode at 0, let an unknown of the RTL take any value, and leave
  glitches and clock crossings to sign-off's crossing check. The routed netlist is proved through the placed
  one.
- The simulation with delays takes seven of the twelve bench runs (resets, framing, borders, frame_pairing and
  fusion_rules left out for their time), checks the port budgets in the first phase only, and does not model
  metastability, aim a phase at each synchronizer's window or at the SRAM controls' and clock gates' windows during
  a reset's assertion, simulate the typical corner or catch glitches shorter than a cell's delay. A timing check
  only reports, so a value taken in violation inside a reset's assertion is judged by the specification's rule, not
  by its effect (specification, Verification; design review V5 to V13).
- No ATPG was run, since the machine has no ATPG tool; the scan run shifts one pattern and captures once.
- The standalone hand-off constraints count port delays from the mean clock arrival, so on input paths they are
  about 0.1 ns less pessimistic than sign-off, which counts from one reference register's late or early arrival.
  The timing models leave out the clk to pclk bounds, and their clock tree path arcs carry no derates
  (integration notes, Timing the block at the chip).
- The sky130 reference has no layout. Its timing rests on synthesis's estimate and on the SRAM's typical-only
  model, and the 0.04 ns slew limit of that SRAM's pins is not checked. Its Verilator runs use cell models built
  from the Liberty, because the kit's models let two flip-flops shift in one edge there.
- The frame number in bits [3:1] of `s_mask_tuser` and `s_vec_tuser` widens these ports against the plan, so
  that a mask frame is always fused with its own vectors after a reset or a framing error (interface, Stream
  formats).
