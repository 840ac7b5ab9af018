========================
ECO on the routed layout
========================

Run ``eco-1``: the ECO stage of ``make final`` on the routed layout of
``rebuild-2`` (RTL 9b3d65a). The stage repaired hold at the fast corner on
parasitics extracted as sign-off extracts them, and took sign-off's worst hold
from +0.030 ns to +0.101 ns in both modes, with setup unchanged at +1.295 ns.
It added 43 cells, resized 23 and routed 131 nets again, in 13 s on 8 threads.
The whole ECO target, with the flow's report stage, the GDS and the timing of
both modes before and after, took about a minute.

The stage
=========

``flow/eco.tcl`` runs after the flow's finish stage in a flow variant of its
own (``eco``). It reads the base variant's ``6_final.odb`` and extracts it with
the platform's extraction rules, the technology LEF's via resistance and the
capacitance at 1.12 times nominal for the slow corner and 0.88 for the fast
one, each read for its own corner. These are the parasitics that sign-off
times, and the stage's own figures came within 2 ps of sign-off's hold at
the fast corner and 8 ps of its setup at the slow corner, before and after
the repair. Sign-off's SPEF itself was not used, since sign-off reads the final
layout that the ECO writes.

The constraints are the flow's own, with scan_en and test_mode free, so one
session holds the hold paths of both modes. Anything that misses or lies
inside the flow's margins (hold 0.1 ns, setup 0) is repaired, hold at the fast
corner first, then setup, slew and capacitance. The repair moves no cell that
it leaves unchanged and rebuilds no logic. The unchanged cells are locked while the new and resized ones are
legalized, the nets whose pins changed or moved lose their wires and are
routed again incrementally, and fill and the supply connections follow. A
round ends with a new extraction, and rounds go on while anything lies inside
the margins, up to three. The result is written as ``6_1_fill.odb`` and
``6_1_fill.sdc`` of the ``eco`` variant, and the flow's own report and GDS
steps make its ``6_final`` files, which ``make final`` copies to
``build/region_stabilizer/final/``. With nothing inside the margins the stage
copies the base database and constraints unchanged and says so in its log,
and the ``eco`` files then equal the base ones. It runs again only when the
content of its inputs changes: the base database and constraints, the SDC
files, the flow's settings and the scripts that it sources.

.. list-table:: Files of the ``eco`` variant
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``results/.../eco/6_0_eco_place_N.odb``
     - round N after legalization, before routing
   * - ``results/.../eco/6_0_eco_route_N.odb``
     - round N routed and filled
   * - ``results/.../eco/6_1_fill.odb``, ``6_final.*``
     - the ECO's layout and the flow's final files made from it
   * - ``reports/.../eco/before_MODE.rpt``, ``after_MODE.rpt``
     - worst slacks, the 20 worst hold paths at the fast corner and the 10
       worst setup paths at the slow corner, for func and shift
   * - ``logs/.../eco/6_0_eco.log``
     - the repair, with one line for each round

The cause of the hold gap
=========================

Sign-off read +0.030 ns of hold at the fast corner where the flow's repair on
the global routes had left 0.1 ns. The 20 worst hold paths of both modes at
that corner were all port registers, from the vector stream's data inputs into
the vector buffer's slots:

::

   slack min hold  0.030407  u_vector_buffer.gen_slot[14].vector_q[1]$_DFF_P_/D  s_vec_tdata[1]
   slack min hold  0.035487  u_vector_buffer.gen_slot[12].vector_q[4]$_DFF_P_/D  s_vec_tdata[4]
   slack min hold  0.041962  u_vector_buffer.gen_slot[19].vector_q[3]$_DFF_P_/D  s_vec_tdata[3]

The other classes follow at some distance. The two modes gave the same
figures, except that the shift mode has no reset release check, because
test_mode takes the resets past their synchronizers and the reset ports have
no hold check.

