=================
Integration notes
=================

``region_stabilizer`` is delivered as one flat hard block on IHP SG13G2. Its
outline is an L of 3,646.40 x 1,823.06 um whose northeast corner of
1,458.72 x 910.98 um belongs to the sensor receiver and holds no shape of the
block. Signals route on Metal1 to Metal5, the supply straps are on TopMetal1,
and TopMetal2 is left entirely to the chip. The figures below come from the
run ``eco-2`` of the run records, the routed layout after its ECO stage.


Supply
======

The block has one supply, VDD and VSS at 1.2 V nominal (1.08 V at the slow
corner). Its supply pins are its TopMetal1 straps, which run north to south
over the whole core. They are joined to the Metal1 rails of the rows and, over
the macros, to Metal5 straps that meet the SRAMs' Metal4 supply pins.

.. list-table:: TopMetal1 straps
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
specification's 3% on each rail, and it is 0.65 mV (0.054%) at the workload's
30.8 mW. The 3% is the block's share only, and the
drop in the chip's grid adds to it. A coarser rail pitch than 150 um must be
analysed again.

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
     - 103 MHz
     - registers, and a branch of its own to the eight SRAMs, which are clocked
       about 0.5 ns ahead of the registers' mean
   * - pclk
     - north edge, x = 1,353 um
     - 50 MHz
     - APB registers and the pclk side of the crossings

clk and pclk are asynchronous. In scan shift both run at 25 MHz. The mean
clock arrival at the registers, at the slow corner, is 2.19 ns on clk and
1.02 ns on pclk (0.92 ns and 0.45 ns at the fast corner). The port budgets
below count from that mean, so the chip must balance its own registers at a
port to the block's registers, not to the clock pin. The insertion delays
are given under Clock insertion delay.

rst_n resets the clk domain and presetn the pclk domain. Each is asserted
asynchronously and released through a two-stage synchronizer on its own
clock, which test_mode bypasses. Their minimum lengths and what each does
alone are given in the specification (Resets). After a core reset alone the
block waits for a configuration transfer from the pclk side, so pclk must run
and presetn must be released before the first frame is sent.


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

The minimum delay is 0 on every port. rst_n and presetn carry no input delay.
Each is bounded by one period of its clock to every pin that it reaches, and
its release is timed by its synchronizer. In scan shift every budget is 40% of
the 40 ns period.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 30 25 45

   * - ports
     - edge and layer
     - span
   * - mask and vector streams
     - west, Metal3
     - y = 817 to 883 um, between pairs 2 and 0
   * - APB3 and pclk
     - north, Metal4
     - x = 825 to 1,363 um, between pairs 0 and 1
   * - readout
     - south, Metal4
     - x = 1,122 to 1,351 um
   * - clk
     - south, Metal4
     - below the inside corner, x = 2,168 um
   * - rst_n, scan and test ports
     - south, Metal4
     - x = 2,227 to 2,821 um, between the corner and pair 3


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
       corner, every net is annotated, no constraint names a missing object,
       and no SDC sources another file or a helper

The abstract draws its obstructions on every layer up to TopMetal1 over the L
alone, as two rectangles, and leaves the notch and TopMetal2 free. OVERLAP
holds the same two rectangles, so the sensor receiver can be placed in the
notch. ``make final`` also copies the DEF, written from the final database
before parasitic extraction, to build/region_stabilizer/final. The supply
sources of the IR drop analysis are in signoff/region_stabilizer.sources.toml,
written by ``make power-sources``.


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
is about 0.1 ns more pessimistic than these files. Outputs agree within 4 ps.

The timing models carry the block's 5% derates in their arcs, so the chip
must not derate the block's cells again. Their hold arcs include the block's
clock insertion delay, so an input that changes right at the chip's clock
edge fails hold at the block by about that much, and the chip's tree must
deliver its launching clock late enough. The models leave out the block's
clk to pclk bounds (set_max_delay -through), because write_timing_model drops
exceptions with -through or -to, and their min and max clock tree path arcs
carry no derates, while the insertion delays below do.


Clock insertion delay
=====================

The insertion delay is the rising-edge latency from the clock port to the
earliest and the latest register or SRAM clock pin, with the block's 5%
derates and an ideal edge at the port. The earliest sink on clk is an SRAM,
which is clocked ahead of the registers. Each timing model states the figures
of its corner as the clock pins' attributes clock_insertion_delay_min and
clock_insertion_delay_max, and ``make handoff`` writes them to
clock_insertion.rst. Both modes give the same figures.

.. list-table:: Clock insertion delay and mean arrival at the registers (ns), run eco-2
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
     - 1.415
     - 2.370
     - 2.194
     - mean arrival
   * - slow_1p08V_125C
     - pclk
     - 0.889
     - 1.035
     - 1.022
     - mean arrival
   * - typ_1p20V_25C
     - clk
     - 0.878
     - 1.496
     - 1.384
     - mean arrival
   * - typ_1p20V_25C
     - pclk
     - 0.566
     - 0.667
     - 0.656
     - mean arrival
   * - fast_1p32V_m40C
     - clk
     - 0.583
     - 0.995
     - 0.918
     - mean arrival
   * - fast_1p32V_m40C
     - pclk
     - 0.389
     - 0.459
     - 0.447
     - mean arrival

The chip balances its registers at the block's ports to the mean arrival,
not to the earliest or latest sink.


Antenna figures
===============

Every signal pin of the abstract carries ANTENNAGATEAREA, the gate area of
the cell pins that its net reaches inside the block, summed from the cells'
and the SRAM's LEF. Outputs carry ANTENNADIFFAREA, the diffusion area of their
driver, and the inputs that end on an antenna diode carry its diffusion area
too. The diode cell sg13g2_antennanp counts as diffusion only.

.. list-table:: Antenna figures of the abstract, run eco-2
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - largest gate area on an input (scan_en)
     - 1.9344 um2
   * - gate area over all inputs
     - 28.12 um2
   * - diffusion area of each output
     - 0.7086 um2
   * - inputs that reach no gate (paddr[1:0], pwdata[31:16])
     - ANTENNAGATEAREA 0

The chip's router must keep the antenna ratio of the wire that it attaches to
each input within the kit's rule against that gate area.


Scan chains
===========

Every flip-flop is on one of eight chains, stitched by location after the
first global placement. Each chain runs from scan_in[N] to scan_out[N] and
shifts on the rising edge of its clock with scan_en at 1 and test_mode at 1.
region_stabilizer_scan_chains.txt lists each chain's flip-flops in shift
order, from scan_in to scan_out.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flip-flops
     - ports
   * - 0 to 5
     - clk
     - 681 each
     - scan_in[0:5], scan_out[0:5]
   * - 6
     - clk
     - 680
     - scan_in[6], scan_out[6]
   * - 7
     - pclk
     - 895
     - scan_in[7], scan_out[7]

Shift runs at 25 MHz on both clocks, with the port budgets of 40% of the
40 ns period given under Port timing. No chain ends on a synchronizer's first
stage.
