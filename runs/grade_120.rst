===============================
The 120 MHz grade (release 1.1)
===============================

The 120 MHz grade clocks the core at 8.333 ns with the RTL, outline, pins,
power grid and port budgets of release 1.0. The RTL is unchanged (1347d3c).
Synthesis and the layout close at 8.333 ns, and the same layout is signed off
at both grades (``make signoff-run``). The grade closed on its first attempt
at the causes below. All slacks are sign-off's at the slow corner in the
functional mode unless a line says otherwise.

Release 1.0 at 8.333 ns
=======================

Run ``grade120-before`` timed the release 1.0 layout (``eco-2``) with
sign-off's timing at the 120 MHz grade (``signoff run ... --only
slack,clocks -D grade=120``). Setup failed at 41 of 12,022 endpoints, every
one an SRAM read into its capture register, by 2.805 ns in all. Hold, the
shift mode and the clock checks passed. ``scripts/slack_classes.py`` sorts
the endpoint list by path class, and that table set the plan for the runs:

.. list-table:: Setup by class, release 1.0 layout at 8.333 ns
   :header-rows: 1
   :widths: 30 12 12 14 14

   * - class
     - endpoints
     - missing
     - total miss (ns)
     - worst slack (ns)
   * - SRAM read to capture
     - 512
     - 41
     - -2.805
     - -0.150
   * - lane datapath
     - 2,195
     - 0
     - 0
     - +0.009
   * - stream ports
     - 816
     - 0
     - 0
     - +0.112
   * - readout ports and buffer
     - 1,340
     - 0
     - 0
     - +0.807
   * - warp address
     - 262
     - 0
     - 0
     - +0.941
   * - window shifter
     - 1,174
     - 0
     - 0
     - +1.540
   * - into the SRAMs
     - 616
     - 0
     - 0
     - +1.916
   * - scan inputs
     - 8
     - 0
     - 0
     - +2.907
   * - other registers
     - 2,093
     - 0
     - 0
     - +3.515
   * - APB and configuration
     - 3,006
     - 0
     - 0
     - +5.347

Causes and fixes
================

SRAM reads. In release 1.0 the read data reached the capture register through
an sg13g2_buf_1 that synthesis had put on every A_DOUT net, and the register
stood wherever placement left it in the pair's channel (408 um of wire on the
worst read, a 0.344 ns slew and 0.426 ns of setup time). ``flow/capture.tcl``
now runs before global placement. It moves each capture register beside its
pin, centred on it in the first two rows outside the macro's halo (the pins are
11.24 um apart, a flop 16.8 um wide, so even and odd bits share two rows),
holds it FIRM and takes the buffers out. In the first placement
(``place-120-1``) timing-driven global placement put a buffer back on 510 of
the 512 nets, so the read-data nets are now dont_touch as well
(``place-120-2``). The read then drives about 12 um of wire into the flop's D
pin, at a 0.053 ns slew and 0.326 ns of setup time:

