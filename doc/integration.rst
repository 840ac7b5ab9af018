=================
Integration notes
=================

``region_stabilizer`` is delivered as one flat hard block on IHP SG13G2. Its
outline is an L of 3,646.40 x 1,823.06 um whose northeast corner of
1,458.72 x 910.98 um belongs to the sensor receiver and holds no shape of the
block. Signals route on Metal1 to Metal5, the supply straps are on TopMetal1,
and TopMetal2 is left entirely to the chip. The figures below come from the
run ``route-2`` of the run records.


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
specification's 3% on each rail, and it is 0.53 mV (0.044%) at the workload's
30.6 mW. The 3% is the block's share only, and the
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
clock arrival at the registers, at the slow corner, is 2.12 ns on clk and
1.10 ns on pclk (0.90 ns and 0.46 ns at the fast corner). The port budgets below count from that mean,
so the chip must balance its own registers at a port to the block's
registers, not to the clock pin.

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
build/region_stabilizer/handoff and checks each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file
   * - layout, with the SRAMs' and cells' layouts and the fill cells merged in
     - region_stabilizer.gds
   * - abstract
     - region_stabilizer.lef
   * - timing models
     - region_stabilizer_slow_1p08V_125C.lib, region_stabilizer_typ_1p20V_25C.lib,
       region_stabilizer_fast_1p32V_m40C.lib
   * - parasitics
     - region_stabilizer_slow_1p08V_125C.spef, region_stabilizer_fast_1p32V_m40C.spef
   * - netlist
     - region_stabilizer.v
   * - constraints
     - func.sdc and shift.sdc, with interfaces.sdc

The abstract blocks every layer up to TopMetal1 over the bounding box, the
notch included, and leaves TopMetal2 open. Its OVERLAP layer holds the L as
two rectangles, so the sensor receiver can be placed in the notch. Each timing
model is written in a session with only its corner's libraries, from
constraints without the driving cell. ``make final`` also copies the DEF,
written from the final database before parasitic extraction, to
build/region_stabilizer/final. The supply sources of the IR drop analysis are
in signoff/region_stabilizer.sources.toml, written by ``make power-sources``.

The timing models carry the block's 5% derates in their arcs, so the chip must
not derate the block's cell again. Their hold arcs include the block's clock
insertion delay (about 2.1 ns on clk at the slow corner), so an input that
changes right at the chip's clock edge fails hold at the block by about that
much, and the chip's tree must deliver its launching clock late enough. Shift
mode is not modelled. The constraints source the sign-off helper that gives
the mean clock arrival at the registers, so reading them needs that helper
(sign-off's sdc.tcl) or a replacement of at_mean_arrival by the arrival that
this document gives.
