# Region-map temporal stabilizer, IHP SG13G2

`region_stabilizer` is the region-map temporal stabilizer of a camera SoC's ISP. It keeps a 160 x 100 map of
labels, confidences and ages for the 1280 x 800 image in two SRAM buffers. In each vertical blanking it warps
the stored map by the motion estimator's vectors, fuses it with the segmentation engine's new coarse mask in four
fusion lanes, and writes the result to the other buffer, which the ISP then reads out. The block is ported from
sky130 to IHP SG13G2 and implemented flat, with eight 1024 x 64 single-port SRAMs in an L-shaped outline. It comes
in two speed grades of the core clock, 120 MHz and 103 MHz. The same RTL with sky130 wrappers is the sky130
reference at 80 MHz.

![Routed layout](runs/region_stabilizer.png)

**Release 1.2** is commit 77cf3d0 (tag `v1.2`; the later commits add documents, the release record, and the creation of the ECO's build folder that CI's first step needs in a fresh tree). It adds CONFIG_STATUS bit 2, STATUS_VALID, which tells software whether the status registers show a
status set yet (interface, Status registers). It is a metal-only ECO on the routed release 1.1 layout: three spare
gates of the cluster over the APB registers take the new read data, nine nets are routed again on Metal2 and
Metal3, no cell is added, moved, resized or removed, and only the Via1, Metal2, Via2 and Metal3 masks differ from
1.1. The RTL, testbench and scripts of 1.1 stay frozen, so make still builds the 1.1 layout, and the change is kept
as patches in `eco/` that make applies to a copy. `make metal-eco` builds the ECO on the 1.1 database, and the
configuration `region_stabilizer-eco` signs it off at both grades with a frozen table against the 1.1 layout. Run
`record-1.2` gave SIGNOFF PASS at 120 and 103 MHz with 31 checks each on the layout of commit 5a29a06, frozen
13 of 13, and every own check on the ECO layout passed (run record Metal-only ECO for STATUS_VALID (release 1.2)).
`make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of 77cf3d0 (run `release-1.2`,
`runs/release_1_2.rst`, 123 minutes) rebuilt the 1.1 layout and the ECO, DEF for DEF those of `record-1.1` and
`record-1.2`, and gave SIGNOFF PASS in all four configurations with nothing open (the ECO's at 32 checks each,
with its views equal to those committed and its figures equal to those recorded), and all 21 steps of make signoff passed.
Release 1.2 is built from tag `v1.2` (commit 77cf3d0) with its own `make signoff`, since the main line no longer holds
the metal-only ECO.

Release 1.1 is commit 82b4d92 (tag `v1.1`). It added the 120 MHz grade to the 103 MHz of release 1.0, with the
same RTL, outline, pins, power grid, port budgets and targets, one layout signed off at both grades, spare cells
for metal-only fixes, and the small hand-off views committed in `views/`. `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean checkout of 82b4d92 (run `release-1.1`, `runs/release_1_1.rst`, 69 minutes) gave SIGNOFF PASS at both
grades and all 11 own checks passed. Its views stay in the tag. Release 1.0 (commit 96c0ac0, tag `v1.0`) stays
buildable from that commit. The release notes say what changed in each release and what was run for it.

## Targets and results

