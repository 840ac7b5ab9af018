# Region-map temporal stabilizer, IHP SG13G2

`region_stabilizer` is the region-map temporal stabilizer of a camera SoC's ISP. It keeps a 160 x 100 map of
labels, confidences and ages for the 1280 x 800 image in two SRAM buffers. In each vertical blanking it warps
the stored map by the motion estimator's vectors, fuses it with the segmentation engine's new coarse mask in four
fusion lanes, and writes the result to the other buffer, which the ISP then reads out. The block is ported from
sky130 to IHP SG13G2 and implemented flat at 103 MHz, with eight 1024 x 64 single-port SRAMs in an L-shaped
outline. The same RTL with sky130 wrappers is the sky130 reference at 80 MHz.

![Routed layout](runs/region_stabilizer.png)

**Status: signed off.** `make signoff` from a clean checkout (run `rebuild-2`, frozen RTL of commit 9b3d65a)
gave SIGNOFF PASS with 29 checks passed and no pending item, and every own check of the project passed
(`runs/signoff_rebuild.rst`). The kit's extra
DRC rules were left out of the passing run (`[decks] extra_rules = false`, as a release of over 10,000 cells does);
they ran on the first routed layout with no marker.

## Targets and results

Figures come from the run named in the last column (run records in `runs/`). Timing is from sign-off at
every corner with 5% OCV and extracted parasitics.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, func mode | 103 MHz (9.708 ns), setup uncertainty 0.3 ns | setup WNS +1.295 ns (slow), TNS 0 | route-2 |
| hold | uncertainty 0.05 ns, slow and fast | worst +0.030 ns (fast), +0.181 ns (slow) | route-2 |
| APB clock | 50 MHz, asynchronous, uncertainty 0.6 ns | met in the same slack check | route-2 |
| scan shift | 25 MHz on both clocks | met in the shift mode's slack check | route-2 |
| port budgets | 4.4 ns streams, 3.9 ns readout, 9 ns APB | met; port-register skew 0.102 ns | route-2 |
| update time | at most 8,500 cycles | 4,021 cycles (`FIGURE update_cycles`) | bench, RTL |
| latency, beat to word | at most 12 cycles | 11 (10 + 4/LANES), RTL assertion in every bench run | bench, RTL |
| cells | about 31,000 placed | 31,776 placed standard cells without fill, 606,768 um2 | route-2 |
| starting utilization | 52% | 51.9% at the floorplan (scan estimated), 53.3% routed | floorplan, route-2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | route-2 |
| power grid | Metal5 and TopMetal1, TopMetal2 left to the chip | TopMetal1 straps, Metal5 over the macros, 0 TopMetal2 shapes | route-2 |
| static IR drop | within 3% per rail | 0.044% (0.53 mV), sources every 150 um | route-2 |
| clock tree | macros about 0.5 ns early, slew at most 0.35 ns, fanout at most 8 | 0.45 to 0.54 ns early, 0.055 ns, 8 | route-2 |
| power, workload | | 30.6 mW at the typical corner | route-2 |
| coverage | 90% of lines and branches | 99.0% lines, 98.4% branches | CI |
| mutants | 85% overall, 70% in control | 86.7% and 75% | CI |
| sky130 reference | passes the testbench with the same cycles | 12 of 12 runs, 4,019 cycles at 12.5 ns as the RTL | sky130-bench |

LANES is 4. Trial synthesis gave 23,987 cells at 4 lanes and 17,125 at 2 (`runs/trial_synthesis.rst`), and 4 lanes
place at the cell count nearest 31,000. The outline, frozen with the RTL, is 3,646.40 x 1,823.06 um with the
sensor receiver's notch of 1,458.72 x 910.98 um at the northeast; the L-shaped core is 5,101,563 um2. Sign-off
reports utilization and core area over the core's bounding box (6.42 mm2), so its figure is lower than the one
on the L, which `scripts/check_floorplan.sh` measures.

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
| `make signoff` | every level from a clean checkout to GDS, sign-off and the own checks |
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
| `tests/` | unit testbench, and the broken inputs that each own check must fail on |
| `constraints/` | SDC for the func and shift modes, the flow and the sky130 reference |
| `flow/` | flow settings and hooks: outline, macros, pins, power grid, scan, clock tree, routing |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, clock trees, TopMetal2 spacing |
| `signoff/` | sign-off configuration, the specification's locked limits, and the open items |
| `doc/` | specification, interface, design review, integration notes, port note |
| `runs/` | run table and records, layout pictures |
| `tools/` | tool commands and versions, synthesis script, log excerpts |

## Known limits

- Hold at the fast corner is the thinnest figure, +0.030 ns at sign-off.
- The equivalence proofs hold scan_en and test_mode at 0, let an unknown of the RTL take any value, and leave
  glitches and clock crossings to sign-off's crossing check. The routed netlist is proved through the placed one.
- Eight mutants survive (the bars are met). Their analysis in the bench's records rests on reasoning, not proof.
- The RTL latency assertion can fire before the first reset in a run that starts from a random state, because no
  state can show that a reset has happened. Every sign-off run applies reset first.
- The resets run applies each reset for 4 cycles of its own clock, shorter than the specification's minimum of
  4 cycles of both clocks.
- The hand-off LEF gives the bounding box with the notch blocked, and the L as OVERLAP rectangles. The timing
  models carry the block's derates and are for the functional mode alone (`doc/integration.rst`).
- The sky130 reference has no layout. Its timing rests on synthesis's estimate and on the SRAM's typical-only
  model, and the 0.04 ns slew limit of that SRAM's pins is not checked. Its Verilator runs use cell models built
  from the Liberty, because the kit's models let two flip-flops shift in one edge there.
- The frame number in bits [3:1] of `s_mask_tuser` and `s_vec_tuser` widens these ports against the plan, so
  that a mask frame is always fused with its own vectors after a reset or a framing error (`doc/interface.rst`).
