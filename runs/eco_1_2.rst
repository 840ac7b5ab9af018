==================================================
Metal-only ECO for STATUS_VALID (release 1.2)
==================================================

Release 1.2 adds CONFIG_STATUS bit 2, STATUS_VALID, which reads the status
transfer's valid flag (interface, Status registers). It is made on the routed
release 1.1 layout (DEF sha1 c2802e58, which make still builds from the
frozen RTL and scripts) with spare cells and new wires only. The RTL and
testbench changes are the patches eco/rtl.patch and eco/tb.patch, applied to
a copy in build/region_stabilizer/metal_eco/src. ``make metal-eco`` runs
flow/status_eco.tcl, flow/splice_def.py and flow/status_eco_load.tcl, then the
flow's report and GDS steps in a variant of their own. The runs below are on
the layout of commit 5a29a06 (DEF sha1 07ace6d9).

The cut
=======

The register that changes is prdata[2], loaded from read_value[2] at the end
of the setup phase. The new read data is the old one ORed with
is_config_status & status_valid, so the new next state is

::

   prdata_2_next = old_next | (is_config_status & status_valid_q & read_enable)

with read_enable = psel & ~(penable & pready) & ~pwrite. All four terms
already exist as nets of the 1.1 netlist. Each candidate net's function was
found by evaluating it over its whole support (paddr[11:2], psel, penable,
pwrite and pready for the decode nets) with a one-off script that was not
kept. Sign-off's equiv and rtl checks then prove the patched netlist.

.. list-table:: Cut nets in the 1.1 netlist
   :header-rows: 1
   :widths: 28 22 50

   * - net
     - driver
     - function
   * - _01348_
     - _19742_ (nand4_1)
     - old next state of prdata[2], on its D pin
   * - _01019_
     - _19413_ (nor3_1)
     - is_config_status, word address 2
   * - _01242_
     - _19636_ (nand2_1)
     - read enable, inverted
   * - u_status_transfer.status_valid_q
     - its register
     - status_valid_q

The 1.1 netlist lines and the same lines after the ECO (routed netlists of
make final and make metal-eco):

::

   1.1  sg13g2_sdfrbpq_1 \u_apb_registers.prdata[2]$_DFFE_PP0P_ (.Q(net6723), .CLK(clknet_leaf_7_pclk),
            .RESET_B(net10181), .SCD(net6727), .D(_01348_), .SCE(net9597));
   1.1  sg13g2_nand2_1 spare_18_nand2_1_0 (.A(spare_18_low0), .B(spare_18_low0));
   1.1  sg13g2_inv_1 spare_18_inv_1_0 (.A(spare_18_low0));
   1.1  sg13g2_o21ai_1 spare_18_o21ai_1_0 (.B1(spare_18_low2), .A1(spare_18_low2), .A2(spare_18_low2));

   1.2  sg13g2_sdfrbpq_1 \u_apb_registers.prdata[2]$_DFFE_PP0P_ (.Q(net6723), .CLK(clknet_leaf_7_pclk),
            .RESET_B(net10181), .SCD(net6727), .D(eco_prdata_2_next), .SCE(net9597));
   1.2  sg13g2_nand2_1 spare_18_nand2_1_0 (.Y(eco_config_status_valid_n), .A(_01019_),
            .B(\u_status_transfer.status_valid_q ));
   1.2  sg13g2_inv_1 spare_18_inv_1_0 (.Y(eco_prdata_2_old_n), .A(_01348_));
   1.2  sg13g2_o21ai_1 spare_18_o21ai_1_0 (.B1(eco_prdata_2_old_n), .Y(eco_prdata_2_next),
            .A1(eco_config_status_valid_n), .A2(_01242_));

Spares used
===========

Three gates of cluster 18, the nearest of the three clusters over the APB
registers (96 um from prdata[2]), carry the patch. The drivers of the cut
nets stand about 200 um north of it, and no cluster is nearer. The cluster's
other eight gates and its flop stay unused on their tie nets.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - spare
     - cell
     - place (um)
     - role
   * - spare_18_nand2_1_0
     - nand2_1
     - 1284.48, 1323.00
     - ~(is_config_status & status_valid_q)
   * - spare_18_inv_1_0
     - inv_1
     - 1282.08, 1326.78
     - ~old_next
   * - spare_18_o21ai_1_0
     - o21ai_1
     - 1304.16, 1326.78
     - ~((A1 | A2) & B1), the new next state

Routed nets and layers
======================

Nine nets changed: the three new ones, the four cut nets, which gain or lose
a pin, and the tie nets spare_18_low0 and spare_18_low2, which release the
spares' inputs. In a scratch copy of the layout every other routed net is
made special, with its wires as special wires, so the router can neither move
nor rip it up (the router moves neighbouring wires otherwise). The nine nets
are routed there on Metal2 and Metal3 only, and only their wiring is spliced
into the 1.1 DEF, whose every other line stays as it was. The splice fails if
a net whose pins changed is missing from its list, as it did on a list
without spare_18_low2.

