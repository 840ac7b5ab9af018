=========
Port note
=========

``region_stabilizer`` moves from sky130 (``sky130_fd_sc_hd`` at 80 MHz) to IHP
SG13G2 (``sg13g2_stdcell`` at 103 MHz in release 1.0, and at 120 MHz and
103 MHz on one layout from release 1.1). The technology-specific code is
confined to three wrappers, ``map_sram``, ``clock_gate`` and ``sync_cell``,
with one set per kit in ``rtl/ihp/`` and ``rtl/sky130/``. Their module names
and ports are the same in both kits. Every other RTL file is common to both kits, and the
two file lists ``rtl/region_stabilizer_ihp.f`` and
``rtl/region_stabilizer_sky130.f`` differ only in the wrapper folder.
``make sky130-list-check`` fails when they drift apart.

The sky130 reference is the common RTL with the sky130 wrappers, synthesized
at 12.5 ns. It has no layout. Its purpose is to show that the ported RTL still
builds and runs in the kit of the part that stays in production, with the same
cycles per update.


Remapped cells and macros
=========================

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - function
     - sky130 reference
     - IHP SG13G2
     - wrapper
   * - map bank, 1,024 x 64 bits, one-cycle read
     - four ``sky130_sram_2kbyte_1rw1r_32x512_8`` on their read-write port
       (32 macros in the block)
     - one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (8 macros in the block)
     - ``map_sram``
   * - integrated clock gate with test enable
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - ``clock_gate``
   * - two-stage synchronizer
     - two flip-flops, ``sky130_fd_sc_hd__dfrtp_1`` (``dfxtp_1`` where the
       reset is tied off)
     - two flip-flops, ``sg13g2_dfrbpq_1``
     - ``sync_cell``
   * - standard cells
     - ``sky130_fd_sc_hd``, slow corner ``ss_100C_1v60``
     - ``sg13g2_stdcell``, slow corner ``slow_1p08V_125C``
     - chosen by synthesis

The clock gate cell is instantiated as ``u_icg`` in both kits, and synthesis
keeps it even where its enable is constant. Both synchronizer stages are
``stage1_q`` and ``stage2_q`` in both kits.

Map bank
--------

The sky130 macro holds 512 words of 32 bits, so a bank is four macros, two
side by side for the 64-bit word and two deep for the 1,024 words. They sit
under ``u_bank_a`` and ``u_bank_b`` as ``gen_depth[d].gen_width[w].u_macro``,
where address bit 9 selects ``d`` and ``w`` selects data bits
``32w+31:32w``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - wrapper port
     - sky130 reference
     - IHP SG13G2
   * - ``enable``
     - ``csb0`` low on the two macros of the addressed half
     - ``A_MEN``
   * - ``write_enable``
     - ``web0`` low, ``wmask0`` tied to all ones
     - ``A_WEN``, ``A_BM`` tied to all ones
   * - ``address[9:0]``
     - ``addr0`` from bits 8 to 0, bit 9 selects the half
     - ``A_ADDR``
   * - ``read_data``
     - ``dout0`` of the half that a flop of address bit 9 recorded at the
       read
     - ``A_DOUT``
   * - unused port
     - port 1 (read only): ``csb1`` high, ``clk1`` and ``addr1`` low
     - BIST port idle, ``A_DLY`` high

Both macros register their inputs on the rising edge, and in both kits the
word read at one rising edge is captured beside the pins at the next. The
sky130 macro reads at the falling edge (0.38 to 0.53 ns after it in the
typical Liberty) and its output is undefined again shortly after the next
rising edge, whereas the IHP macro holds its last word until the next read.
``bank_pair`` loads its capture registers only in the cycle after a read, so
the difference is not visible to the RTL. The sky130 part in production read
out through port 1 of its macros. The common RTL reads out and updates through
one port, so the reference leaves port 1 unused and costs the same cycles as
IHP.

The sky130 macros come with typical Liberty only (``TT_1p8V_25C``), and their
address and mask pins carry a maximum transition of 0.04 ns that no standard
cell meets. The reference has no layout, so the limit is neither repaired nor
checked, and every timing figure of the reference that involves a macro is an
estimate.

Map bank of the memory derivative
---------------------------------