Each figure comes from the run named in its row, and the commit column names the content that the run built
from (run table and records in `runs/`). Timing is sign-off's at every corner with 5% OCV and extracted
parasitics. Rows that depend on the grade are given for each grade. The figures are those of release 1.2, and
each equals release 1.1's (`record-1.1`, content of 6e6e8a1) except where its row says otherwise.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| core clock, 120 MHz grade | 8.333 ns, setup uncertainty 0.3 ns | setup WNS +0.226 ns (slow, func), TNS 0 | record-1.2 | 5a29a06 |
| core clock, 103 MHz grade | 9.708 ns, setup uncertainty 0.3 ns | setup WNS +1.601 ns (slow, func), TNS 0 | record-1.2 | 5a29a06 |
| hold, 120 MHz grade | uncertainty 0.05 ns, slow and fast | worst +0.0998 ns (fast, func and shift), +0.254 ns (slow) | record-1.2 | 5a29a06 |
| hold, 103 MHz grade | uncertainty 0.05 ns, slow and fast | worst +0.0998 ns (fast, func and shift), +0.254 ns (slow) | record-1.2 | 5a29a06 |
| APB clock | 50 MHz, asynchronous, uncertainty 0.6 ns | met in the same slack check at both grades; the changed path into prdata[2] +5.989 ns (1.1: +6.794) | record-1.2, eco-path | 5a29a06 |
| scan shift | 25 MHz on both clocks | setup +18.445 ns (1.1: +19.280, a path through the cut net), hold +0.0998 ns in the shift mode | record-1.2 | 5a29a06 |
| port budgets | 4.4 ns streams, 3.9 ns readout, 9 ns APB | met at both grades, port-register skew 0.130 ns | record-1.2 | 5a29a06 |
| update time | at most 8,500 cycles | 4,021 cycles (`FIGURE update_cycles`, testbench clock 9.708 ns) | record-1.2, bench on RTL | 5a29a06 |
| latency, beat to word | at most 12 cycles | 11 (10 + 4/LANES), RTL assertion in every bench run | record-1.2, bench on RTL | 5a29a06 |
| cells | about 31,000 placed | 31,665 logic cells and 442 spare and tie cells, 32,107 placed without fill, 612,482 um2; 3 spares now in use | record-1.2 | 5a29a06 |
| metal-only ECO | no cell added, removed, moved or resized; only the nets the patch needs | 0 added, 0 removed, 0 moved, 0 resized, 9 nets rerouted, frozen 13 of 13 | record-1.2 | 5a29a06 |
| masks changed from 1.1 | no front-end layer, Metal4 and above held | Via1, Metal2, Via2, Metal3; 30 of 34 layers unchanged | eco-masks | 5a29a06 |
| starting utilization | 52% | 52.8% on the L after placement, scan and spares included | record-1.1 | 6e6e8a1 |
| outline | the frozen L, 3,646.40 x 1,823.06 um bounding box | 6,647,606 um2, as frozen | record-1.2 | 5a29a06 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | record-1.2 | 5a29a06 |
| power grid | Metal5 and TopMetal1, TopMetal2 left to the chip | TopMetal1 straps, Metal5 over the macros, 0 TopMetal2 shapes | record-1.2 | 5a29a06 |
| static IR drop, 120 MHz grade | within 3% per rail | 0.054% (0.65 mV), sources every 150 um | record-1.2 | 5a29a06 |
| static IR drop, 103 MHz grade | within 3% per rail | 0.047% (0.56 mV), sources every 150 um | record-1.2 | 5a29a06 |
| clock tree | macros about 0.5 ns early, slew at most 0.35 ns, fanout at most 8 | 0.46 to 0.53 ns early, 0.050 ns slew at the SRAM clock pins, 0.053 ns at the clock pins | record-1.2 | 5a29a06 |
| DRC, LVS | kit's rules, clean | 0 markers, LVS clean, and 0 markers with the extra rules (extra-drc-12) | record-1.2 | 5a29a06 |
| power, workload, 120 MHz grade |  | 36.1 mW at the typical corner, clk at 8.333 ns | record-1.2 | 5a29a06 |
| power, workload, 103 MHz grade |  | 31.1 mW at the typical corner, clk at 9.708 ns | record-1.2 | 5a29a06 |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches, patched RTL and testbench | record-1.2 | 5a29a06 |
| mutants | 85% overall, 70% in control | 93.3% and 80%, patched RTL and testbench | record-1.2 | 5a29a06 |
| sky130 reference | passes the testbench with the same cycles | 12 of 12 runs in both simulators, 4,019 cycles at 12.5 ns as the RTL (the 1.1 RTL and testbench) | record-1.1 | 6e6e8a1 |

LANES is 4. Trial synthesis gave 23,987 cells at 4 lanes and 17,125 at 2 (run record Trial synthesis), and 4
lanes place at the cell count nearest 31,000. The outline, frozen with the RTL, is 3,646.40 x 1,823.06 um with
the sensor receiver's notch of 1,458.72 x 910.98 um at the northeast, and the L-shaped core is 5,101,563 um2.
Sign-off reports utilization and core area over the core's bounding box (6.42 mm2), so its figure is lower than
the one on the L, which `scripts/check_floorplan.sh` measures. The spare and tie cells take 5,000 um2 of the cell
area.

## Closed and open

Closed for release 1.2:

- CONFIG_STATUS bit 2, STATUS_VALID, in the specification (interface, Status registers; specification, Changes
  after the freeze), as the patches `eco/rtl.patch` and `eco/tb.patch`. The patched testbench checks the bit at 0
  in the first access after presetn, at 1 once a status set has arrived, at 0 again after presetn alone, and
  unchanged by a core reset alone, and every other check of CONFIG_STATUS follows the new bit. The unpatched
  testbench fails on the patched RTL.
- `make metal-eco`: the patch on three spares of cluster 18 over the APB registers, the nine changed nets routed
  on Metal2 and Metal3 with every other wire held, spliced into the 1.1 DEF. No cell added, moved, resized or
  removed, Metal4 and above unchanged.
