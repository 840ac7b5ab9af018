# Region-map temporal stabilizer, IHP SG13G2

`region_stabilizer` is the region-map temporal stabilizer of a camera SoC's ISP. It keeps a 160 x 100 map of
labels, confidences and ages for the 1280 x 800 image in two SRAM buffers. In each vertical blanking it warps
the stored map by the motion estimator's vectors, fuses it with the segmentation engine's new coarse mask in four
fusion lanes, and writes the result to the other buffer, which the ISP then reads out. The block is ported from
sky130 to IHP SG13G2 and implemented flat at 103 MHz, with eight 1024 x 64 single-port SRAMs in an L-shaped
outline. The same RTL with sky130 wrappers is the sky130 reference at 80 MHz.

![Routed layout](runs/region_stabilizer.png)

**Release 1.0** is commit 96c0ac0. `make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of it (run
`release-1.0`, `runs/release_1_0.rst`, 56 minutes) gave SIGNOFF PASS with 30 checks passed and nothing open,
its figures equal to those recorded, and every own check passed. It built the layout of run `eco-2` (a clean
checkout of 9b11285) DEF for DEF, so the figures below, which come from eco-2, are the release's. The kit's extra
DRC rules, which sign-off leaves out of a release of over 10,000 cells, ran on that layout in a configuration of
their own (`make signoff-extra-drc`). `doc/release_notes.rst` says what the release contains and what was run
for it.

## Targets and results

Figures come from the run named in the last column (run records in `runs/`). Timing is from sign-off at
every corner with 5% OCV and extracted parasitics.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, func mode | 103 MHz (9.708 ns), setup uncertainty 0.3 ns | setup WNS +1.225 ns (slow), TNS 0 | eco-2 |
| hold | uncertainty 0.05 ns, slow and fast | worst +0.100 ns (fast, func and shift), +0.269 ns (slow) | eco-2 |
| APB clock | 50 MHz, asynchronous, uncertainty 0.6 ns | met in the same slack check | eco-2 |
| scan shift | 25 MHz on both clocks | setup +19.36 ns, hold +0.100 ns in the shift mode | eco-2 |
| port budgets | 4.4 ns streams, 3.9 ns readout, 9 ns APB | met; port-register skew 0.150 ns | eco-2 |
| update time | at most 8,500 cycles | 4,021 cycles (`FIGURE update_cycles`) | bench, RTL |
| latency, beat to word | at most 12 cycles | 11 (10 + 4/LANES), RTL assertion in every bench run | bench, RTL |
| cells | about 31,000 placed | 31,896 placed standard cells without fill, 609,544 um2 | eco-2 |
| starting utilization | 52% | 52.8% on the L after placement, scan included | eco-2 |
| outline | the frozen L, 3,646.40 x 1,823.06 um bounding box | 6,647,606 um2, as frozen | eco-2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | eco-2 |
| power grid | Metal5 and TopMetal1, TopMetal2 left to the chip | TopMetal1 straps, Metal5 over the macros, 0 TopMetal2 shapes | eco-2 |
| static IR drop | within 3% per rail | 0.054% (0.65 mV), sources every 150 um | eco-2 |
| clock tree | macros about 0.5 ns early, slew at most 0.35 ns, fanout at most 8 | 0.43 to 0.56 ns early, 0.109 ns at the clock pins | eco-2 |
| DRC, LVS | kit's rules, clean | 0 markers, LVS clean; extra rules 0 markers (extra-drc-2) | eco-2 |
| power, workload | | 30.8 mW at the typical corner | eco-2 |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | eco-2 |
| mutants | 85% overall, 70% in control | 93.3% and 80% | mutants-2 |
| sky130 reference | passes the testbench with the same cycles | 12 of 12 runs in both simulators, 4,019 cycles at 12.5 ns as the RTL | sky130-bench at ae0d2c2 |

LANES is 4. Trial synthesis gave 23,987 cells at 4 lanes and 17,125 at 2 (`runs/trial_synthesis.rst`), and 4 lanes
place at the cell count nearest 31,000. The outline, frozen with the RTL, is 3,646.40 x 1,823.06 um with the
sensor receiver's notch of 1,458.72 x 910.98 um at the northeast; the L-shaped core is 5,101,563 um2. Sign-off
reports utilization and core area over the core's bounding box (6.42 mm2), so its figure is lower than the one
on the L, which `scripts/check_floorplan.sh` measures.

## Closed and open

Closed for this release:

- An ECO stage after detailed routing (`flow/eco.tcl`, in `make final`) repairs on parasitics extracted per corner
  as sign-off extracts them. The fast corner's hold rose from +0.030 to +0.100 ns (`runs/eco.rst`).
- The testbench applies each reset at exactly the specified minimum of 80 ns, alone and together, in each cycle of
  the transfers between the clocks. This found a crossing hazard in presetn, fixed in the RTL (commit 1347d3c).
- The latency and macro-access assertions are armed from the first reset, so runs from a random state check too.
- Surviving mutants are settled one by one (`runs/mutants.rst`).
- The kit's extra DRC rules ran on the signed-off layout with no marker, in about an hour (`runs/extra_drc.rst`).
- The hand-off views: a LEF that leaves the notch free with antenna figures on every pin, timing models for both
  modes at three corners with clock insertion delays, standalone constraints per mode and corner, and the scan
  chain order (`doc/integration.rst`).

Open items are the known limits below. No item of sign-off is pending.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants), the fusion lane's unit
testbench, the four-state reset check, the flow through global and detailed placement with its constraint,
floorplan and scan checks, the equivalence of the placed netlist with the RTL, each own check on a broken input,
and sign-off's early checks on the placed DEF. It takes about 15 minutes on 8 cores.

| target | result |
|---|---|
| `make synth` | synthesized netlist, `build/region_stabilizer/synth/` |
| `make place`, `make cts`, `make route`, `make final` | the layout flow by stage; each stage's database is kept |
| `make signoff` | every level from a clean checkout to GDS with the ECO stage, sign-off and the own checks |
| `make signoff SIGNOFF_RUN_FLAGS=--release` | the same with sign-off's release bars, compared with `runs/signoff.csv` |
| `make handoff` | the hand-off views and their checks, `build/region_stabilizer/handoff/` |
| `make signoff-extra-drc` | the kit's extra DRC rules on the final layout |
| `make sky130-synth`, `make sky130-bench` | the sky130 reference and its testbench run on the netlist |

`build/` may be a link to a cache folder. The project needs the machine's `signoff` command (the sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the SRAM, clock gate and synchronizer wrappers |
| `model/` | untimed reference model |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | unit testbench, mutant proofs, and the broken inputs that each own check must fail on |
| `constraints/` | SDC for the func and shift modes, the flow, the timing models and the sky130 reference |
| `flow/` | flow settings and hooks: outline, macros, pins, power grid, scan, clock tree, routing, ECO, hand-off views |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, clock trees, TopMetal2 spacing |
| `signoff/` | sign-off configuration, the specification's locked limits, the supply sources, and the configuration with the kit's extra DRC rules |
| `doc/` | specification, interface, design review, integration notes, port note, release notes |
| `runs/` | run table and records, layout pictures |
| `tools/` | tool commands and versions, synthesis script, log excerpts |

## Known limits

- Hold at the fast corner is +0.100 ns, the flow's own margin, on stream and APB port registers and scan shift
  paths. The ECO stage repairs setup only up to 0 ns of slack, since a wider setup repair on the routed layout did
  not converge (`runs/eco.rst`).
- The equivalence proofs hold scan_en and test_mode at 0, let an unknown of the RTL take any value, and leave
  glitches and clock crossings to sign-off's crossing check. The routed netlist is proved through the placed one.
- Four surviving mutants (11, 13, 99 and 101) rest on reasoning only, and one (90) is proved only within ten
  cycles (`runs/mutants.rst`).
- The standalone hand-off constraints count port delays from the mean clock arrival, so on input paths they are
  about 0.1 ns less pessimistic than sign-off, which counts from one reference register's late or early arrival.
  The timing models leave out the clk to pclk bounds, and their clock tree path arcs carry no derates
  (`doc/integration.rst`).
- The sky130 reference has no layout. Its timing rests on synthesis's estimate and on the SRAM's typical-only
  model, and the 0.04 ns slew limit of that SRAM's pins is not checked. Its Verilator runs use cell models built
  from the Liberty, because the kit's models let two flip-flops shift in one edge there.
- The frame number in bits [3:1] of `s_mask_tuser` and `s_vec_tuser` widens these ports against the plan, so
  that a mask frame is always fused with its own vectors after a reset or a framing error (`doc/interface.rst`).
