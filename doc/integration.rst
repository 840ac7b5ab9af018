=================
Integration notes
=================

``region_stabilizer`` is delivered as a flat hard block on IHP SG13G2, in two
speed grades of the core clock, 120 MHz and 103 MHz, which share a layout and
its views. Release 1.7 hands off three layouts of the block, all laid out on
the RTL of release 1.7 (Release 1.7 below). A chip takes one of them with its
own set of views.

The release layout's outline is an L of 3,646.40 x 1,823.06 um whose
northeast corner of 1,458.72 x 910.98 um belongs to the sensor receiver and
holds no shape of the block. Signals route on Metal1 to Metal5, the supply
straps are on TopMetal1, and TopMetal2 is left entirely to the chip. The
outline, the 249 signal pins, the ports, the power grid and the port budgets
of the release layout are those of release 1.2.

The compact derivative places the same netlist in an L of 3,200.00 x
1,600.04 um, with the pins in the same order on each edge, for a chip that
cannot give the block the release outline (Release 1.4 below). The memory
derivative holds each map bank's 1,000 words in two 512x64 macros instead of
one 1024x64, in the release outline with the notch one row lower and the
pins of the release layout, and has a netlist of its own (Release 1.6
below). Each layout's routed netlist and SDF at two corners are handed off as
well, for the chip's simulation with the layout's delays (Release 1.5 below).
Everything else in these notes holds for all three layouts, and the figures
in them are those of the release layout unless a release section gives a
derivative's.

Sign-off figures come from the runs ``record-1.7`` at each grade, and the
others from the views of release 1.7 in views/ or from the checks of ``make
handoff`` on them, as each table or sentence names. A figure that belongs to
an earlier release's layout names that release.

Supply
======

The block has one supply, VDD and VSS at 1.2 V nominal (1.08 V at the slow
corner). Its supply pins are its TopMetal1 straps, which run north to south
over the whole core. They are joined to the Metal1 rails of the rows and, over
the macros, to Metal5 straps that meet the SRAMs' Metal4 supply pins.

.. list-table:: TopMetal1 straps (region_stabilizer.lef)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - width
     - 2.8 um
   * - pitch of each net
     - 80.64 um
   * - VSS strap centres
     - x = 40.32 + 80.64 k um
   * - VDD strap centres
     - x = 80.64 + 80.64 k um
   * - extent in the west arm (x below 2,167.68 um)
     - y = 22.46 to 1,803.28 um
   * - extent below the notch
     - y = 22.46 to 910.44 um

The chip joins the straps from its own TopMetal2. The block's static IR drop
is analysed with the chip's rails running east to west, one rail of each net
every 150 um (VDD at y = 75 + 150 k um and VSS at y = 150 + 150 k um), and a
source at every crossing of a rail with a strap of its own net. That gives
426 VDD and 432 VSS sources. With these sources the drop must stay within the
specification's 3% on each rail. The worst drop is 0.786 mV (0.0655%) at the
workload's 25.93 mW at the 120 MHz grade, and 0.675 mV (0.0562%) at 22.31 mW
at the 103 MHz grade, both on VDD (run ``record-1.7``). The 3% is the block's
share only, and the drop in the chip's grid adds to it. A coarser rail pitch
than 150 um must be analysed again.