::

                   0.049    0.002    1.674 ^ u_pair2.u_bank_a.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     1    0.006    0.070    7.677    9.351 ^ u_pair2.u_bank_a.u_macro/A_DOUT[15] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                   0.053    0.000    9.351 ^ u_pair2.capture_a_q[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                   0.038    0.002   10.203 ^ u_pair2.capture_a_q[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                           -0.300    9.903   clock uncertainty
                           -0.326    9.577   library setup time
                                      0.226   slack (MET)

The macros' clock lead was left at release 1.0's target of 0.5 ns before the
registers' mean arrival (0.48 to 0.50 ns in the clock tree log), since the
reads met with it.

Lane datapath. The worst lane path runs from ``stage3_mask`` through the
fusion vote into ``fused``, about 30 gates. Synthesized for 9.708 ns it took
7.59 ns from the launching clock pin on the release layout, +0.009 ns at
8.333. Synthesis at the grade's period maps the same logic 0.31 ns faster
(7.28 ns), and the path now has +0.268 ns. Synthesis gave 24,146 cells
against 23,995 for 1.0.

Stream ports. The worst stream path in release 1.0 ran from ``s_mask_tvalid``
to the enable of the configuration's clock gate
(``u_config_transfer.u_cg_applied``), where an inv_1 drove the gate's enable
over 0.117 pF at a 0.75 ns slew (0.795 ns). At 8.333 ns the repair after the
clock tree gave that net a buf_2 and an inv_2, and the path has +0.768 ns.
The worst stream path is now ``s_vec_tvalid`` into the enable of a vector
slot's clock gate, nine cells after the 4.4 ns budget, at +0.471 ns.

Tie cells and routing. The first global route at the grade (``grt-120-1``)
ended with 7,471 tracks of overflow on 1,651 gcell edges, 136% at the
tightest, all in vertical strips along the die's west and east edges and the
notch's west edge beside the B banks. Repair after the clock tree split the
tie cells of the macros' unused BIST and mask inputs (389 new ones) and left
387 of them outside the channels, where the fence around each channel pushed
them, hundreds of microns from their pins. ``flow/channels.tcl`` now lets a
tie cell whose loads all lie in one channel join that channel from anywhere
and moves it to its pins, as it already did for clock buffers. The next global
route (``grt-120-2``) ended without overflow, 87% of capacity at the tightest
area, in the west arm between pairs 0 and 1.

Spare cells. ``flow/spares.tcl`` adds 26 clusters after global placement
(8 over the lanes, 4 each over the window shifter and the readout, 3 over the
APB registers, 2 each over the warp address and the vector buffer, and one
each over the mask input, the configuration transfer and the writeback
packer). Each cluster holds 2 inv_1, 2 buf_1, 2 nand2_1, 2 nor2_1, an a22oi_1,
an o21ai_1 (the kit has no OAI22) and a mux2_1, plus one scan flop, with inputs
tied by four tie-low and one tie-high cell. That is 286 gates and 26 flops
(1.0% of the placed cells) and 130 tie cells. ``make spare-list`` writes their
list with places and checks that none drives anything.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 13 13

   * - run
     - change and result
     - setup (ns)
     - hold (ns)
     - overflow
   * - grade120-before
     - release 1.0 layout at 8.333 ns, sign-off's timing
     - -0.150
     - +0.100
     -
   * - place-120-1
     - capture registers FIRM at their pins; placement put the read buffers
       back on 510 nets. Ideal clocks, placement estimate, worst path in the
       readout buffer (repaired after the tree)
     - -0.976
     -
     -
   * - place-120-2
     - read-data nets dont_touch: no buffer on them, reads +0.047 ns with
       ideal clocks
     - -0.282
     -
     -
   * - grt-120-1
     - clock tree and global route; tie cells outside the channels
     - +0.20
     - +0.10
     - 7,471 on 1,651 edges
   * - grt-120-2
     - tie cells pulled to their pins
     - +0.26
     - +0.10
     - 0
   * - route-120-1
     - detailed route (no violation), ECO stage: 17 cells added for hold,
       on the stage's own extraction
     - +0.180
     - +0.101
     - 0
   * - signoff-120-1
     - sign-off: netlist reader refused a tie cell and its net of one name
       (rtl, structure, equiv, crossings, parasitics); timing passed
     - +0.226
     - +0.100
     - 0
   * - signoff-120-2
     - nets renamed, clean checkout of the same content as fb7633a, layout
       equal to route-120-1 but for the names. 27 checks passed; power
       failed, since the workload ran clk at 9.708 ns, and with it ir; record
       had no row for the grade yet
     - +0.226
     - +0.100
     - 0
   * - power-120
     - power and IR alone after the workload took the grade's period
       (3ebd7ad): 36.1 mW, IR drop 0.054%
     -
     -
     -

The setup and hold figures of global route are the flow's estimates; those
of placement are with ideal clocks.

After
=====

.. list-table:: Setup by class, 1.1 layout at 8.333 ns (signoff-120-2)
   :header-rows: 1
   :widths: 30 12 12 14 14

   * - class
     - endpoints
     - missing
     - before (ns)
     - after (ns)
   * - SRAM read to capture
     - 512
     - 0
     - -0.150
     - +0.226
   * - lane datapath
     - 2,196
     - 0
     - +0.009
     - +0.268
   * - stream ports
     - 816
     - 0
     - +0.112
     - +0.471
   * - readout ports and buffer
     - 1,341
     - 0
     - +0.807
     - +1.141
   * - into the SRAMs
     - 616
     - 0
     - +1.916
     - +1.619
   * - warp address
     - 261
     - 0
     - +0.941
     - +1.714
   * - window shifter
     - 1,173
     - 0
     - +1.540
     - +2.104
   * - other registers
     - 2,093
     - 0
     - +3.515
     - +2.188
   * - scan inputs
     - 8
     - 0
     - +2.907
     - +2.311
   * - APB and configuration
     - 3,006
     - 0
     - +5.347
     - +5.592

The ten worst setup paths of the closing layout are all reads of pair 2's
bank A, from +0.2262 ns (A_DOUT[15]) to +0.2278 ns (A_DOUT[11]). With the
buffer gone every read takes the macro's own 7.68 ns (late derate included)
into a flop beside the pin, so the reads of one macro now differ by 1.6 ps and
the worst macro is the one whose clock lead is smallest.

Sign-off
========

Run ``record-1.1`` (``make signoff`` at commit 6e6e8a1, which renewed
runs/signoff.csv with ``--record``) signed the layout off at both grades from
the same DEF (sha1 c2802e58), with every own check run after it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - 120 MHz
     - 103 MHz
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup, slow, func (ns)
     - +0.226
     - +1.601
   * - hold, fast, func and shift (ns)
     - +0.0998
     - +0.0998
   * - hold, slow (ns)
     - +0.254
     - +0.254
   * - scan shift setup, slow (ns)
     - +19.280
     - +19.280
   * - power, workload, typical (mW)
     - 36.1
     - 31.1
   * - static IR drop
     - 0.054% (0.65 mV)
     - 0.047% (0.56 mV)
   * - port-register skew (ns)
     - 0.130
     - 0.130

Both grades read 32,107 placed cells without fill (31,665 logic cells and
442 spare and tie cells), 612,482 um2 of cells, no router violation and no
DRC marker. The kit's extra DRC rules ran on the same layout
(``extra-drc-11``) with no marker.

What limits a next grade
========================

At 8.333 ns three classes lie within 0.5 ns: the reads (+0.226), the lane
datapath (+0.268) and the stream ports (+0.471). A read needs the macro's
access time, the flop's setup time and the uncertainty, 8.30 ns in all,
less the macros' clock lead, so a faster grade takes the reads' time from
the lead. The paths into the SRAMs have +1.62 ns to give, and hold into the
macros only grows easier with more lead. The lane datapath then binds at about
8.07 ns (124 MHz). Its vote-and-fuse stage is one cycle of about 30 gates,
and a faster grade needs it split across two stages, an RTL change that adds
a cycle of latency (11 cycles now, 12 allowed). The stream valid paths into
the slot clock gates follow at about 7.86 ns, where the 4.4 ns input budget
leaves the decode the rest of the cycle.
