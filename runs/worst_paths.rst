==============================
Worst setup paths and overflow
==============================

This record reads sign-off's slow-corner setup reports and the flow's global
route report of the routed layout of ``rebuild-2`` (RTL 9b3d65a). The ECO of
``eco-1`` added hold cells only and left these figures as they were: setup at
the slow corner is +1.295 ns before and after it.

Setup at the slow corner
========================

The ten worst setup paths of the functional mode are all SRAM reads, from a
macro's read data into its capture register in the channel of the pair, eight
in pair 2 and two in bank B of pair 3:

.. list-table:: Ten worst setup paths, slow corner, func
   :header-rows: 1
   :widths: 12 44 44

   * - slack (ns)
     - start
     - end
   * - +1.2950
     - u_pair3.u_bank_b.u_macro/A_DOUT[14]
     - u_pair3.capture_b_q[14]
   * - +1.3175
     - u_pair2.u_bank_b.u_macro/A_DOUT[54]
     - u_pair2.capture_b_q[54]
   * - +1.3342
     - u_pair2.u_bank_a.u_macro/A_DOUT[57]
     - u_pair2.capture_a_q[57]
   * - +1.3350
     - u_pair2.u_bank_b.u_macro/A_DOUT[51]
     - u_pair2.capture_b_q[51]
   * - +1.3495
     - u_pair2.u_bank_a.u_macro/A_DOUT[56]
     - u_pair2.capture_a_q[56]
   * - +1.3498
     - u_pair3.u_bank_b.u_macro/A_DOUT[12]
     - u_pair3.capture_b_q[12]
   * - +1.3510
     - u_pair2.u_bank_b.u_macro/A_DOUT[56]
     - u_pair2.capture_b_q[56]
   * - +1.3583
     - u_pair2.u_bank_a.u_macro/A_DOUT[58]
     - u_pair2.capture_a_q[58]
   * - +1.3756
     - u_pair2.u_bank_b.u_macro/A_DOUT[55]
     - u_pair2.capture_b_q[55]
   * - +1.3774
     - u_pair2.u_bank_a.u_macro/A_DOUT[60]
     - u_pair2.capture_a_q[60]

The other classes start well behind the reads. Each figure is the worst
endpoint of its class in sign-off's endpoint list:

.. list-table:: Worst setup slack by class, slow corner, func
   :header-rows: 1
   :widths: 30 12 58

   * - class
     - slack (ns)
     - worst path
   * - SRAM read to capture
     - +1.295
     - pair 3, bank B, bit 14
   * - stream valid to tready
     - +1.408
     - s_mask_tvalid to u_vector_buffer.s_vec_tready
   * - lane datapath
     - +1.567
     - gen_lane[2].u_lane.stage3_mask[9] to fused[11]
   * - readout buffer
     - +2.284
     - u_buffer_control.empty_b_q to u_map_readout.gen_entry[3].stored_q[10]
   * - readout ready to output register
     - +2.658
     - m_map_tready to u_map_readout.m_map_tdata[53]
   * - fetch into the window shifter
     - +3.206
     - u_buffer_control.empty_b_q to u_window_shifter.window_q[140]; the worst
       from a capture register is +4.351 (pair 0)
   * - into the SRAMs
     - +3.223
     - u_warp_address.fetch_valid_q to u_pair3.u_bank_b.u_macro/A_MEN
   * - APB
     - +5.791
     - paddr[11] to u_apb_registers.prdata[3]

The fetch from pair 3 around the inside corner, the readout to the south edge
and the APB registers are therefore not among the ten worst. The worst read,
in sign-off's report:

::

     1   49.6331    0.0581    0.1543    0.7110 ^ clock_macro_pair3_2/X (sg13g2_buf_8)
     1    2.3138    0.0532    0.6063    1.3173 ^ clock_macro_pair3_delay_0/X (sg13g2_dlygate4sd3_1)
     1    8.6922    0.0728    0.3287    1.6460 ^ clock_macro_pair3_delay_1/X (sg13g2_dlygate4sd2_1)
     2   20.8828    0.0383    0.1331    1.7791 ^ clock_macro_pair3_3/X (sg13g2_buf_8)
     1   30.5372    0.1026    7.7354    9.5158 ^ u_pair3.u_bank_b.u_macro/A_DOUT[14] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     1   44.6284    0.2881    0.3157    9.8315 ^ rebuffer7330/X (sg13g2_buf_1)
                    0.2883    0.0059    9.8374 ^ u_pair3.capture_b_q[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    0.0959    0.0055   11.8280 ^ u_pair3.capture_b_q[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.3000   11.5280   clock uncertainty
                             -0.3956   11.1324   library setup time

The macro's clock reaches A_CLK at 1.780 ns and the capture register's at
2.120 ns, 0.34 ns later. The read takes 7.735 ns with the 5% late derate,
inside the 7.886 ns that the specification's read budget gives it with its
derate. The rest is placement. The read data leave the pin at
x = 3,009.7 um, run west to a sg13g2_buf_1 that timing repair put at
x = 2,867.0 um near the channel's open end, and come back east to the capture
register at x = 3,059.0 um. The small buffer drives 45 fF, takes 0.316 ns and
hands the register a 0.288 ns slew, which costs 0.396 ns of setup time. Pair 2
has the same detour towards its open end (A_DOUT[54] at x = 692.7 um, its
buffer at x = 779.5 um, the register at x = 646.1 um), with 0.230 ns in the
buffer and 0.368 ns of setup time.

For a faster speed grade the read-data buffers would be taken out first, with
each capture register placed at its pin and driven by A_DOUT alone (the
macro may drive 64 fF). The buffer's delay and most of the setup time that
its slew costs would go, about 0.5 ns on these paths. The macros' clock
lead, which hold into the macros bounds, would be looked at only after it.

Global route overflow
=====================

The global route ended with one edge reported at 19 tracks used of an
adjusted capacity of 19 and counted as one track of overflow. The detailed
router then routed it without a violation:

::

   violation type: Horizontal congestion
       srcs: net:_00764_ net:_00765_ net:_02600_ net:_02780_ net:_02828_ net:_02839_ net:_02850_ ...
       comment: capacity:19 usage:19 congestion:1
       bbox = (799.2000, 1375.2000) - (806.4000, 1382.4000) on Layer -

The edge lies at the open east end of pair 0's channel, 9 um above the top
edge of bank A0 (y = 1,365.92 um), in the channel's bottom rows. Those rows
hold the cells that face A0's pins, so the pair's traffic to and from the
logic leaves the channel through them. The 19 nets that cross the edge are
pair 0's window data bound for the shifter near (1,230, 560) um, the
buffered write data and address bits coming in from the packer and the warp
address logic, and one scan link from the configuration registers. Only
Metal3 and Metal5 run east to west there, since Metal2 and Metal4 run north to
south and TopMetal1 carries the supply straps. The routed layout has 9 of
these wires on Metal3 and 10 on Metal5 across that edge.
