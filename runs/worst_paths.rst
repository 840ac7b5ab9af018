==============================
Worst setup paths and overflow
==============================

This record reads sign-off's slow-corner setup reports and the flow's global
route log of the closing layout, run ``eco-2`` (commit 9b11285, with the RTL
of 1347d3c). The ECO of that run added hold cells only and left setup at the
slow corner as it was, +1.205 ns on its own extraction before and after it.
Sign-off reads +1.225 ns on the ECO's layout.

Setup at the slow corner
========================

The ten worst setup paths of the functional mode are all SRAM reads, from a
macro's read data into its capture register in the channel of the pair:
four in pair 3, three in pair 2 and three in bank B of pair 1.

.. list-table:: Ten worst setup paths, slow corner, func
   :header-rows: 1
   :widths: 12 44 44

   * - slack (ns)
     - start
     - end
   * - +1.2246
     - u_pair2.u_bank_a.u_macro/A_DOUT[46]
     - u_pair2.capture_a_q[46]
   * - +1.2367
     - u_pair3.u_bank_a.u_macro/A_DOUT[15]
     - u_pair3.capture_a_q[15]
   * - +1.2422
     - u_pair3.u_bank_b.u_macro/A_DOUT[17]
     - u_pair3.capture_b_q[17]
   * - +1.2473
     - u_pair1.u_bank_b.u_macro/A_DOUT[13]
     - u_pair1.capture_b_q[13]
   * - +1.2481
     - u_pair2.u_bank_a.u_macro/A_DOUT[45]
     - u_pair2.capture_a_q[45]
   * - +1.2495
     - u_pair2.u_bank_b.u_macro/A_DOUT[46]
     - u_pair2.capture_b_q[46]
   * - +1.2511
     - u_pair3.u_bank_b.u_macro/A_DOUT[18]
     - u_pair3.capture_b_q[18]
   * - +1.2532
     - u_pair3.u_bank_b.u_macro/A_DOUT[14]
     - u_pair3.capture_b_q[14]
   * - +1.2602
     - u_pair1.u_bank_b.u_macro/A_DOUT[15]
     - u_pair1.capture_b_q[15]
   * - +1.2610
     - u_pair1.u_bank_b.u_macro/A_DOUT[16]
     - u_pair1.capture_b_q[16]

The other classes start behind the reads. Each figure is the worst endpoint
of its class in sign-off's endpoint list, which keeps the worst path into
each endpoint:

.. list-table:: Worst setup slack by class, slow corner, func
   :header-rows: 1
   :widths: 30 12 58

   * - class
     - slack (ns)
     - worst path
   * - SRAM read to capture
     - +1.225
     - pair 2, bank A, bit 46
   * - lane datapath
     - +1.384
     - gen_lane[1].u_lane.stage3_mask[8] to fused[11]
   * - stream ports
     - +1.487
     - s_mask_tvalid to the enable of u_config_transfer.u_cg_applied, with the register of s_vec_tready at +1.568
   * - readout to the south edge
     - +2.182
     - m_map_tready to u_map_readout.m_map_tdata[41], with the readout buffer (from u_buffer_control.empty_a_q) at +2.199 and the output ports at +4.701
   * - warp address
     - +2.316
     - u_mask_input.word_q[4] to u_warp_address.top_row_q[7]
   * - fetch into the window shifter
     - +2.915
     - u_buffer_control.empty_b_q to u_window_shifter.window_q[1], and +5.78 from pair 3's capture registers
   * - into the SRAMs
     - +3.291
     - u_buffer_control.front_q to A_ADDR[5] of pair 1, bank B
   * - APB
     - +6.358
     - psel to u_apb_registers.prdata[7]

Into every one of the 256 window registers the worst path starts at the
buffer control's empty flags (u_buffer_control.empty_a_q and empty_b_q), so
the fetch from pair 3 was timed on its own on the ECO's extraction of the
same layout. Its worst path starts at u_pair3.capture_a_q[40] at
x = 3,337 um, where an sg13g2_a22oi_1 beside it drives 0.118 pF at a
1.54 ns slew to an sg13g2_inv_2 at the channel's west end (x = 2,847 um).
The inverter drives 0.199 pF on to u_window_shifter.window_q[232] at
x = 1,527 um, below the inside corner of the L. The 1,810 um take 2.49 ns and leave +5.78 ns. The fetch from pair 3,
the readout to the south edge and the APB registers are therefore not among
the ten worst.