The memory derivative holds each bank in two ``RM_IHPSG13_1P_512x64_c2_bm_bist``
macros, ``u_macro_lower`` for words 0 to 511 and ``u_macro_upper`` for words
512 to 999, behind its own IHP wrapper ``rtl/ihp/map_sram_m512.sv``. The module
name and ports are those of ``map_sram``, and its file list
``rtl/region_stabilizer_ihp_m512.f`` differs from ``rtl/region_stabilizer_ihp.f``
in that file alone. The wrapper splits the bank in depth as the sky130 one
does, without the split in width. Its select register loads only at a read,
where the sky130 one loads at every access, so a write leaves the last read's
word on ``read_data`` as the single IHP macro does. The idle macro's A_MEN,
A_WEN and A_REN are all low, the state in which its clock pin costs nothing by
its Liberty (specification, Memory derivative).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - sky130 reference
     - IHP SG13G2, release layouts
     - IHP SG13G2, memory derivative
   * - macro
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - macros a bank, in the block
     - 4 (two wide, two deep), 32
     - 1, 8
     - 2 (two deep), 16
   * - address bit 9
     - selects the half
     - macro address
     - selects the macro
   * - the macros not addressed
     - ``csb0`` high
     - none
     - A_MEN, A_WEN and A_REN low
   * - select register
     - ``upper_read``, loads at every access
     - none
     - ``read_upper_q``, loads at a read
   * - read mux
     - two ways of 64 bits on ``dout0``
     - none
     - two ways of 64 bits on A_DOUT, an and2 and an a21o a bit after
       synthesis
   * - signal pins a macro
     - 123
     - 350
     - 348
   * - tied pins a macro
     - 15 (``wmask0`` and ``csb1`` high, ``clk1`` and ``addr1`` low), and
       ``dout1`` open
     - 208 (65 high, 143 low)
     - 207 (65 high, 142 low)
   * - tied pins in the block
     - 480
     - 1,664
     - 3,312
   * - read and write energy of one access, typical Liberty
     - not compared
     - 91.83 and 110.92 pJ
     - 68.90 and 80.02 pJ
   * - leakage a bank, typical Liberty
     - not compared
     - 792 nW
     - 2 x 396 nW
   * - macro area a bank
     - 1,138,154 um2
     - 263,946 um2
     - 300,205 um2

A 512x64 access takes 25% less energy for a read and 28% less for a write than
a 1024x64 access, and a bank leaks the same. The 512x64 reads 0.87 ns sooner
from A_CLK at the slow corner, and the read mux gives back about 0.25 ns of it.
Setup and hold limits of the inputs are those of the 1024x64.


Rewritten constraints
=====================

The IHP block uses ``constraints/func.sdc`` and ``constraints/shift.sdc``,
with the interfaces in ``constraints/interfaces.sdc`` and the core clock's
period for each speed grade in ``constraints/grade.tcl``. The reference uses
``constraints/sky130_reference.sdc`` alone.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - constraint
     - IHP SG13G2
     - sky130 reference
   * - clk period
     - 9.708 ns at the 103 MHz grade, 8.333 ns at the 120 MHz grade, from
       ``constraints/grade.tcl``
     - 12.5 ns
   * - pclk period
     - 20 ns
     - 20 ns
   * - clk and pclk uncertainty
     - setup 0.3 and 0.6 ns, hold 0.05 ns
     - unchanged
   * - on-chip variation
     - derate 0.95 early and 1.05 late on cells and nets
     - unchanged
   * - modes
     - functional and scan shift (40 ns)
     - functional only, ``scan_en`` and ``test_mode`` held at 0
   * - port delays (streams 4.4 ns, readout 3.9 ns, APB 9 ns)
     - from the mean clock arrival at the port registers
     - from the ideal clock edge, same values
   * - scan and test ports
     - 40% of the period of their clock in each mode
     - 5 ns (40% of clk) on clk
   * - driving cell and load
     - ``sg13g2_buf_4``, 10 fF
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - reset ports (rst_n, presetn)
     - one period of their own clock, no hold check
     - 12.5 ns and 20 ns, no hold check
   * - clk to pclk and pclk to clk
     - one period of the capturing clock, no hold check
     - 20 ns and 12.5 ns, no hold check
   * - timing-model constraints
     - ``constraints/abstract_func.sdc`` and ``abstract_shift.sdc``, the
       modes' constraints without the driving cell
     - none, since the reference has no layout
   * - hand-off constraints
     - one standalone file per mode and corner, with the mean clock arrival
       and the periods as numbers (clk at 8.333 ns), written by ``make
       handoff``
     - none

The port delays stay in nanoseconds because they come from the distances to
the neighbouring blocks, not from the clock.


Synthesis
=========

Both kits are synthesized at their slow corner with the technology LEF for
the wire estimate, with every register of the source kept and none stored as
its complement. IHP is synthesized at the period of the layout's grade,
9.708 ns for release 1.0 and 8.333 ns from release 1.1. ``make sky130-synth``
writes ``build/sky130/synth.v`` and ``build/sky130/area.rpt``.

