# Region-map temporal stabilizer, IHP SG13G2

`region_stabilizer` is the region-map temporal stabilizer of a camera SoC's ISP. It keeps a 160 x 100 map of
labels, confidences and ages for the 1280 x 800 image in two SRAM buffers. In each vertical blanking it warps
the stored map by the motion estimator's vectors, fuses it with the segmentation engine's new coarse mask in four
fusion lanes, and writes the result to the other buffer, which the ISP then reads out. The block is ported from
sky130 to IHP SG13G2 and implemented flat, with eight 1024 x 64 single-port SRAMs in an L-shaped outline. It comes
in two speed grades of the core clock, 120 MHz and 103 MHz. The same RTL with sky130 wrappers is the sky130
reference at 80 MHz.

![Routed layout](runs/region_stabilizer.png)

**Release 1.3** is commit f6fa89d (tag `v1.3`; the later commits add the release record and documents). It is a
power-recovery spin of the block at both grades, on a new layout in the same outline, with the same 249 signal pins
at the places of release 1.2, the same ports, power grid, port budgets and limits. The RTL holds STATUS_VALID (CONFIG_STATUS bit 2), which release 1.2 added as a metal-only ECO, and two
power changes: the fetch reads a bank's macro only for a word that the window needs and that its capture register
does not already hold, and the update pipeline's data registers, the readout's read pipeline and the status
counters run on gated clocks (specification, Fetch reads, Scan and clock gating, Power). On the testbench's workload
the block takes 214.5 pJ per core clock cycle at 103 MHz and 214.1 pJ at 120 MHz, against 301 pJ for release 1.2,
with the update time unchanged at 4,021 cycles (run record Power recovery (release 1.3)).
`make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of the release commit (run `release-1.3`,
`runs/release_1_3.rst`, 55 minutes) rebuilt the layout of `record-1.3` DEF for DEF and gave SIGNOFF PASS at both
grades with 31 checks each and nothing open (views equal to those committed, figures equal to those recorded, goals
met), and all 12 steps of make signoff passed.

Release 1.2 is commit 77cf3d0 (tag `v1.2`), the metal-only ECO on the 1.1 layout that added STATUS_VALID. It is
built from that tag with its own `make signoff`, since the main line no longer holds the ECO (run `release-1.2`,
`runs/release_1_2.rst`, SIGNOFF PASS in all four of its configurations).

Release 1.1 is commit 82b4d92 (tag `v1.1`). It added the 120 MHz grade to the 103 MHz of release 1.0, with the
same RTL, outline, pins, power grid, port budgets and targets, one layout signed off at both grades, spare cells
for metal-only fixes, and the small hand-off views committed in `views/`. `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of 82b4d92 (run `release-1.1`, `runs/release_1_1.rst`, 69 minutes) gave SIGNOFF PASS at both
grades and all 11 own checks passed. Its views stay in the tag. Release 1.0 (commit 96c0ac0, tag `v1.0`) stays
buildable from that commit. The release notes say what changed in each release and what was run for it.

## Targets and results

Each figure comes from the run named in its row, and the commit column names the content that the run built
from (run table and records in `runs/`). Timing is sign-off's at every corner with 5% OCV and extracted
parasitics. Rows that depend on the grade are given for each grade. The figures are those of release 1.3
(`record-1.3`, content of ec2303e), with release 1.2's beside them where they changed.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| energy per cycle, 120 MHz grade | at most 270 pJ on the workload (1.2: 301) | 214.1 pJ, 25.69 mW at the typical corner (1.2: 36.1 mW) | record-1.3 | ec2303e |
| energy per cycle, 103 MHz grade | at most 270 pJ on the workload (1.2: 301) | 214.5 pJ, 22.10 mW at the typical corner (1.2: 31.1 mW) | record-1.3 | ec2303e |
| core clock, 120 MHz grade | 8.333 ns, setup uncertainty 0.3 ns | setup WNS +0.123 ns (slow, func), TNS 0 (1.2: +0.226) | record-1.3 | ec2303e |
| core clock, 103 MHz grade | 9.708 ns, setup uncertainty 0.3 ns | setup WNS +1.498 ns (slow, func), TNS 0 (1.2: +1.601) | record-1.3 | ec2303e |
| hold, both grades | uncertainty 0.05 ns; at fast no worse than 1.2's +0.0998 ns | worst +0.109 ns (fast, func and shift), +0.293 ns (slow) | record-1.3 | ec2303e |
| APB clock | 50 MHz, asynchronous, uncertainty 0.6 ns | met in the same slack check at both grades | record-1.3 | ec2303e |
| scan shift | 25 MHz on both clocks, full scan | setup +18.628 ns, hold +0.109 ns; 5,713 flops on 8 chains, every clock gate opened by scan_en | record-1.3, scan-shift | ec2303e |
| port budgets | 4.4 ns streams, 3.9 ns readout, 9 ns APB | met at both grades | record-1.3 | ec2303e |
| update time | at most 8,500 cycles, and at most 4,100 for release 1.3 | 4,021 cycles (`FIGURE update_cycles`, testbench clock 9.708 ns) | record-1.3 | ec2303e |
| latency, beat to word | at most 12 cycles | 11 (10 + 4/LANES), RTL assertion in every bench run | record-1.3 | ec2303e |
| pins | release 1.2's pins, order and shapes | the 249 signal pins of the abstract equal 1.2's (`make pins-check`) | record-1.3 | ec2303e |
| cells | about 31,000 placed | 31,660 logic cells and 442 spare and tie cells, 32,102 placed without fill, 614,258 um2; no spare in use | record-1.3 | ec2303e |
| starting utilization | 52% | 52.9% on the L after the flow, scan and spares included | record-1.3 | ec2303e |
| outline | the frozen L, 3,646.40 x 1,823.06 um bounding box | 6,647,606 um2, as frozen | record-1.3 | ec2303e |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | record-1.3 | ec2303e |
| power grid | Metal5 and TopMetal1, TopMetal2 left to the chip | TopMetal1 straps, Metal5 over the macros, 0 TopMetal2 shapes | record-1.3 | ec2303e |
| static IR drop, 120 MHz grade | within 3% per rail | 0.055% (0.66 mV), sources every 150 um | record-1.3 | ec2303e |
| static IR drop, 103 MHz grade | within 3% per rail | 0.047% (0.57 mV), sources every 150 um | record-1.3 | ec2303e |
| clock tree | macros about 0.5 ns early, slew at most 0.35 ns, fanout at most 8 | 0.41 to 0.55 ns early, 0.051 ns slew at the SRAM clock pins, 0.065 ns at the register clock pins (typical) | record-1.3, clock-report | ec2303e |
| DRC, LVS | kit's rules, clean | 0 markers, LVS clean, and 0 markers with the extra rules (extra-drc-13, 862 rules) | record-1.3 | ec2303e |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | record-1.3 | ec2303e |
| mutants | 85% overall, 70% in control | 90% and 75% | record-1.3 | ec2303e |
| sky130 reference | passes the testbench with the same cycles | 12 of 12 runs in both simulators, 4,019 cycles at 12.5 ns as the RTL (the 1.3 RTL and testbench) | record-1.3 | ec2303e |