.. list-table:: Wire length (um) and vias, 1.1 and 1.2
   :header-rows: 1
   :widths: 34 22 22 22

   * - net
     - 1.1 Metal2 / Metal3
     - 1.2 Metal2 / Metal3
     - 1.2 Via1 / Via2
   * - _01019_
     - 9.7 / 34.4
     - 218.5 / 104.9
     - 6 / 15
   * - _01242_
     - 6.9 / 27.8
     - 212.8 / 107.5
     - 6 / 12
   * - _01348_
     - 2.9 / 5.7
     - 64.0 / 63.3
     - 2 / 6
   * - u_status_transfer.status_valid_q
     - 23.7 / 64.7
     - 223.2 / 102.7
     - 6 / 16
   * - eco_config_status_valid_n
     - new
     - 2.9 / 20.6
     - 2 / 2
   * - eco_prdata_2_old_n
     - new
     - 0.2 / 22.5
     - 2 / 2
   * - eco_prdata_2_next
     - new
     - 67.7 / 80.1
     - 2 / 6
   * - spare_18_low0
     - 16.4 / 3.4
     - 8.8 / 3.4
     - 6 / 2
   * - spare_18_low2
     - 12.4 / 8.5
     - 8.0 / 13.4
     - 6 / 7

The router's log (tools/logs/metal_eco.log): 1,480 um of global routes, one
violation in the first detailed pass and none after the second, 0 antenna
violations, and the load step's check_antennas found none on the nine nets.
No net of the 1.1 layout used Metal4 on these nine nets, so no Metal4 wire
was removed either.

Changed masks
=============

``make eco-masks`` compares the 1.1 and 1.2 GDS layer by layer
(scripts/mask_xor.py, flattened XOR of 34 layers). Four masks changed, none
of the front-end layers and none of the held ones (Metal4, Via3, Metal5,
Via4, TopMetal1, TopVia1). Metal1 is unchanged, because the new Via1 cuts
land on the cells' own pin shapes. The whole table is runs/eco_1_2_masks.rst.

.. list-table:: Masks that differ from release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - changed area (um2)
     - shapes
   * - Via1
     - 0.463
     - 20
   * - Metal2
     - 158.755
     - 50
   * - Via2
     - 2.362
     - 71
   * - Metal3
     - 92.538
     - 31

Every change lies within x 1,199 to 1,312 um and y 1,324 to 1,539 um.
runs/region_stabilizer_eco.png shows that window (``make eco-picture``,
scripts/eco_picture.py): the XOR of the two GDS on Metal2 (red), Metal3
(green), Via1 and Via2 over the cells' outlines, old and new wires alike.
The long vertical runs are the three cut nets that reach the cluster from
their drivers near y = 1,530 um.

The check fails on a front-end change, as its case shows: a logic cell moved
by 4.8 um fails on Activ, GatPoly, Cont, pSD and NWell, and a Metal2 edit
fails when Metal2 is held (tests/cases/mask_moved_cell, ``make
mask-xor-cases``).

Timing
======

The changed path ends at prdata[2] on pclk, whose period is the same at both
grades, and its slack is the same at both. On sign-off's parasitics of each
layout, with 5% derates (``make eco-path``):

.. list-table:: Path into prdata[2]/D
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - 1.1
     - 1.2
   * - setup, slow, func (paddr[4] to D)
     - +6.794 ns
     - +5.989 ns
   * - hold, fast, func
     - +0.295 ns
     - +0.409 ns

The new path adds the inverter and the o21ai after the nand4 and 140 um of
wire each way, 0.80 ns in all. Sign-off's worst paths at both grades are
those of release 1.1, to the picosecond:

.. list-table:: Worst slack by check, sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - 1.1
     - 1.2
     - path
   * - setup, func, slow, 120 MHz
     - +0.226 ns
     - +0.226 ns
     - SRAM read into its capture register
   * - setup, func, slow, 103 MHz
     - +1.601 ns
     - +1.601 ns
     - the same
   * - hold, fast, func and shift, both grades
     - +0.0998 ns
     - +0.0998 ns
     - lane register into the window shifter
   * - setup, shift, slow, both grades
     - +19.280 ns
     - +18.445 ns
     - paddr[6] to a label clock gate, through _01019_

Only the shift mode's worst setup moved, and its path crosses the cut net
_01019_. The ECO loads that net's nor3_1 with 0.067 pF instead of 0.020 pF
(the 290 um branch to the spare nand2), which raises its slew to 1.32 ns at
the slow corner and its delay by 0.69 ns. The slew lies within the cell's
limit and sign-off's electrical check passed. The removal slack on the APB
reset moved by 3 ps the other way. No other worst slack moved.