.. list-table:: Cells and area after synthesis, and IHP after routing
   :header-rows: 1
   :widths: 16 10 12 12 14 10 14 12

   * - build
     - clk
     - standard cells
     - of which registers
     - standard cell area (um2)
     - macros
     - macro area (um2)
     - run
   * - sky130 reference
     - 12.5 ns
     - 17,322
     - 5,669
     - 212,442.5
     - 32
     - 9,105,231.0
     - ``make sky130-synth``, RTL of commit 9b11285, run eco-2
   * - IHP SG13G2, release 1.0
     - 9.708 ns
     - 23,995
     - 5,661
     - 453,403.7
     - 8
     - 2,111,569.2
     - ``make synth``, RTL of commit 9b11285, run eco-2
   * - IHP SG13G2, release 1.1
     - 8.333 ns
     - 24,146
     - 5,661
     - 454,522.2
     - 8
     - 2,111,569.2
     - ``make synth``, RTL of commit 1347d3c, run signoff-120-2
   * - IHP SG13G2, release 1.0, routed
     - 9.708 ns
     - 31,896
     - 5,661
     - 609,544
     - 8
     - 2,111,569.2
     - ``make final`` with its ECO stage, run eco-2
   * - IHP SG13G2, release 1.1, routed
     - 8.333 ns
     - 32,107
     - 5,661 and 26 spare
     - 612,482
     - 8
     - 2,111,569.2
     - ``make final`` with its ECO stage, run signoff-120-2

The routed IHP block counts its placed standard cells without fill and tap
cells, after scan insertion, the clock trees, timing repair and the ECO's hold
cells. Scan flip-flops, the trees and repair account for the growth from
synthesis. The release 1.1 count holds 31,665 logic cells and 442 spare and
tie cells (286 spare gates, 26 spare flip-flops and 130 tie cells, 5,000 um2),
which the integration notes describe (Spare cells). Synthesis at 8.333 ns maps
the same RTL to 151 more cells and 1,118.5 um2 more than at 9.708 ns. The
reference has no layout, so it has no routed figures.

The reference has one more register in each ``map_sram`` (the half select),
eight in all. Its macro area is over four times IHP's, because four sky130
macros, each with a second port, take the place of one IHP macro. Synthesis
meets 12.5 ns by its own layout estimate with 0.01 ns to spare, on the vote
adders of the fusion lanes. With ideal wires by fan-out alone and before any
buffering, the worst slack is -3.27 ns. The reference has no layout, so both
figures are estimates, and those through a macro rest on its typical model.
Synthesis takes about 5 s.


Testbench on the reference netlist
==================================

``make sky130-bench`` runs every run of the top-level testbench, as listed in
``design.json``, on ``build/sky130/synth.v`` at ``+period_ns=12.5``, in
Verilator and in the simulator. The SRAMs run on the kit's model. The
simulator takes the kit's cell models (``-DFUNCTIONAL -DUNIT_DELAY=``).
Verilator lets the kit's flip-flop primitives update within the clock edge,
so two flip-flops in series shift in one edge and the reset synchronizer opens
the streams a cycle early. Its cell models are therefore built from the slow
Liberty, where each flip-flop is a non-blocking process, and only the clock
gate, whose latch the Liberty gives as a state table, keeps its kit model.

The IHP RTL's workload run at the same 12.5 ns gives the update cycles that
the netlist must match. The target fails on any failed run and on any
difference in update cycles.

.. list-table:: Reference netlist from the RTL of commit 9b11285 with the testbench of commit ae0d2c2, run times in brackets
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - Verilator
     - simulator
     - update cycles
   * - IHP RTL, workload, 12.5 ns
     -
     - pass (5 s)
     - 4,019
   * - IHP RTL, workload, 9.708 ns
     -
     - pass (5 s)
     - 4,021
   * - ``+test=workload``
     - pass (4 s)
     - pass (4 s)
     - 4,019
   * - ``+test=overlap``
     - pass (2 s)
     - pass (4 s)
     -
   * - ``+test=early_tuser``
     - pass (3 s)
     - pass (3 s)
     -
   * - ``+test=framing``
     - pass (14 s)
     - pass (12 s)
     -
   * - ``+test=reset_edges``
     - pass (7 s)
     - pass (8 s)
     -
   * - ``+test=config_cdc``
     - pass (11 s)
     - pass (8 s)
     -
   * - ``+test=borders``
     - pass (5 s)
     - pass (5 s)
     -
   * - ``+test=resets``
     - pass (57 s)
     - pass (31 s)
     -
   * - ``+test=registers``
     - pass (0 s)
     - pass (1 s)
     -
   * - ``+test=stalls``
     - pass (6 s)
     - pass (6 s)
     -
   * - ``+test=frame_pairing``
     - pass (9 s)
     - pass (12 s)
     -
   * - ``+test=fusion_rules``
     - pass (21 s)
     - pass (18 s)
     -

Frames 2 to 5 of the workload take 4,018 cycles in every run. The first frame
follows the reset and waits for the configuration set from pclk, which stays
at 20 ns, so it takes more clk cycles at 9.708 ns (4,021) than at 12.5 ns
(4,019). The comparison is therefore made at the same clock. The whole target
takes about 11 minutes, of which about 7 go to building the Verilator model of
the netlist.

Not run on the reference: layout, static timing beyond the synthesis estimate,
equivalence, scan, coverage and mutants, and the reference has no sign-off
configuration of its own. Verilator starts each run from one random state
(``+verilator+rand+reset+2``), the simulator from unknown values.