.. list-table:: Worst hold slack by class, fast corner, sign-off (ns)
   :header-rows: 1
   :widths: 40 30 15 15

   * - class
     - worst path before
     - rebuild-2
     - eco-1
   * - port registers
     - s_vec_tdata[1] into a vector slot
     - +0.030
     - +0.101
   * - scan shift
     - a vector slot into the next one's scan input
     - +0.072
     - +0.103
   * - register paths into the shifter
     - mask delay line into the mask element
     - +0.089
     - +0.103
   * - configuration handshake
     - received set into the applied set
     - +0.098
     - +0.105
   * - SRAM data inputs
     - packer into A_DIN of pair 1
     - +0.114
     - +0.114
   * - output ports
     - prdata
     - +0.141
     - +0.141
   * - reset release (func)
     - APB reset synchronizer into the label registers
     - +0.404
     - +0.404

The worst of them, in sign-off's fast-corner report:

::

                              0.0000    0.8578 v input external delay
     1   81.4965    0.0538    0.0412    0.8990 v s_vec_tdata[1] (in)
     4   16.4839    0.0266    0.0685    0.9675 v input6617/X (sg13g2_buf_2)
                    0.0267    0.0007    0.9683 v u_vector_buffer.gen_slot[14].vector_q[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The pin s_vec_tdata[1] lies on the west edge at (0, 997) um and its input
buffer beside the slots at (548, 877) um, 669 um of Metal3 and Metal4 away.
The same path was timed on each kind of parasitics in turn, with the
constraints read afresh on each:

.. list-table:: Worst hold path at the fast corner, func mode (ns)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - parasitics
     - reference clock
     - port to D
     - capture clock
     - hold time
     - slack
   * - global routes, the platform's wire RC (the flow's repair)
     - 0.9596
     - 0.1724
     - 1.0754
     - 0.0967
     - +0.1032
   * - extracted, nominal, one SPEF for both corners (the flow's final report)
     - 0.8344
     - 0.1160
     - 0.9537
     - 0.0961
     - +0.0428
   * - extracted, 0.88 of nominal capacitance at the fast corner
     - 0.8101
     - 0.1079
     - 0.9261
     - 0.0960
     - +0.0378
   * - the same, with the LEF's via resistance (the ECO)
     - 0.8607
     - 0.1090
     - 0.9872
     - 0.0960
     - +0.0284
   * - sign-off
     - 0.8578
     - 0.1105
     - 0.9838
     - 0.0959
     - +0.0304

Most of the 73 ps came from the port net. The platform's wire RC gives
Metal3 1.54 ohm/um, three times the kit's 0.103 ohm per square at the 0.2 um
width, and 1.8e-4 pF/um. On the global routes the net had 0.120 pF and 50 ps
of wire delay, so the input buffer saw a 0.122 ns slew and took 88 ps.
Extracted at the fast corner it has 0.078 pF and 10 ps, with a 0.057 ns slew
and 68 ps in the buffer. The hold repair therefore met 0.1 ns on a port path
63 ps slower than the one that was built. The clock latencies fell by about
0.12 ns on both sides and changed the difference by only 3.5 ps. The fast
corner's lower capacitance, which the flow's final report leaves out by
reading one SPEF for both corners, took 5 ps more. The database holds 2 ohm
for each via cut, a tenth of the technology LEF's 20 ohm, which the
platform's RC script set for its estimates. With the LEF's value the gated
clock branch of the slots grew 10.5 ps slower than the reference register's,
and took 9 ps more. The derates are 5% in both, from the same constraints.

Fix and result
==============

The ECO repairs hold on those extracted parasitics with the flow's own margin
of 0.1 ns. It found 108 endpoints under the margin at the fast corner, the
stream and APB port registers, scan shift paths and a few handshake registers,
and met them with 37 sg13g2_buf_1 and 6 sg13g2_dlygate4sd1_1 cells, 21 delay
cells made larger and 2 buffers made delay cells. Placed, the repair read
+0.1005 ns at the fast corner. Routed and extracted, the first round left one
mask input (s_mask_tdata[2]) at +0.087 ns, 14 ps under its placed estimate,
and a second round resized one cell:

::

   [INFO FLW-1010] Routed layout: hold 0.0284 ns fast, 0.1773 ns slow; setup 1.2871 ns slow, 3.6198 ns fast; 0 slew or capacitance misses.
   [INFO FLW-1013] Round 1: 43 cells added, 75 changed or moved, 129 nets to route again.
   [INFO FLW-1010] Round 1 routed: hold 0.0865 ns fast, 0.2957 ns slow; setup 1.2871 ns slow, 3.6198 ns fast; 0 slew or capacitance misses.
   [INFO FLW-1013] Round 2: 0 cells added, 1 changed or moved, 2 nets to route again.
   [INFO FLW-1010] Round 2 routed: hold 0.1005 ns fast, 0.2957 ns slow; setup 1.2871 ns slow, 3.6198 ns fast; 0 slew or capacitance misses.

A cell that only changed its connections loses the wires of those pins
alone, so no clock net was routed again. The detailed router ended both
rounds without violations, and cured 8 antenna violations on the rerouted
nets with 9 jumpers. Sign-off's slack and electrical checks then passed on
the ECO's layout:

::

   PASS  electrical   19 of 19 items passed, 127 s
   PASS  slack        39 of 39 items passed, 127 s
   figures: period_ns=9.708 setup_slack_ns=1.295 hold_slack_ns=0.10075

.. list-table:: Sign-off figures before and after
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - rebuild-2
     - eco-1
   * - hold, fast corner, func and shift
     - +0.030 ns
     - +0.101 ns
   * - hold, typical corner
     - +0.089 ns
     - +0.173 ns
   * - hold, slow corner
     - +0.181 ns
     - +0.296 ns
   * - setup, slow corner, func
     - +1.295 ns
     - +1.295 ns
   * - setup, slow corner, shift
     - +18.791 ns
     - +18.791 ns
   * - fast-corner hold endpoints under 0.1 ns
     - 103
     - 0
   * - slew, capacitance, fanout
     - pass
     - pass
   * - placed cells without fill
     - 31,776
     - 31,819
   * - standard cell area without fill
     - 606,768 um2
     - 607,140 um2
   * - signal wire (router)
     - 2,524,964 um
     - 2,525,298 um

The worst hold path is now the mask input s_mask_tdata[13] at +0.101 ns, and
the 20 worst of both modes are port registers (9), scan shift (7), register
paths into the shifter (2) and the configuration handshake (2). The SRAM data
inputs start at +0.114 ns.

What was checked and what was not
=================================

``make equiv-final`` proved the ECO's routed netlist equal to the placed one,
and that equal to the RTL, with scan_en and test_mode at 0. The stage was run
once more on its own result, found nothing inside the margins and left the
layout unchanged. The DEF, netlist, SDC, SPEF and database that the flow's
report step then wrote were equal to the first ones, and the GDS differed
only in its time stamps.

A second sign-off run on the ECO's layout took every layout check: size,
structure, equivalence, rtl, crossings, placement, macros, grid, routing,
antenna, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions all passed. It left out the
function checks, so its goals check failed for want of the bench's update
cycles, which only the bench measures:

::

   PASS  drc          3 of 3 items passed, 1177 s
   PASS  lvs          10 of 10 items passed, 1256 s
   ERROR goals        2 of 3 items passed, 0 s
           error bench_update_cycles: this run measured no figure bench_update_cycles; ...
   figures: ... cell_area_um2=6.0714e+05 wire_length_um=2.5253e+06 power_mw=30.616 period_ns=9.708 setup_slack_ns=1.295 hold_slack_ns=0.10075

IR drop stayed at 0.044% (0.533 mV) and power at 30.6 mW. The project's
clock-tree and scan shift checks were not run on this layout here; they run
in the next whole ``make signoff``. The incremental
global route stored no congestion markers of its own, and its report only
repeats the base layout's single overflowed edge.

Run eco-2 on the closing layout
===============================

Run ``eco-2`` is the same stage on the closing layout, built at commit
9b11285 from the RTL of 1347d3c with the flow's new slew and load margins.
In that RTL the configuration and status transfer registers hold still while
their own side's reset is asserted. The stage took the fast-corner hold from +0.026 ns to +0.100 ns in
one round and left setup at +1.205 ns.

The layout before it
--------------------

The reset gating changed the netlist, and the first layout from it
(``fix-1``) routed at +0.911 ns of setup at the slow corner. Its worst path
ran from u_buffer_control.empty_b_q to
u_map_readout.gen_entry[1].stored_q[4] through an sg13g2_a22oi_1 that drove
0.19 pF at a 2.4 ns slew, 97% of the library's limit. The flow's repair had
no margin then, and a pin inside the limit was left as it was. The ECO took
fix-1's fast-corner hold from +0.086 ns to +0.100 ns in two rounds with 19
cells and did not change its setup.

The flow's repair now keeps slew inside 60% and load inside 80% of each
cell's limit (``SLEW_MARGIN`` 40, ``CAP_MARGIN`` 20). The same RTL then
routed at +1.205 ns. On that path the a22oi_1 (``_20997_``) now drives 3.5 fF
into a sg13g2_buf_2 that the repair put after it, and the path has
+2.880 ns on the ECO's extraction.

Before the margins, a setup margin of 1.05 ns for the ECO stage alone was
tried on fix-1's routed layout, to repair that path after routing. Its first
round added 720 cells, and a placed estimate of +0.956 ns turned into
-1.145 ns once the touched nets were routed again. After three rounds setup
stood at -1.667 ns with 11 slew or capacitance misses. That layout was
discarded, why the routed timing fell so far from the placed estimate was
not analysed, and the stage keeps a setup margin of 0. The slew and load
margins then went into the flow's settings. ``flow/config.mk`` was not yet an
input of the flow, so the first build after the change ran only the ECO
again. It is now an input of the whole flow, and a change of the settings
rebuilds the layout.

Repair
------

The stage found 108 endpoints under the 0.1 ns margin at the fast corner.
The 20 worst of them were stream port registers (10 of the mask beat and 5
of the vector slots), readout output ports (3) and scan shift paths (2), led
by s_vec_tdata[15] into u_vector_buffer.gen_slot[8].vector_q[15] at
+0.026 ns. The repair met them with 85 hold buffers and 12 resized cells,
and the routed and extracted layout read the same +0.100 ns as the placed
estimate, so one round was enough:

::

   [INFO FLW-1010] Routed layout: hold 0.0260 ns fast, 0.1781 ns slow; setup 1.2052 ns slow, 3.6627 ns fast; 0 slew or capacitance misses.
   [INFO FLW-1013] Round 1: 85 cells added, 100 changed or moved, 192 nets to route again.
   [INFO FLW-1010] Round 1 routed: hold 0.1003 ns fast, 0.2613 ns slow; setup 1.2052 ns slow, 3.6617 ns fast; 0 slew or capacitance misses.

The detailed router cleared the 20 Metal2 shorts and spacing violations of
its first pass in the second, and cured one antenna violation with a jumper.
Signal wire grew from 2,540,228 um to 2,540,777 um.

.. list-table:: Figures before and after eco-2
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - before, ECO stage
     - after, ECO stage
     - after, sign-off
   * - hold, fast corner, func and shift
     - +0.026 ns
     - +0.100 ns
     - +0.100 ns
   * - hold, typical corner
     - not timed
     - not timed
     - +0.164 ns
   * - hold, slow corner
     - +0.178 ns
     - +0.261 ns
     - +0.269 ns
   * - setup, slow corner, func
     - +1.205 ns
     - +1.205 ns
     - +1.225 ns
   * - setup, slow corner, shift
     - +19.330 ns
     - +19.330 ns
     - +19.358 ns
   * - slew and capacitance misses
     - 0
     - 0
     - pass
   * - placed cells without fill
     - 31,811
     - 31,896
     - 31,896
   * - standard cell area without fill
     - 608,833 um2
     - 609,544 um2
     - 609,544 um2
   * - signal wire (router)
     - 2,540,228 um
     - 2,540,777 um
     - 2,540,777 um

No sign-off run was made on the closing layout before the ECO, so the
table gives the stage's own figures for it, from its extraction and the
flow's final report. They do not cover the typical corner. On the ECO's
layout the stage's figures came within 0.1 ps of sign-off's hold at the fast
corner, 8 ps of its hold at the slow corner and 19 ps of its setup, and the
cell count and area were equal.

In the stage's after reports the 20 worst hold paths at the fast corner are
the same in both modes and all in the core clock's group:

.. list-table:: The 20 worst hold paths after eco-2, fast corner
   :header-rows: 1
   :widths: 40 10 50

   * - class
     - paths
     - worst
   * - scan shift into SCD pins
     - 8
     - +0.1008 ns, u_status_transfer.snapshot_q[57]
   * - status snapshot from the event counters
     - 6
     - +0.1003 ns, wait_count_q[11] into snapshot_q[11]
   * - output ports
     - 2
     - +0.1005 ns, m_map_tdata[32]
   * - port registers
     - 2
     - +0.1006 ns, s_mask_tdata[3] into u_mask_input.beat_data_q[3]
   * - register paths into the shifter
     - 2
     - +0.1010 ns, u_mask_input.mask_cycle4_q[30] into
       gen_lane[2].mask_element_q[6]

The APB clock's group starts at +0.1037 ns (pwdata[14] into a label
threshold) and the reset release checks at +0.406 ns.