- The configuration `region_stabilizer-eco` with its [frozen] table and goals, SIGNOFF PASS at both grades, the
  own checks on the ECO layout, the mask comparison with the 1.1 GDS and its failing case, the extra DRC rules on
  the ECO layout (extra-drc-12), and the views of the ECO layout in `views/`.
- CI runs sign-off's lock, design and bench checks on the ECO configuration.

Release 1.1 closed the 120 MHz grade, the spare cells and the committed views; release 1.0 closed the ECO stage
on the routed layout, the reset tests at the specified minimum length, and the hand-off views with their checks,
as the release notes say. Open items are the known limits below. No item of sign-off is pending.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants), the fusion lane's unit testbench,
the four-state reset check, the flow through global and detailed placement with its constraint,
floorplan and scan checks, the equivalence of the placed netlist with the RTL, each own check on a broken input,
and sign-off's early checks on the placed DEF at the 120 MHz grade. It took 11 minutes on 8 cores at 166a3d8.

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
| `tests/` | unit testbench, mutant proofs, and the broken inputs that each own check must fail on |
| `constraints/` | speed grades, SDC for the func and shift modes, the flow, the timing models and the sky130 reference |
| `flow/` | flow settings and hooks: outline, macros, pins, power grid, scan, capture registers, spare cells, clock tree, routing, ECO, hand-off views |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, clock trees, TopMetal2 spacing, setup by path class |
| `signoff/` | sign-off configuration, the specification's locked limits, the supply sources, and the configuration with the kit's extra DRC rules |
| `views/` | committed hand-off views of release 1.2: LEF, timing models, standalone constraints, scan chain order, clock insertion table, spare cell list |
| `doc/` | specification, interface, design review, integration notes, port note, release notes |
| `runs/` | run table and records, layout pictures |
| `tools/` | tool commands and versions, synthesis script, log excerpts |

## Known limits

- The ECO's cut net is_config_status (_01019_) now drives a 290 um branch from its nor3_1, which raises its slew
  to 1.32 ns at the slow corner. Paths through it lost up to 0.835 ns, and the shift mode's worst setup is
  +18.445 ns instead of +19.280 ns. The timing models' setup arcs of paddr[11:2] grew by up to 0.848 ns at the
  slow corner, and those of psel, penable and pwrite by up to 0.479 ns through the read enable (integration notes,
  Release 1.2). No nearer spare cluster could take the branch.
- The release 1.2 LEF lists the VDD and VSS pins first, since the ECO's database is read from DEF. Every pin's
  shapes and figures equal those of 1.1.
- The ECO's routed netlist is judged by sign-off's equiv and rtl checks against the patched RTL. The project's own
  equivalence script proves the 1.1 netlist only.

- Hold at the fast corner is only about the flow's own margin of 0.1 ns, on lane registers into the window
  shifter and on stream input registers. The ECO stage repairs setup only up to 0 ns of slack, since a wider
  setup repair on the routed layout did not converge (run record ECO on the routed layout).
- At 120 MHz three path classes lie within 0.5 ns: the SRAM reads (+0.226 ns), the lane datapath (+0.268 ns)
  and the stream ports (+0.471 ns). A faster grade would take the reads' time from the macros' clock lead, and
  below about 8.07 ns (124 MHz) it needs the lane's vote-and-fuse stage split in the RTL, which adds a cycle of
  latency (run record The 120 MHz grade (release 1.1), What limits a next grade).
- The timing-model check times each model in a wrapper with an ideal clock at the block's clk pin and prints
  the slack without judging it. At the slow corner in the func mode it prints -0.049 ns on s_mask_tready, where
  the 1.0 views printed +1.499 ns at 9.708 ns. The port budgets count from the block's mean clock arrival,
  where sign-off meets them, and the chip meets this one when its register at s_mask_tready is clocked at least
  0.049 ns after the block's clk pin (integration notes, Timing the block at the chip).
- The 26 spare flip-flops are on no scan chain. A fix that uses one leaves a flop that scan can't reach unless
  it is stitched in, and the floorplan check fails on such a flop.
- The kit has no OAI22. Each cluster's o21ai_1 stands in, and an OAI22 takes it together with a nor2_1 and an
  inv_1 of the same cluster.
- The equivalence proofs hold scan_en and test_mode at 0, let an unknown of the RTL take any value, and leave
  glitches and clock crossings to sign-off's crossing check. The routed netlist is proved through the placed
  one.
- Four surviving mutants (11, 13, 99 and 101) rest on reasoning only, and one (90) is proved only within ten
  cycles (run record Surviving mutants).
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