The worst read, in sign-off's report:

::

     1    9.2070    0.0758    0.3193    1.6836 ^ clock_macro_pair2_delay_1/X (sg13g2_dlygate4sd2_1)
     2   19.3822    0.0374    0.1341    1.8178 ^ clock_macro_pair2_5/X (sg13g2_buf_8)
                    0.0499    0.0006    1.8183 ^ u_pair2.u_bank_a.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     1   26.9008    0.0936    7.7266    9.5449 ^ u_pair2.u_bank_a.u_macro/A_DOUT[46] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     1   53.3373    0.3438    0.3497    9.8946 ^ rebuffer7286/X (sg13g2_buf_1)
                    0.3441    0.0093    9.9039 ^ u_pair2.capture_a_q[46]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    0.0392    0.0045   11.8542 ^ u_pair2.capture_a_q[46]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.3000   11.5542   clock uncertainty
                             -0.4258   11.1285   library setup time
                                        1.2246   slack (MET)

The macro's clock reaches A_CLK at 1.818 ns and the capture register's at
2.146 ns, 0.33 ns later. The read takes 7.727 ns with the 5% late derate.
The rest is placement. Bank A of pair 2 lies in the southwest corner of the
west arm (x = 20 to 805 um), and its read data leave A_DOUT[46] on the bank's
top edge at x = 602.8 um. They run east to an sg13g2_buf_1 that timing
repair put at x = 778.1 um, near the channel's open east end, and come back
west to the capture register at x = 545.3 um, 408 um in all. The small
buffer drives 53 fF, takes 0.350 ns and hands the register a 0.344 ns slew,
which costs 0.426 ns of setup time. Pair 3 has the same detour towards its
channel's west end (A_DOUT[15] at x = 3,020.9 um, its buffer at
x = 2,859.8 um, the register at x = 3,081.1 um).

For a faster speed grade the read-data buffers would be taken out first,
with each capture register placed at its pin and driven by A_DOUT alone (the
macro may drive 64 fF). The buffer's delay and most of the setup time that
its slew costs would go, about 0.5 ns on these paths. The lane datapath
(+1.384 ns) and the stream valid paths (+1.487 ns) would then limit the
clock, so the reads alone gain 0.16 ns, and the lane's last stage into
fused would be the next to work on. The macros' clock lead, which hold into
the macros bounds, would be looked at only after these.

Global route overflow
=====================

The first global route of the closing layout came down to 29 tracks over
capacity on 28 gcell edges in its second extra iteration and to 9 tracks on
9 edges in its third, and ended without overflow after its fourth:

::

   [INFO GRT-9038] Overflow: 29 tracks on 28 gcell edges, 5 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 3/30
   [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 1 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 4/30
   [INFO GRT-0111] Final number of vias: 220481
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ...
   Total          2752065        352968           12.83%             0 /  0 /  0

   [INFO GRT-9011] Tightest area (1296.0, 1137.6) (1324.8, 1166.4) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.

No congestion report was written, because no edge was left over its
capacity, so the 28 and the 9 edges of the intermediate iterations were not
located. The repair after the first routes routed 57 nets again
incrementally, and its first pass left 18 tracks of overflow before the
router took those nets up again with the nets around them. That step prints
no final figure and stores no congestion marker of its own, so where it
ended was not measured.

The tightest area lies in the west arm between pair 0 and pair 1, 58 um west
of bank A1 and at the height of the A banks. Its 56 cells are a22oi and nand4
gates that select from the configuration's received and applied sets
(u_config_transfer.received_q and applied_q). At 90% of the detailed
router's capacity it is full but not over. The global route keeps
65% of Metal2's and 50% of Metal3's tracks free for the cells' pin access
(15% on Metal4 and Metal5), so an area of dense gates fills the share of
the lower layers first.

The detailed router started from 318 violations and ended its seventh pass
with none. ``5_route_drc.rpt`` of the base layout is empty, as is the ECO's
``eco_route_drc_1.rpt``. Sign-off's routing check passed on the closing
layout, with its usual notes:

::

   PASS  routing      6 of 6 items passed, 695 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