The same loads show in the hand-off views. Compared pin by pin with the
models of release 1.1, the setup arcs of paddr[11:2] grew by 0.848 ns at the
slow corner (0.256 ns at fast), those of psel and penable by 0.479 ns and
those of pwrite by 0.415 ns, which reach the read enable. Every other figure
moved by at most 8 ps, and the clock insertion delays by at most 0.4 ps.

Sign-off and own checks
=======================

Run ``record-1.2`` signed the ECO layout off at both grades with --record,
in the configuration signoff/region_stabilizer_eco.toml (region_stabilizer-eco
at 103 MHz, region_stabilizer-eco-120 at 120 MHz): SIGNOFF PASS, 31 checks at
each, nothing pending. Its bench, gate simulation, coverage and mutants run
the patched testbench on the patched RTL, equiv compares the routed netlist
with the patched RTL's synthesis, and rtl with the patched RTL.

::

   PASS  frozen       13 of 13 items passed, 303 s
   figures: cells_added=0, cells_removed=0, cells_resized=0, cells_moved=0, nets_rerouted=9
   figures: bench_update_cycles=4021 power_mw=36.117 period_ns=8.333 setup_slack_ns=0.22618 hold_slack_ns=0.099822
   SIGNOFF PASS region_stabilizer-eco-120: 31 passed; not applicable: levels, faults, record
   figures: bench_update_cycles=4021 power_mw=31.055 period_ns=9.708 setup_slack_ns=1.6012 hold_slack_ns=0.099822
   SIGNOFF PASS region_stabilizer-eco: 31 passed; not applicable: levels, faults, record

The [frozen] table keeps ports, pins, pin order, outline, placement, base
layers and the clock tree of the 1.1 DEF, and the wires, vias and fill of
Metal4, Via3, Metal5, Via4, TopMetal1 and TopVia1. Its goals are 0 cells
added, removed, moved and resized, and at most 9 nets rerouted.

.. list-table:: Own checks on the ECO layout
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - hand-off views and their checks (``make eco-handoff``)
     - pass; spare list: 26 clusters, 286 gates, 26 flops, 130 tie cells,
       3 used, as ECO_SPARES names them
   * - broken views (``make eco-handoff-faults``)
     - every broken LEF, Liberty, SDC and SPEF fails
   * - scan shift through every chain, routed netlist
     - pass, 8 chains, 256 bits each, 0 mismatches
   * - floorplan and scan
     - 23 passed, 0 failed, 26 unused spare flops apart
   * - four-state reset, routed netlist
     - 9 passed, 0 failed
   * - clock trees
     - 16 passed, 0 failed, macros 0.46 to 0.53 ns early
   * - TopMetal2
     - pass, 0 shapes
   * - masks (``make eco-masks``) and their cases
     - pass, 4 of 34 layers changed, no front-end or held layer

Run ``extra-drc-12`` ran the kit's extra DRC rules once on the ECO layout
(signoff/region_stabilizer_eco_drc.toml, ``make eco-extra-drc``): 862 rules,
0 markers, 3,619 s.

What failed on the way
======================

- The first scratch copy could not be written as DEF: a patch of a regular
  wire, 5 nm wide, became a special wire that DEF can't hold (ODB-0465). The
  held wires are now dropped again before the scratch copy is written, since
  only the changed nets leave it.
- A DEF written from the patched database listed the macro channels' group
  members in another order, though their sets were equal. The changed nets are
  therefore spliced into the 1.1 DEF's text, which keeps every other line.
- The broken-SPEF case of the hand-off checks renamed the net numbered 1,
  which the ECO's SPEF gives to the port clk, so the case passed. It now
  renames the first internal net of the name map.
- The four-state check on the ECO's routed netlist at first reached the
  synthesis rule of the base netlist through its folder variable, and
  synthesized the unpatched RTL into the ECO's final folder. The check now
  takes its netlist from XPROP_NETLIST, and the stray files were removed.
- The ECO's LEF lists the VDD and VSS pins first, because its database is
  read from DEF. Every pin's shapes and figures equal those of 1.1.
- The unpatched testbench fails on the patched RTL, as it should (CONFIG_STATUS
  reads 00000006 where it expected bits [31:2] at 0), and the patched one fails
  on the unpatched RTL and on copies that clear STATUS_VALID on a core reset or
  set it from reset.

Not run: an equivalence proof of the ECO's routed netlist with the project's
own script (``make equiv-final`` proves the 1.1 netlist only), since sign-off's
equiv and rtl checks judge the ECO netlist against the patched RTL.