TopMetal2 rails over the block are free of any shape of the block. Rails
wider than 5 um that run side by side for over 50 um must keep 5 um apart
(the kit's rule TM2.bR).


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 18 48

   * - port
     - pin
     - frequency
     - tree
   * - clk
     - south edge, x = 2,168 um
     - 120 MHz or 103 MHz, by speed grade
     - registers, and a branch of its own to the eight SRAMs, which are clocked
       ahead of the registers' mean
   * - pclk
     - north edge, x = 1,353 um
     - 50 MHz
     - APB registers and the pclk side of the crossings

clk and pclk are asynchronous. In scan shift both run at 25 MHz. The mean
clock arrival at the registers, at the slow corner, is 2.10 ns on clk and
1.03 ns on pclk (0.89 ns and 0.45 ns at the fast corner, clock_insertion.rst).
The port budgets below count from that mean, so the chip must balance its own
registers at a port to the block's registers, not to the clock pin. The
insertion delays are given under Clock insertion delay.

rst_n resets the clk domain and presetn the pclk domain. Each is asserted
asynchronously and released through a two-stage synchronizer on its own
clock, which test_mode bypasses. Their minimum lengths and what each does
alone are given in the specification (Resets). After a core reset alone the
block waits for a configuration transfer from the pclk side, so pclk must run
and presetn must be released before the first frame is sent. pclk may stop
while the core holds a configuration set. Configuration transfers and status
loads then wait for it.


Port timing
===========

Input and output delays are the time that the chip spends outside the block,
counted from the mean clock arrival at the block's registers. Every input is
driven by an sg13g2_buf_4 and every output drives 10 fF.

.. list-table:: Port budgets (functional mode)
   :header-rows: 1
   :widths: 22 40 10 14 14

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - mask stream
     - s_mask_tvalid, s_mask_tdata, s_mask_tuser, s_mask_tlast, s_mask_tready
     - clk
     - 4.4 ns
     - 4.4 ns
   * - vector stream
     - s_vec_tvalid, s_vec_tdata, s_vec_tuser, s_vec_tlast, s_vec_tready
     - clk
     - 4.4 ns
     - 4.4 ns
   * - readout
     - m_map_tvalid, m_map_tdata, m_map_tuser, m_map_tlast, m_map_tready
     - clk
     - 3.9 ns
     - 3.9 ns
   * - APB3
     - paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr
     - pclk
     - 9.0 ns
     - 9.0 ns
   * - test
     - scan_en, test_mode, scan_in[6:0], scan_out[6:0]
     - clk
     - 40% of the period
     - 40% of the period
   * - test
     - scan_in[7], scan_out[7]
     - pclk
     - 40% of the period
     - 40% of the period

The minimum delay is 0 on every port. rst_n and presetn carry no input delay,
and the release of each is timed by its synchronizer. The assertion of each
clears every register that it resets and reaches every output port within one
period of its clock, and takes s_mask_tready, s_vec_tready and m_map_tvalid
(rst_n) or pready (presetn) to 0 within half of it. The constraints bound
each port to its synchronizer, which is all that static timing sees of it,
and the rest, through the synchronizer's clear arc, is checked on the
hand-off SDF (specification, Verification, Reset assertion). In scan shift
every budget is 40% of the 40 ns period.

.. list-table:: Pin placement (region_stabilizer.lef)
   :header-rows: 1
   :widths: 30 25 45

   * - ports
     - edge and layer
     - span of the pin centres
   * - mask and vector streams
     - west, Metal3
     - y = 818 to 1,009 um, between pairs 2 and 0
   * - APB3 and pclk
     - north, Metal4
     - x = 825 to 1,363 um, between pairs 0 and 1
   * - readout
     - south, Metal4
     - x = 1,038 to 1,236 um
   * - clk
     - south, Metal4
     - below the inside corner, x = 2,168 um
   * - rst_n, scan and test ports
     - south, Metal4
     - x = 2,228 to 2,821 um, between the corner and pair 3


Hand-off views
==============

``make handoff`` writes the views of the final layout to
build/region_stabilizer/handoff and checks each of them. ``make
handoff-faults`` runs the same checks on broken copies of the views, each of
which must fail.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - file
   * - layout, with the SRAMs' and cells' layouts and the fill cells merged in
     - region_stabilizer.gds
   * - abstract
     - region_stabilizer.lef
   * - timing models, per mode and corner
     - region_stabilizer_MODE_CORNER.lib, MODE func or shift, CORNER
       slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
   * - parasitics
     - region_stabilizer_slow_1p08V_125C.spef, region_stabilizer_fast_1p32V_m40C.spef
   * - netlist
     - region_stabilizer.v
   * - constraints, per mode and corner
     - MODE_CORNER.sdc
   * - scan chain order
     - region_stabilizer_scan_chains.txt
   * - clock insertion delays
     - clock_insertion.rst
   * - spare cells, with their places
     - region_stabilizer_spares.csv

.. list-table:: Checks that make handoff runs
   :header-rows: 1
   :widths: 24 76

   * - view
     - check
   * - LEF
     - every netlist port is a pin and every pin a port, every signal pin has
       its antenna figures, the supply pins are on TopMetal1, OVERLAP holds
       the L, and no obstruction or pin shape lies in the notch or on
       TopMetal2
   * - timing models
     - each model has every port, OpenSTA reads it without a warning, its
       clock to output agrees with the block's own timing on the routed
       netlist and SPEF within 5 ps, its stated insertion delays equal the
       measured ones, and clock to output falls from the slow model to the
       fast one
   * - netlist, SPEF and SDC
     - the routed netlist reads with each standalone SDC and the SPEF of its
       corner, every net that drives a load is annotated, no constraint names
       a missing object, and no SDC sources another file or a helper or keeps
       a grade variable

The netlist check lists the outputs that drive nothing. In each layout of
release 1.7 it lists the 312 outputs of the unused spare cells and no other.

The abstract draws its obstructions on every layer up to TopMetal1 over the L
alone, as two rectangles, and leaves the notch and TopMetal2 free. OVERLAP
holds the same two rectangles, so the sensor receiver can be placed in the
notch. ``make final`` also copies the DEF, written from the final database
before parasitic extraction, to build/region_stabilizer/final. The supply
sources of the IR drop analysis are in signoff/region_stabilizer.sources.toml,
written by ``make power-sources``.

Committed views
---------------

The small views are committed in the folder views/, so that the integrator
receives them as files. ``make views`` runs ``make handoff`` and, once its
checks have passed, copies these files there. The views of releases 1.1 and
1.2 are those of the tags ``v1.1`` and ``v1.2``. The GDS, the routed netlist
and the SPEFs stay in the build, since they are too large to commit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - generator
   * - region_stabilizer.lef
     - flow/abstract_lef.tcl
   * - region_stabilizer_MODE_CORNER.lib (six)
     - flow/timing_view.tcl
   * - MODE_CORNER.sdc (six)
     - flow/standalone_sdc.tcl
   * - region_stabilizer_scan_chains.txt
     - flow/scan_stitch.tcl
   * - clock_insertion.rst
     - flow/insertion_table.tcl
   * - region_stabilizer_spares.csv
     - flow/spare_list.tcl

Each file names its generator in its first line, except the scan chain
order, whose format has no comment. Sign-off compares every committed file
with the one just built. The LEF, the constraints, the chain order, the
insertion table and the spare list must be equal, and the figures of a timing
model must agree within 1%. A change to the layout or to a generator
therefore fails sign-off until the views are renewed with ``make views`` and
committed with that change.


Timing the block at the chip
============================

The block can be timed flat at the chip, or through its timing models.

Flat timing reads the routed netlist region_stabilizer.v with the chip's
netlist, the block's SPEF of the same corner with ``read_spef -path`` on the
block's instance, and the standalone constraints of the mode and corner
(MODE_CORNER.sdc). The typical corner has no SPEF of its own in the hand-off,
and the slow one serves there. The SPEFs are extracted with the kit's rules,
the technology LEF's via resistance and the capacitance at 1.12 of nominal at
the slow corner and 0.88 at the fast one, as sign-off extracts them.

The standalone constraints are the block's func.sdc and shift.sdc with every
sourced file inlined and the periods written as numbers. Port delays count
from the mean clock arrival at the block's registers, which is written into
each file as a number for its corner (``clk_arrival``, ``pclk_arrival``). The
block's own sign-off times each input from the late arrival of one reference
register for setup and from its early arrival for hold, so on input paths it
is more pessimistic than these files by the spread between that register and
the mean.

The func files are written at the 120 MHz grade. They give clk 8.333 ns in
two places, the clock's period and ``clk_period``, which the scan port, reset
and crossing bounds use. A chip that runs the block at 103 MHz sets both to
9.708 ns, and nothing else in the files depends on the grade. The shift files
run both clocks at 40 ns at either grade. The check of ``make handoff`` times
the routed netlist with each func file and the SPEF of its corner, and gives
the slacks below. Sign-off on its own extraction gives +0.329 ns of setup
at the slow corner at 120 MHz (run ``record-1.7``).

.. list-table:: Routed netlist with the standalone func constraints at 8.333 ns and the SPEF, release 1.7 (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - setup slack
     - hold slack
   * - slow_1p08V_125C
     - +0.272
     - +0.284
   * - typ_1p20V_25C
     - +1.819
     - +0.179
   * - fast_1p32V_m40C
     - +2.482
     - +0.110

The typical figures are on a typical SPEF that the check extracts for itself
and that the hand-off leaves out.

The timing models hold no period of the constraints, so one set serves both
grades. The check of ``make handoff`` found each model within 0.003 ns of the
block's own timing on the routed netlist on every port.

The timing models carry the block's 5% derates in their arcs, so the chip
must not derate the block's cells again. Their hold arcs include the block's
clock insertion delay, so an input that changes right at the chip's clock
edge fails hold at the block by about that much, and the chip's tree must
deliver its launching clock late enough. The models leave out the block's
clk to pclk bounds (set_max_delay -through), because write_timing_model drops
exceptions with -through or -to, and their min and max clock tree path arcs
carry no derates, while the insertion delays below do.

The check of each model also times it in a wrapper, with an ideal clock at
the block's clk and pclk pins and the port budgets counted from that edge. It
prints the slack and does not judge it. At the slow corner in the func mode
the stream readies leave the model 3.342 ns (s_vec_tready) and 3.317 ns
(s_mask_tready) after the clk pin, inside the 8.333 - 0.3 - 4.4 = 3.633 ns
that the budget leaves. The register that captures them at the chip
therefore needs no clock later than the block's clk pin. The worst slack of
the check is -0.011 ns, on scan_out[6], whose clock to output of 4.711 ns
exceeds the 8.333 - 0.3 - 3.333 = 4.700 ns that its budget of 40% of the
period leaves. A scan output has no function in the func mode, and sign-off
meets its budget from the mean clock arrival at the block's registers
(2.103 ns), from which every budget counts.


Clock insertion delay
=====================

The insertion delay is the rising-edge latency from the clock port to the
earliest and the latest register or SRAM clock pin, with the block's 5%
derates and an ideal edge at the port. The earliest sink on clk is an SRAM,
which is clocked ahead of the registers. Each timing model states the figures
of its corner as the clock pins' attributes clock_insertion_delay_min and
clock_insertion_delay_max, and ``make handoff`` writes them to
clock_insertion.rst. Both modes give the same figures.

.. list-table:: Clock insertion delay and mean arrival at the registers, release 1.7 (clock_insertion.rst, ns)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - corner
     - clock
     - earliest sink
     - latest sink
     - mean arrival
     - port budgets count from
   * - slow_1p08V_125C
     - clk
     - 1.3808
     - 2.2826
     - 2.103
     - mean arrival
   * - slow_1p08V_125C
     - pclk
     - 0.8988
     - 1.0442
     - 1.026
     - mean arrival
   * - typ_1p20V_25C
     - clk
     - 0.8557
     - 1.4438
     - 1.331
     - mean arrival
   * - typ_1p20V_25C
     - pclk
     - 0.5652
     - 0.6679
     - 0.656
     - mean arrival
   * - fast_1p32V_m40C
     - clk
     - 0.5695
     - 0.9724
     - 0.894
     - mean arrival
   * - fast_1p32V_m40C
     - pclk
     - 0.3823
     - 0.4588
     - 0.446
     - mean arrival

The chip balances its registers at the block's ports to the mean arrival,
not to the earliest or latest sink.


Clock to output
===============

The timing models give each output's clock to output from the clock port,
the insertion delay included. At the slow corner in the func mode they range
from 1.429 to 4.711 ns, at the typical corner from 0.895 to 2.874 ns and at
the fast corner from 0.598 to 1.838 ns (checks of ``make handoff``).

.. list-table:: Clock to output at slow_1p08V_125C, func mode, release 1.7 (routed netlist, make handoff)
   :header-rows: 1
   :widths: 50 25 25

   * - output
     - clock
     - clock to output (ns)
   * - scan_out[6], the largest
     - clk
     - 4.711
   * - s_vec_tready
     - clk
     - 3.341
   * - s_mask_tready
     - clk
     - 3.317
   * - m_map_tdata, the largest bit (m_map_tdata[59])
     - clk
     - 3.090
   * - prdata, the largest bit (prdata[31])
     - pclk
     - 2.086

These are the block's own figures on the routed netlist and SPEF, against
which the check compares the model. The model gives each within 0.003 ns, for
example 3.342 ns on s_vec_tready.


Antenna figures
===============

Every signal pin of the abstract carries ANTENNAGATEAREA, the gate area of
the cell pins that its net reaches inside the block, summed from the cells'
and the SRAM's LEF. Outputs carry ANTENNADIFFAREA, the diffusion area of their
driver, and the inputs that end on an antenna diode carry its diffusion area
too. The diode cell sg13g2_antennanp counts as diffusion only.

.. list-table:: Antenna figures of the abstract, release 1.7 (region_stabilizer.lef)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - largest gate area on an input (scan_en)
     - 1.9344 um2
   * - gate area over all inputs
     - 27.10 um2
   * - diffusion area of each output
     - 0.7086 um2
   * - inputs that end on an antenna diode
     - 21, with 2.0154 um2 each
   * - inputs that reach no gate (paddr[1:0], pwdata[31:16])
     - ANTENNAGATEAREA 0

The chip's router must keep the antenna ratio of the wire that it attaches to
each input within the kit's rule against that gate area.


Scan chains
===========

Every flip-flop of the logic is on one of eight chains, stitched by location
after the first global placement, and the 26 spare flip-flops are on none
(Spare cells). Each chain runs from scan_in[N] to scan_out[N] and shifts on
the rising edge of its clock with scan_en at 1 and test_mode at 1.
region_stabilizer_scan_chains.txt lists each chain's flip-flops in shift
order, from scan_in to scan_out.

.. list-table:: Scan chains, release 1.7 (region_stabilizer_scan_chains.txt)
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flip-flops
     - ports
   * - 0 to 2
     - clk
     - 689 each
     - scan_in[0:2], scan_out[0:2]
   * - 3 to 6
     - clk
     - 688 each
     - scan_in[3:6], scan_out[3:6]
   * - 7
     - pclk
     - 898
     - scan_in[7], scan_out[7]

That is 5,717 flip-flops in all. Shift runs at 25 MHz on both clocks, with
the port budgets of 40% of the 40 ns period given under Port timing. No chain
ends on a synchronizer's first stage.


Spare cells
===========

The layout carries 26 clusters of spare cells for metal-only fixes, added
after global placement and the scan stitch. Each unit gets clusters in
proportion to its registers, each cluster at the middle of a share of them:
8 over the lanes, 4 each over the window shifter and the readout, 3 over the
APB registers, 2 each over the warp address and the vector buffer, and one
each over the mask input, the configuration transfer and the writeback
packer.

.. list-table:: Spare cells (region_stabilizer_spares.csv)
   :header-rows: 1
   :widths: 50 25 25

   * - cell
     - in a cluster
     - in all
   * - sg13g2_inv_1, sg13g2_buf_1, sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 52 each
   * - sg13g2_a22oi_1, sg13g2_o21ai_1, sg13g2_mux2_1
     - 1 each
     - 26 each
   * - sg13g2_sdfrbpq_1 (scan flop)
     - 1
     - 26
   * - sg13g2_tielo
     - 4
     - 104
   * - sg13g2_tiehi
     - 1
     - 26

That is 286 gates and 26 flops (312 spares, 1.0% of the 32,190 placed cells
of run ``record-1.7``) and 130 tie cells. They take 5,000 um2, of which the
gates take 2,406 um2, the flops 1,651 um2 and the tie cells 943 um2. Every
input of a spare is tied, through tie-low cells of at most eight loads each
and a tie-high cell on the flop's reset, on the nets spare_NN_lowK and
spare_NN_highK of cluster NN. Every output is open. The flop's clock pin is
on clk's tree, so a spare flop is clocked like any other.

views/region_stabilizer_spares.csv lists every spare and tie cell with its
role (gate, flop or tie), cell, place (lower left, um), orientation and
state. ``make spare-list`` writes it from the final layout and fails on a
spare that drives anything that SPARE_USED does not name, on a named spare
that drives nothing, or on a cluster that lost a cell. Release 1.7 uses no
spare in any layout, and all 312 are listed as unused.

A metal-only fix may use the spare gates and flops of the list. It frees the
inputs that it needs from their tie net and joins them and the output to the
logic on the metal and via layers. Gates, tie cells and their nets are
dont_touch in the flow, so repair leaves them as they are. The kit has no
OAI22, so each cluster's o21ai_1 stands in. An OAI22 takes it with a nor2_1
and an inv_1 of the same cluster for its second OR term.

The spare flops are on no scan chain. A fix that uses one leaves a flop that
scan can't reach, unless the fix also stitches it into a chain. The
floorplan check counts such a flop as a scan flop on no chain and fails, as
its case tests/cases/floorplan_used_spare shows.


Release 1.7
===========

Release 1.7 hands off the three layouts of release 1.6 laid out again on
mended RTL, in the same outlines and with the same flow settings except for
the reset's assertion. Registers, ports, latency (11 cycles), port budgets
and the workload's 4,021 update cycles (4,022 at 8.333 ns) are those of
release 1.6. The pins stand where they stood, at release 1.2's 249 places in
the release layout and the memory derivative and at the compact derivative's
own places. The final DEFs are 17940244 (release layout), 043054df (compact
derivative) and 5271493b (memory derivative). Each layout signs off at both
grades with all 30 checks passed (run ``record-1.7``).

What software sees
------------------

Three faults of the RTL against the specification and the interface are
mended. Each of them shows at the block's ports.

.. list-table:: Behaviour changed in release 1.7
   :header-rows: 1
   :widths: 28 36 36

   * - case
     - release 1.6
     - release 1.7
   * - a first mask beat offered in the cycle after the last word of its
       buffer's readout is transferred
     - counted in WAIT_COUNT and held back, because the buffer stayed under
       readout until the edge after that transfer
     - neither counted nor held back, because the buffer stops being under
       readout in the cycle in which the last word is transferred
       (specification, Buffers and readout)
   * - a first mask beat with tlast = 1
     - taken as the start of a good frame, which was fused, swapped and read
       out
     - a mask framing error with all its effects (specification, Framing
       errors)
   * - a status request raised before presetn is released
     - loaded, so the first status set after presetn could carry counts from
       before it
     - acknowledged without a load, so the first status set after presetn
       carries current counts, within the bound given in the interface
       (Status registers)

The take of the status snapshot is now held low in a core reset by a
register that the reset clears (running_q), instead of by the reset net read
as logic, so the first snapshot after a core reset is taken one clk cycle
later than in release 1.6. No register or field changed.

Layouts and views
-----------------

Every layout is placed and routed afresh, so each is a new mask set on every
layer. Every layout's flow now reads constraints/layout.sdc, which aims rst_n
at its synchronizer (1.2 ns) and the synchronizer's second stage at the
registers of s_mask_tready, s_vec_tready and m_map_tvalid (1.7 ns). The
release layout and the compact derivative start those three registers with
twice the drive, as the memory derivative already did.

All views are new, in views/, views/region_stabilizer_compact/ and
views/region_stabilizer_m512/. A chip must take the whole new set of the
layout that it uses, and time and simulate the block again with it. The
outline, pin shapes, supply straps and obstructions of each abstract are
those of release 1.6, so the chip's wiring to the block stays as it is.

The hand-off SDF of each layout (Release 1.5) now carries every register's
clear arc (RESET_B to Q). Earlier SDFs wrote these arcs as 0 ns, so a chip
that simulated the block with one of them saw its registers clear at once
when a reset was asserted. The routed netlists beside the SDFs leave out 23
antenna diodes in the release layout, 82 in the compact derivative and 26 in
the memory derivative.

Reset assertion
---------------

``make reset-bound`` checks the bounds on the assertion of rst_n and presetn
that Port timing gives, on each layout's hand-off SDF at the slow and the
fast corner (specification, Verification, Reset assertion). ``make signoff``
runs it on every layout. Half of the clk period at 120 MHz is 4.167 ns, and
half of the pclk period is 10 ns.

.. list-table:: Arrival after the reset port's falling edge at slow_1p08V_125C (make reset-bound, ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - output
     - release layout
     - compact derivative
     - memory derivative
   * - s_mask_tready, after rst_n
     - 3.124
     - 2.662
     - 3.355
   * - s_vec_tready, after rst_n
     - 3.132
     - 2.572
     - 3.188
   * - m_map_tvalid, after rst_n
     - 3.264
     - 2.200
     - 2.579
   * - pready, after presetn
     - 2.881
     - 3.419
     - 2.694
   * - latest register or output, after rst_n
     - 5.741
     - 4.184
     - 4.289
   * - latest register or output, after presetn
     - 4.189
     - 4.890
     - 4.475

Which layout suits which chip
-----------------------------

.. list-table:: The three layouts of release 1.7
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - release layout
     - compact derivative
     - memory derivative
   * - outline
     - L of 3,646.40 x 1,823.06 um, notch 1,458.72 x 910.98 um
     - L of 3,200.00 x 1,600.04 um, notch 1,280.16 x 801.36 um
     - the release layout's L with the notch's lower edge at 908.30 um,
       notch 1,458.72 x 914.76 um
   * - pins
     - release 1.2's 249 places
     - its own places, same edges and order
     - release 1.2's 249 places
   * - SRAMs
     - eight RM_IHPSG13_1P_1024x64_c2_bm_bist
     - the same
     - sixteen RM_IHPSG13_1P_512x64_c2_bm_bist
   * - placed cells
     - 32,190 (617,876 um2)
     - 32,282 (615,328 um2)
     - 36,067 (646,111 um2)
   * - setup at 120 MHz and 103 MHz, slow
     - +0.329 and +1.704 ns
     - +0.278 and +1.653 ns
     - +0.657 and +2.032 ns
   * - worst setup path at 120 MHz, slow
     - SRAM read of pair 0 (A_DOUT) to its capture register
     - lane datapath
     - stream input s_vec_tuser to a vector slot's clock gate
   * - hold at fast
     - +0.108 ns
     - +0.106 ns
     - +0.105 ns
   * - clk mean arrival at the registers, slow
     - 2.103 ns
     - 1.959 ns
     - 2.337 ns
   * - later stream ready in the timing model, ideal clock at clk, slow
     - 3.342 ns (s_vec_tready)
     - 3.152 ns (s_vec_tready)
     - 3.589 ns (s_mask_tready)
   * - timing models against the block, every port
     - within 0.003 ns
     - within 0.002 ns
     - within 0.005 ns
   * - static IR drop on VDD at 120 MHz and 103 MHz
     - 0.0655% and 0.0562%
     - 0.0531% and 0.0456%
     - 0.0600% and 0.0515%
   * - views
     - views/
     - views/region_stabilizer_compact/
     - views/region_stabilizer_m512/

The stream readies leave every layout's timing model inside the 3.633 ns
that 8.333 ns less the setup uncertainty and the 4.4 ns budget leave, so the
chip's register that captures them needs no clock later than the block's clk
pin. In release 1.6 that register had to be clocked at least 0.131 ns after
the pin in the release layout and 0.391 ns after it in the compact
derivative. The memory
derivative's models are within the check's 5 ps on every port, with
scan_out[2] in the shift mode at the slow corner at exactly 5 ps, read to the
check's 1 ps.

A chip that holds the release layout can still take the memory derivative in
the same place (Release 1.6). Counted per access, the derivative takes
5.55 mW less at 120 MHz and 4.77 mW less at 103 MHz.

Power of the three layouts
--------------------------

.. list-table:: Power on the workload at the typical corner, release 1.7 (mW, and pJ per core clock cycle)
   :header-rows: 1
   :widths: 28 24 24 24

   * - layout and grade
     - sign-off (judges the limit)
     - every access at its Liberty energy
     - the same with the macros' other pins
   * - release layout, 120 MHz
     - 25.93 (216.1)
     - 41.13 (342.7)
     - 42.32 (352.7)
   * - release layout, 103 MHz
     - 22.31 (216.6)
     - 35.35 (343.2)
     - 36.38 (353.1)
   * - compact derivative, 120 MHz
     - 25.42 (211.8)
     - 40.61 (338.4)
     - 41.81 (348.4)
   * - compact derivative, 103 MHz
     - 21.87 (212.3)
     - 34.90 (338.8)
     - 35.93 (348.8)
   * - memory derivative, 120 MHz
     - 24.08 (200.7)
     - 35.58 (296.5)
     - 37.90 (315.8)
   * - memory derivative, 103 MHz
     - 20.72 (201.1)
     - 30.58 (296.8)
     - 32.57 (316.2)

The two per-access columns are those of ``make power-per-access`` on the
runs ``record-1.7``. At 103 MHz the release layout's macros take 18.142 mW
counted per access, against the 5.104 mW that sign-off's power check gives
them, and the memory derivative's take 13.450 mW against 3.589 mW. A chip
budgets its supply with the per-access figures, as Release 1.4 (Power of both
layouts) explains.


Release 1.6
===========

Release 1.6 hands off three layouts. The release layout and the compact
derivative are those of release 1.5, rebuilt DEF for DEF with the same views.
The memory derivative is new. Software sees all three alike: registers,
ports, latency, port budgets and the workload's 4,021 update cycles (4,022 at
8.333 ns) are those of release 1.3.

Which layout suits which chip
-----------------------------

.. list-table:: The three layouts of release 1.6
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - release layout
     - compact derivative
     - memory derivative
   * - outline
     - L of 3,646.40 x 1,823.06 um, notch 1,458.72 x 910.98 um (0.55 um
       short of 0.5H)
     - L of 3,200.00 x 1,600.04 um, notch 1,280.16 x 801.36 um
     - the release layout's L with the notch's lower edge at 908.30 um,
       notch 1,458.72 x 914.76 um
   * - pins
     - release 1.2's 249 places
     - its own places, same edges and order
     - release 1.2's 249 places
   * - SRAMs
     - eight RM_IHPSG13_1P_1024x64_c2_bm_bist
     - the same
     - sixteen RM_IHPSG13_1P_512x64_c2_bm_bist
   * - power at 120 MHz, every macro access counted
     - 40.89 mW
     - 40.35 mW
     - 35.78 mW
   * - setup at 120 MHz, slow
     - +0.123 ns
     - +0.322 ns
     - +0.388 ns
   * - stream readies in the timing model, ideal clock at clk, 8.333 ns
     - -0.131 ns (s_mask_tready)
     - -0.391 ns (s_vec_tready)
     - +0.150 ns (s_mask_tready)
   * - views
     - views/
     - views/region_stabilizer_compact/
     - views/region_stabilizer_m512/

A chip that already holds the release layout can take the memory derivative
in the same place: the outline differs only in the notch's lower edge, 3.78 um
lower, which the sensor receiver's corner must leave to the block, and every
pin stands where it was. A chip that budgets its supply for the block takes
5.11 mW less at 120 MHz from the derivative (4.39 mW at
103 MHz). The compact derivative suits a chip that cannot give the block the
release outline.

The memory derivative
---------------------

The derivative has its own netlist, since its SRAM wrapper differs, and its
own views, each file named region_stabilizer_m512. The cell that they
describe is region_stabilizer, as in the other two sets, so a chip loads one
set only. The timing models have the same ports and arcs.

.. list-table:: Power and energy of the memory derivative (typical corner, workload)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 103 MHz
     - 120 MHz
     - release layout, 103 and 120 MHz
   * - sign-off's power check
     - 20.89 mW, 202.8 pJ
     - 24.29 mW, 202.4 pJ
     - 22.10 mW, 214.5 pJ; 25.69 mW, 214.1 pJ
   * - every macro access at its Liberty energy
     - 30.75 mW, 298.5 pJ
     - 35.78 mW, 298.1 pJ
     - 35.14 mW, 341.1 pJ; 40.89 mW, 340.7 pJ

The macros' BIST inputs are tied off, as in the other layouts, so neither the
block nor its scan chains test the SRAM arrays, nor the derivative's macro
enables, select registers and read muxes, whose faults only the macros would
show. The workload run of the testbench writes every word of every bank in
both buffers and reads each out through the block's ports, so the chip can
use it, or a pattern like it, as a functional test of the arrays and the
wrapper.

The stream readies leave the block 3.483 ns after the clk pin at the slow
corner (s_mask_tready), within the 3.633 ns that 8.333 ns less the setup
uncertainty and the 4.4 ns budget leave, so the chip needs no late clock at
the register that captures them. In the same wrapper check the scan outputs
in the functional mode reach 5.24 ns (scan_out[6]), past the 40% budget from
an ideal edge. Their chains end in the logic column, about 1 mm from the
south edge, and sign-off meets their budget from the registers' mean clock
arrival.

Release 1.5
===========

Release 1.5 hands off the two layouts of release 1.4 unchanged, DEF for DEF,
with the same views. It adds, for each layout, the routed netlist and its
SDF at the slow and the fast corner, so that the chip can simulate the block
with its layout's delays. They are built, not committed:

.. code-block:: text

   make handoff LAYOUT=region_stabilizer
   make handoff LAYOUT=region_stabilizer_compact

.. list-table:: Gate-level simulation files of a layout (build/LAYOUT/handoff/)
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - LAYOUT.v
     - routed netlist, flat, with the kit's cells and the eight SRAMs; the
       antenna diodes (36 in the release layout and 79 in the derivative of
       release 1.5) and the fill cells are left out
   * - LAYOUT_slow_1p08V_125C.sdf
     - delays at 1.08 V, 125 C and maximum RC, every cell and net delay
       multiplied by the constraints' late derate of 1.05; read at its
       maximum field
   * - LAYOUT_fast_1p32V_m40C.sdf
     - delays at 1.32 V, -40 C (the SRAMs' -55 C view) and minimum RC, every
       delay multiplied by the early derate of 0.95; read at its minimum field

The SDF is written by OpenSTA from the netlist, the Liberty of the corner and
the extracted SPEF of the same make handoff, with no constraints read. Its
timing checks are the Liberty's, without derates. Annotate it on the block's
instance with the kit's Verilog models of the cells and the SRAM, with
negative limits enabled. The SRAM's Liberty puts its access condition on
both events of each data, address and enable check, while the kit's SRAM
model states it on the clock event alone, so a simulator that matches
conditions strictly leaves those 8,960 checks out. The project's own runs
move the condition to the clock event in a copy of the file (tools/). The
bit-mask checks (4,096) keep a condition that the model does not state and
stay out, which is harmless while A_BM is tied as in this netlist.

The port budgets are referred to each clock's mean arrival at the
registers. In a chip-level simulation the chip's clock network gives that
arrival by itself. A testbench of the block alone must drive and sample its
ports against its clocks delayed by the mean arrival of the corner, which
clock_insertion.rst gives, multiplied by the SDF's derate.

The first stages of the five handshake synchronizers and both stages of the
two reset synchronizers report setup, hold, recovery and removal violations
whenever a flag or a reset changes near their clock edge. These are expected
(specification, Verification). Every other violation after the first reset
points at a fault, except at registers that a reset is clearing at that
moment. The project's own runs of both layouts, at both grades and both
corners, are in the run record Simulation with delays (release 1.5).

The bench and the gate simulation of the 120 MHz levels now run at that
grade's 8.333 ns. The workload's first update after the resets then takes
4,022 clk cycles, one more than at 9.708 ns, and every later one 4,018 at
both, against the bound of 4,100.


Release 1.4
===========

Software sees both layouts of release 1.4 as it sees release 1.3: the RTL,
the registers, the ports, the latency and the port budgets are unchanged, and
the workload's update takes 4,021 cycles in both. The release layout is
release 1.3's, rebuilt DEF for DEF, with the same views in views/. A chip that
uses it changes nothing.

The compact derivative
----------------------

The derivative places the same synthesized netlist in a smaller L. It is a
new layout from the floorplan on, with its own scan chain order, clock tree,
timing repair and spare-cell places, and a view set of its own in
views/region_stabilizer_compact/. Every file there starts with
region_stabilizer_compact, the standalone SDCs and the insertion table too,
so that none can be taken for the release layout's. The cell that the
views describe is region_stabilizer in both sets, since it is one netlist,
so a chip loads one set only.

.. list-table:: Outline of the compact derivative (views/region_stabilizer_compact/region_stabilizer_compact.lef)
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - compact
     - release layout
   * - bounding box, W x H
     - 3,200.00 x 1,600.04 um
     - 3,646.40 x 1,823.06 um
   * - sensor receiver's notch at the northeast
     - 1,280.16 x 801.36 um
     - 1,458.72 x 910.98 um
   * - inside corner of the die
     - (1,919.84, 798.68) um
     - (2,187.68, 912.08) um
   * - L-shaped area
     - 4,094,259 um2
     - 5,318,741 um2

The notch is at least 0.4W x 0.5H in the derivative. In the release layout it
is 0.55 um shorter than 0.5H (911.53 um), since its inside corner was rounded
to the nearest row when the outline was frozen, so the receiver's corner must
allow for the block's edge 0.55 um into it.

The pins keep their edges and their order along each edge. Their places are
new, fitted to the smaller outline (flow/compact/pins_frozen.tcl, and the
derivative's LEF):

.. list-table:: Pins of the compact derivative
   :header-rows: 1
   :widths: 20 10 70

   * - edge
     - pins
     - places, die coordinates
   * - west
     - 78
     - s_mask_* and s_vec_* at y = 706.02 to 897.54 um, the release spacing
       moved down by 111.72 um
   * - north
     - 83
     - APB and pclk, presetn at x = 824.64 to 1,056.48 um, at least 0.96 um
       apart
   * - south
     - 88
     - m_map_* at x = 1,038.24 to 1,236.00 um as in the release layout, clk
       at 1,900.32 um, rst_n, test_mode, scan_en and the scan ports at
       1,959.84 to 2,375.04 um

Each stream pin on the west edge faces a macro, so its wire runs about
785 um on Metal5 over the macro before the block's first cell, within the
stream budgets of 4.4 ns, which sign-off judged at both grades from the
registers' mean clock arrival. The timing model check, with an ideal clock at
the block's clk pin, prints -0.391 ns on s_vec_tready at 8.333 ns and the
slow corner, where the release layout prints -0.131 ns on s_mask_tready, so
a chip's register at s_vec_tready had to be clocked at least 0.391 ns after
the block's clk pin. The layouts of release 1.7 need no such late clock
(Release 1.7).

The supply pins are TopMetal1 straps as in the release layout, 2.8 um wide,
VSS at x = 40.32 + 80.64 k um and VDD at x = 80.64 + 80.64 k um, running from
y = 22.46 um to 1,580.26 um in the west arm and to 797.04 um below the notch,
and one more VDD strap at x = 1,886.70 um beside the notch in two pieces. The
static IR drop was analysed with the chip's TopMetal2 rails every 150 um as
for the release layout (339 VDD and 315 VSS sources,
signoff/region_stabilizer_compact.sources.toml): 0.084% at 120 MHz and
0.072% at 103 MHz, against the specification's 3%.

.. list-table:: Timing of the compact derivative (runs record-compact-1.4)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 120 MHz
     - 103 MHz
   * - setup WNS, slow corner
     - +0.322 ns
     - +1.697 ns
   * - hold WNS, fast corner, both modes
     - +0.108 ns
     - +0.108 ns
   * - clk mean insertion at the registers, slow
     - 1.971 ns
     - 1.971 ns

Its timing models and standalone SDCs are new, and a chip that timed the
release layout must time the derivative with its own views. The clock
insertion delays are in
views/region_stabilizer_compact/region_stabilizer_compact_clock_insertion.rst.

Power of both layouts
---------------------

Sign-off's power check, which judges the specification's energy limit of
270 pJ per cycle, gives the macros their power from the probabilities of
A_MEN, A_WEN and A_REN as if they were independent, and so gives them 5.1 mW
at 103 MHz where one Liberty energy for each access of the workload gives
18.1 mW. A chip must budget its supply with the second figure: every macro
access of the workload at the Liberty's typical energy for its kind, the
macros' leakage, and sign-off's other groups (``make power-per-access``,
runs/power/access_*). The macros' other pins, whose power sign-off also
counts, add about 1 mW more.

.. list-table:: Power on the workload at the typical corner (mW, and pJ per core clock cycle)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - count
     - release, 103 MHz
     - release, 120 MHz
     - compact, 103 MHz
     - compact, 120 MHz
   * - sign-off (judges the limit)
     - 22.10 (214.5)
     - 25.69 (214.1)
     - 21.64 (210.0)
     - 25.15 (209.6)
   * - every access at its Liberty energy
     - 35.14 (341.1)
     - 40.89 (340.7)
     - 34.68 (336.6)
     - 40.35 (336.2)
   * - the same with the macros' other pins
     - 36.17 (351.1)
     - 42.08 (350.7)
     - 35.70 (346.6)
     - 41.54 (346.2)

Per access, a read takes 91.8 pJ and a write 110.9 pJ at the typical corner.
The workload's five frames make 33,276 fetch reads, 20,000 writes and 20,000
readout reads in 40,386 cycles. A chip's own frame rate scales the macro
part with its accesses per second.

Release 1.3
===========

Software sees release 1.3 as it sees release 1.2. STATUS_VALID, bit 2 of
CONFIG_STATUS (interface, Status registers), is now part of the RTL and reads
as in 1.2. No other register or port changed, the port budgets are those of
1.2, and the workload's update still takes 4,021 cycles (run
``record-1.3``). A driver written for 1.2 runs unchanged.

The power falls because the fetch reads a bank's macro only for a word that
the window needs and that the bank's capture register does not already hold
(specification, Fetch reads), and because the update pipeline's data
registers, the readout's read pipeline and the status counters run on gated
clocks (specification, Scan and clock gating). Sign-off's power check takes
the workload's activity on the final netlist with its parasitics at the
typical corner. The energy per core clock cycle is that power times the
period, against the specification's limit of 270 pJ at both grades.

.. list-table:: Power and energy per core clock cycle on the workload (runs record-1.2 and record-1.3)
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - grade
     - period
     - power, 1.2
     - energy, 1.2
     - power, 1.3
     - energy, 1.3
   * - 103 MHz
     - 9.708 ns
     - 31.1 mW
     - 301 pJ
     - 22.1 mW
     - 214.5 pJ
   * - 120 MHz
     - 8.333 ns
     - 36.1 mW
     - 301 pJ
     - 25.7 mW
     - 214.1 pJ

Every view is renewed. The pin shapes of the LEF equal those of release 1.2,
pin by pin, but its antenna figures on the pins are new (Antenna figures).
The figures of the timing models are new as well. The table gives the arcs of
the func model at the slow corner that moved most. Both releases' models were
timed with OpenSTA in the wrapper of the timing model check, with the block's
abstract func constraints, and each figure is the worse of rise and fall.

.. list-table:: Timing model arcs that moved most from release 1.2 (region_stabilizer_func_slow_1p08V_125C.lib, ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - arc
     - 1.2
     - 1.3
     - change
   * - clock to output, scan_out[4]
     - 4.454
     - 3.658
     - -0.796
   * - clock to output, pready
     - 1.642
     - 2.124
     - +0.482
   * - clock to output, m_map_tdata[0]
     - 2.794
     - 3.200
     - +0.406
   * - setup, scan_in[6] to clk
     - 0.270
     - -0.483
     - -0.753
   * - hold, scan_in[6] to clk
     - 0.362
     - 0.988
     - +0.626
   * - setup, pwdata[12] to pclk
     - 0.183
     - 0.667
     - +0.484
   * - hold, s_vec_tdata[12] to clk
     - 1.231
     - 1.562
     - +0.331
   * - setup, paddr[5] to pclk
     - 3.740
     - 3.411
     - -0.329
   * - clk insertion delay, latest sink
     - 2.2681
     - 2.3571
     - +0.0890

The largest clock to output fell from 4.634 ns (scan_out[6]) to 4.035 ns
(scan_out[5]), and the largest APB setup arc from 3.925 ns (paddr[6]) to
3.685 ns (paddr[4]). A chip that timed release 1.2 through its models must
time release 1.3 again with the new ones.

Release 1.3 is a new mask set on every layer, since the cells are placed and
routed afresh. Its outline, pins and supply straps are those of release 1.2,
so the chip's wiring to the block stays as it is.


Release 1.2
===========

Release 1.2 (tag ``v1.2``) is a metal-only change of the release 1.1 layout
that adds STATUS_VALID, bit 2 of CONFIG_STATUS (interface, Status registers).
Software that reads the status registers after presetn reads CONFIG_STATUS
first and takes the counts once STATUS_VALID is 1. A driver written for 1.1
runs unchanged on 1.2, and one written for 1.2 reads STATUS_VALID as 0 on
1.1, where it must fall back to waiting a fixed time after presetn.

Three spare gates of cluster 18 were joined to the logic by new wires on
Metal2 and Metal3. The masks that differ from release 1.1 are Via1, Metal2,
Via2 and Metal3, all within x 1,199 to 1,312 um and y 1,324 to 1,539 um (run
record Metal-only ECO for STATUS_VALID), so a chip built with release 1.1 can
take release 1.2 as new masks for those four layers. The new wires lengthened
the setup arcs of the APB inputs in the timing models by up to 0.848 ns at
the slow corner (paddr[11:2]), and sign-off met the specification's 9 ns APB
budget with them.