What was checked and what was not
---------------------------------

Sign-off ran whole on a clean checkout of 9b11285, whose layout has the same
DEF as this one, and ended in ``SIGNOFF PASS`` with the kit's extra DRC
rules left out as at a release:

::

   PASS  electrical   19 of 19 items passed, 601 s
   PASS  slack        39 of 39 items passed, 610 s
   PASS  routing      6 of 6 items passed, 695 s
   PASS  lvs          10 of 10 items passed, 1281 s
   SIGNOFF PASS region_stabilizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6.0954e+05 wire_length_um=2.5408e+06 power_mw=30.816 period_ns=9.708 setup_slack_ns=1.2246 hold_slack_ns=0.10025 ...

Its equivalence check compared the netlists with scan_en and test_mode at
0. IR drop came out at 0.054% (0.651 mV) and power at 30.8 mW. The largest
clock-pin slew at the typical corner is 109 ps and the skew of the port
registers 0.150 ns, against 62 ps and 0.102 ns on route-2.

The same ``make signoff`` then ran the project's own checks on that layout.
The scan shift simulation passed on all 8 chains, the floorplan and scan
check on its 23 items, the four-state reset check of the synthesized netlist
on its 9 items, the clock-tree report on its 16 items and the TopMetal2
spacing check with no TopMetal2 shape. The routed netlist was proved equal to
the placed one, and that to the RTL, in functional mode. The macros' clock
pins arrive 0.43 to 0.56 ns before the registers' mean at the slow corner.
The hand-off views were written and checked, and each broken view failed as
it should.

The whole ``make signoff`` still failed in its last step, which runs the
sky130 reference's testbench. Its resets run stopped at the testbench's watchdog in both
simulators, and its other eleven runs passed, the workload at 4,019 cycles:

::

   BENCH FAIL: watchdog: run still going after 6000 us (57 maps read, 236527 mask beats taken) (run resets, cycle 480000, 6000000.0 ns)
   signoff: failed: sky130-bench

The failure was not analysed in this record, and until that run passes the
whole ``make signoff`` does not. The kit's extra DRC rules are not part of
this record. Nothing is left of fix-1's layout, so its figures above come
from the flow's and the ECO stage's logs of that run. No figure before the
ECO was measured by sign-off, and the typical corner before it was not timed
at all.