LANES is 4. Trial synthesis gave 23,987 cells at 4 lanes and 17,125 at 2 (run record Trial synthesis), and 4
lanes place at the cell count nearest 31,000. The outline, frozen with the RTL, is 3,646.40 x 1,823.06 um with
the sensor receiver's notch of 1,458.72 x 910.98 um at the northeast, and the L-shaped core is 5,101,563 um2.
Sign-off reports utilization and core area over the core's bounding box (6.42 mm2), so its figure is lower than
the one on the L, which `scripts/check_floorplan.sh` measures. The spare and tie cells take 5,000 um2 of the cell
area. Sign-off's power figure treats the macros' enables as independent, so it gives the macros about half of one
Liberty energy per access (run record Power recovery (release 1.3), Macro accesses).

## Closed and open

Closed for release 1.3:

- STATUS_VALID in the RTL, the testbench equal to the specification's, the metal-only ECO retired from the main
  line, and the configuration's views back as [[rebuilt]] entries.
- Where the power went on the 1.2 layout, by group, by unit, by macro access and by clock gate, and the
  specification's Power section with the causes and their estimated savings (run record Power recovery
  (release 1.3)).
- The fetch reads and the clock gates on data registers, reviewed (design review, Release 1.3), each measured by
  group and unit at both grades. The window assertion, the outside-read assertion, the fetch unit testbench and
  the access counter each fail on a broken copy in CI.
- The goals of 270 pJ per cycle and 4,100 update cycles at both grades, SIGNOFF PASS at both grades with the
  views rebuilt and the figures recorded, the extra DRC rules once, and every own check on the 1.3 layout.

Release 1.2 closed STATUS_VALID as a metal-only ECO, release 1.1 the 120 MHz grade, the spare cells and the
committed views, and release 1.0 the ECO stage on the routed layout, the reset tests at the specified minimum
length, and the hand-off views with their checks, as the release notes say. Open items are the known limits
below. No item of sign-off is pending.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants), the fusion lane's and the fetch's
unit testbenches, the SRAM access counts of the workload, the four-state reset check, the flow through global and
detailed placement with its constraint, floorplan and scan checks, the equivalence of the placed netlist with the
RTL, each own check on a broken input, and sign-off's early checks on the placed DEF at the 120 MHz grade. It took 10
minutes on 8 cores at b290cfe.

