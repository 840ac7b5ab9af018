# Region-map temporal stabilizer, IHP SG13G2

`region_stabilizer` is the region-map temporal stabilizer of a camera SoC's ISP. It keeps a 160 x 100 map of
labels, confidences and ages for the 1280 x 800 image in two SRAM buffers. In each vertical blanking it warps
the stored map by the motion estimator's vectors, fuses it with the segmentation engine's new coarse mask in four
fusion lanes, and writes the result to the other buffer, which the ISP then reads out. The block is ported from
sky130 to IHP SG13G2 and implemented flat at 103 MHz, with eight 1024 x 64 single-port SRAMs in an L-shaped
outline. The same RTL with sky130 wrappers is the sky130 reference at 80 MHz.

![Routed layout](runs/region_stabilizer.png)

**Status: not signed off.** The last whole sign-off run and every open item are listed under Results below and in
`signoff/pending`.

## Targets and results

Figures come from the run named in the last column (run records in `runs/`). Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and extracted parasitics unless the row says otherwise; hold is the worst of the
slow, typical and fast corners.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, func mode | 103 MHz (9.708 ns), setup uncertainty 0.3 ns | setup WNS +0.986 ns, TNS 0 | route-1 |
| hold, every corner | uncertainty 0.05 ns | worst +0.076 ns (fast) | route-1 |
| APB clock | 50 MHz, asynchronous, uncertainty 0.6 ns | met (pclk paths in the same run) | route-1 |
| scan shift | 25 MHz on both clocks | setup +19.678 ns, hold +0.076 ns | route-1 |
| port budgets | 4.4 ns streams, 3.9 ns readout, 9 ns APB | met by sign-off's slack check | route-1 |
| update time | at most 8,500 cycles | 4,021 cycles (`FIGURE update_cycles`) | bench, RTL |
| latency, beat to word | at most 12 cycles | 11 (10 + 4/LANES), RTL assertion in every bench run | bench, RTL |
| cells | about 31,000 placed | 32,362 placed standard cells without fill | route-1 |
| starting utilization | 52% | 51.9% at the floorplan (with the scan estimate), 53.5% routed | floorplan, route-1 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | route-1 |
| power grid | Metal5 and TopMetal1, no TopMetal2 | TopMetal1 straps, Metal5 over the macros, 0 TopMetal2 shapes | route-1 |
| static IR drop | within 3% per rail | see `runs/` (whole sign-off run) | |
| coverage | 90% of lines and branches | 99.0% lines, 98.4% branches | CI |
| mutants | 85% overall, 70% in control | 86.7% and 75% | CI |

LANES is 4. Trial synthesis gave 23,987 cells at 4 lanes and 17,125 at 2 (`runs/trial_synthesis.rst`), and 4 lanes place at the
cell count nearest 31,000. The outline is 3,646.40 x 1,823.06 um with the sensor receiver's notch of
1,458.72 x 910.98 um at the northeast; the L-shaped core is 5,101,563 um2.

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