| target | result |
|---|---|
| `make synth` | synthesized netlist at the layout's grade, `build/region_stabilizer/synth/` |
| `make place`, `make cts`, `make route`, `make final` | the layout flow by stage; each stage's database is kept |
| `make signoff` | every level from a clean checkout to GDS with the ECO stage, the hand-off views, sign-off at both grades and the own checks |
| `make signoff SIGNOFF_RUN_FLAGS=--release` | the same with sign-off's release bars, compared with `runs/signoff.csv` |
| `make signoff-grade SIGNOFF_GRADE=103\|120` | sign-off of the final layout at one grade, into `build/region_stabilizer/signoff` or `signoff-120` |
| `make handoff` | the hand-off views and their checks, `build/region_stabilizer/handoff/` |
| `make views` | the checked views of `make handoff` copied into `views/`, to be committed with the change that renewed them |
| `make spare-list` | the spare cell list with places, which fails on a spare that drives anything |
| `make signoff-extra-drc` | the kit's extra DRC rules on the final layout |
| `make pins-check` | the built abstract's signal pins against release 1.2's (`flow/pins_frozen.tcl`) |
| `make power-breakdown POWER_RUN=DIR` | sign-off's power check of a run split by group and by unit, with each clock gate's enable duty |
| `make access-counts` | the workload's SRAM accesses by frame, bank and kind, against the fewest that the algorithm needs |
| `make unit-fetch` | the fetch unit testbench: warp address unit and bank pairs against a model of the front buffer |
| `make sky130-synth`, `make sky130-bench` | the sky130 reference and its testbench run on the netlist |

`build/` may be a link to a cache folder. The project needs the machine's `signoff` command (the sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions in `tools/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the SRAM, clock gate and synchronizer wrappers |
| `model/` | untimed reference model |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | unit testbenches, the SRAM access counter, mutant proofs, and the broken inputs that each own check must fail on |
| `constraints/` | speed grades, SDC for the func and shift modes, the flow, the timing models and the sky130 reference |
| `flow/` | flow settings and hooks: outline, macros, pins (with release 1.2's pin table), power grid, scan, capture registers, spare cells, clock tree, routing, ECO, hand-off views |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, clock trees, TopMetal2 spacing, pins; setup by path class, worst paths, power breakdown |
| `signoff/` | sign-off configuration, the specification's locked limits, the supply sources, and the configuration with the kit's extra DRC rules |
| `views/` | committed hand-off views of release 1.3: LEF, timing models, standalone constraints, scan chain order, clock insertion table, spare cell list |
| `doc/` | specification, interface, design review, integration notes, port note, release notes |
| `runs/` | run table and records, layout pictures |
| `tools/` | tool commands and versions, synthesis script, log excerpts |

## Known limits

- Sign-off's power check computes the macros' power from the probabilities of A_MEN, A_WEN and A_REN as if they
  were independent, so it gives about half of one Liberty energy per access (11.5 mW where 100,000 reads at 91.8 pJ
  would give 23.4 mW on release 1.2's workload), and its macro figure falls with about the square of the read rate.
  The goal of 270 pJ is judged on that figure. Counted as one Liberty energy per access, release 1.3 still reads
  the macros 47% less than 1.2.
- Mutant 105 of sign-off's draw (the even-word border flag stuck at 0, which makes the fetch read words outside
  the map that the shifter zeroes) survives sign-off's count. The RTL assertion against outside reads and the fetch
  unit testbench both fail on it, but sign-off inserts mutants without assertions and a release runs only the
  locked testbench. Mutant 8 (a capture flag without its reset) rests on reasoning (run record Surviving mutants).
- The netlist check of the views lists 313 outputs that drive nothing: the 312 spare outputs and one inverter that
  timing repair left without a load (rebuffer10626). It serves no function.
- The ECO stage keeps hold 10 ps above the flow's margin of 0.1 ns, since its extraction read hold 2.4 ps above
  sign-off's; sign-off's hold at the fast corner is +0.109 ns.
- The ECO stage repairs setup only up to 0 ns of slack, since a wider setup repair on the routed layout did not
  converge (run record ECO on the routed layout).
- At 120 MHz the SRAM reads lie within 0.15 ns (+0.123 ns in release 1.3, +0.226 ns in 1.2, with pair 2's macros
  clocked 0.414 ns ahead of the registers' mean), and the lane datapath and the stream ports within 0.5 ns. A
  faster grade would take the reads' time from the macros' clock lead, and below about 8.07 ns (124 MHz) it needs the lane's vote-and-fuse stage split in the RTL, which adds a cycle of
  latency (run record The 120 MHz grade (release 1.1), What limits a next grade).
- The timing-model check times each model in a wrapper with an ideal clock at the block's clk pin and prints
  the slack without judging it. At the slow corner in the func mode it prints -0.131 ns on s_mask_tready at
  8.333 ns (release 1.2: -0.049 ns). The port budgets count from the block's mean clock arrival, where sign-off
  meets them, and the chip meets this one when its register at s_mask_tready is clocked at least 0.131 ns after
  the block's clk pin (integration notes, Timing the block at the chip).
- The 26 spare flip-flops are on no scan chain. A fix that uses one leaves a flop that scan can't reach unless
  it is stitched in, and the floorplan check fails on such a flop.
- The kit has no OAI22. Each cluster's o21ai_1 stands in, and an OAI22 takes it together with a nor2_1 and an
  inv_1 of the same cluster.
- The equivalence proofs hold scan_en and test_mode at 0, let an unknown of the RTL take any value, and leave
  glitches and clock crossings to sign-off's crossing check. The routed netlist is proved through the placed
  one.
- Five surviving mutants of release 1.3's draw (8, 12, 13, 102 and 104) rest on reasoning only, and one (90) is
  proved only within ten cycles (run record Surviving mutants).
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
