===========
Release 1.7
===========

Release 1.7 mends three faults of the RTL against the specification and the
interface, bounds the reset ports' assertion with a check of its own, and
lays out all three layouts again. The faults, each found at the block's ports
on the RTL of release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - seen
     - mend
   * - WAIT_COUNT after the readout's last word
     - A first mask beat put on offer in the cycle after the edge that
       transfers the last word of its buffer's readout was counted in
       WAIT_COUNT and accepted one edge late, because "under readout" ended
       one edge after handed_final_q.
     - map_readout gives under_readout, which ends in the cycle in which
       handed_final_q is 1, and the top level forms target_under_readout
       from it.
   * - a first mask beat with tlast = 1
     - The update ran on, all 4,000 words were fused, swapped and read out,
       and MASK_ERRORS stayed 0, since the start path took the first beat
       without looking at tlast.
     - The start path raises the mask framing error with all its effects;
       the update starts and is aborted without a swap.
   * - the first status set after presetn
     - After 5 vector framing errors, presetn held 3 us and 15 more errors,
       VECTOR_ERRORS read 0 and then 5 with STATUS_VALID 1, since presetn
       clears only the pclk side and the clk side's request carried a
       snapshot from before the release.
     - A request that the synchronizer shows at the second pclk edge after
       the release is acknowledged without a load.

The directed testbench (tests/directed, ``make unit-directed``) checks the
three at the ports at both grades' periods, and each of the three patches
under tests/cases that puts one fault back fails it with its own message
(``make unit-directed-fault``), in CI:

::

   PASS unit_directed  clk at 9.708 ns: 23 sections passed
   PASS unit_directed  clk at 8.333 ns: 23 sections passed
   PASS wait_past_readout  readout_active.patch fails +test=wait_boundary: exit 1
       directed: wait_boundary after the last word: WAIT_COUNT reads 1, expected 0
   PASS first_beat_tlast  first_beat_unchecked.patch fails +test=first_beat_tlast: exit 1
       directed: first_beat_tlast: MASK_ERRORS reads 0, expected 1
   PASS status_after_presetn  first_request_loaded.patch fails +test=status_presetn: exit 1
       directed: status_presetn offset 0: VECTOR_ERRORS reads 5 after presetn, expected 0 until the first status set and then 20

Reset assertion
===============

The constraints bound rst_n and presetn by one period of their clocks, but in
the functional mode each reaches only the two flops of its own synchronizer
as a timed endpoint. Every other register is cleared through the second
stage's clear arc, which static timing leaves out. ``make reset-bound`` now
times the falling edge of each port on the layout's hand-off SDF at slow and
fast, with the clear arcs, to the output of every register that it clears
and to every output port that it reaches (specification, Verification, Reset
assertion). ``make reset-bound-fault`` delays the wire into s_vec_tready's
reset pin by one period in a copy of the slow SDF, and the check names that
register and port at both grades.

Its first run failed on every layout for another reason: the hand-off SDF
gave every register's RESET_B-to-Q arc 0 ns (5,742 arcs in the release
layout), because write_sdf leaves clear and preset arcs out unless they are
enabled. flow/write_sdf.tcl now enables them. The simulation with delays had
cleared every register at once, and its reset arrival table missed the
synchronizers' own clear arcs.

With the arcs written, every layout met one period, but the simulation with
delays failed the release layout's first reset at 120 MHz and the slow
corner:

::

   RESET rst_n asserted at 43.850 ns
   BENCH FAIL: stream control output unknown: s_mask_tready x s_vec_tready x m_map_tvalid x (run reset_edges, cycle 5, 48.0 ns)

The testbench asserts rst_n at a falling clk edge and wants the stream
readies and m_map_tvalid at 0 at the next rising edge, half a period later.
The check now holds those outputs, and pready for presetn, to half a period,
and failed the same layout:

::

   FAIL reset_bound  region_stabilizer slow_1p08V_125C rst_n 120: port s_mask_tready at 4.394 ns, 0.228 ns past 4.167 ns, 0.5 of the period
   FAIL reset_bound  region_stabilizer slow_1p08V_125C rst_n 120: port s_vec_tready at 4.509 ns, 0.342 ns past 4.167 ns, 0.5 of the period
   FAIL reset_bound  region_stabilizer slow_1p08V_125C rst_n 120: port m_map_tvalid at 4.208 ns, 0.041 ns past 4.167 ns, 0.5 of the period

The memory derivative already aimed its flow at this (release 1.6). Its
constraints became every layout's (constraints/layout.sdc): rst_n to the
synchronizer 1.2 ns, the synchronizer's second stage to the three registers
1.7 ns. The release and compact layouts' capture script also starts the
three registers with twice the drive.

Layout runs
===========

Setup is the ECO stage's worst slack in the func mode at the slow corner and
120 MHz, hold its worst at the fast corner, both on the flow's own
extraction with the functional constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - run
     - RTL
     - release, compact, memory (DEF, setup, hold)
     - outcome
   * - relayout-1.7a
     - 2dcc07c
     - 5b23bca7 +0.255 +0.110; 57ab6bc6 +0.325 +0.111; 9bb47306 +0.108
       +0.111
     - The release layout's readies fell 4.39 to 4.51 ns after rst_n. The
       memory derivative's timing model missed the block's clock to output
       by 7 ps on scan_out[4] and scan_out[5] at the slow corner (4.994 and
       5.060 ns against 4.987 and 5.053 ns).
   * - m512-wire-1.7
     - 2dcc07c
     - memory derivative only, +0.373 +0.110
     - repair_design -max_wire_length 800 before timing repair, for the
       3 mm scan-out wires with 1 ns slews. The model still missed by 7 ps
       (scan_out[6], scan_out[4]); not kept.
   * - relayout-1.7b
     - 2dcc07c
     - 0b8f0b73 +0.279 +0.111; f7e57b45 +0.332 +0.110; 9bb47306 again
     - Reset assertion met, readies 3.52 to 3.72 ns in the release layout.
       Sign-off's crossing check then failed the memory derivative at both
       levels (below).
   * - keep-1.7
     - 2dcc07c and a keep on the reset bypass mux
     - -0.032 +0.110; -0.089 +0.111; stopped
     - Not kept (below).
   * - relayout-1.7
     - bd85751
     - 17940244 +0.271 +0.110; 043054df +0.196 +0.111; 5271493b +0.588
       +0.111
     - The layouts of the release. The memory derivative's capture script
       needed the change below first.

The crossing check of relayout-1.7b's memory derivative read:

::

   FAIL  crossings    5 of 6 items passed
           fail reset/rst_n: rst_n reaches u_status_transfer.u_cg_snapshot.u_icg.GATE, which is no flip-flop, rst_n to u_status_transfer.request_q: stage 1 of 2 (u_status_transfer.request_q) must feed one flip-flop of its own clock and nothing else, ...

The status snapshot's take was rst_n & ~request_q & ~acknowledge_synced, with
rst_n the core reset after the synchronizer and the scan bypass mux. The
derivative's synthesis had merged the bypass mux into that logic
(nor2b with the rst_n port on B_N), so the port reached request_q's D input
and the clock gate's GATE around the synchronizer. The release netlist kept
the port behind an a22oi with test_mode, which the check could block. A keep
attribute on the mux's output kept the port off the logic, but the layout's
repair then strung 15 buf_16 on the reset tree (2.41 ns from the
synchronizer to m_map_tvalid's reset pin against the flow's 1.7 ns) and left
setup at -0.032 and -0.089 ns in the release and compact layouts. The RTL now
holds take low in reset with a register that the reset clears (running_q),
so the reset net feeds only reset pins.

That netlist stopped the memory derivative's capture script at global
placement ("Bit 7 of bank 0a reaches 0 flops from both macros, not one
capture register", then bit 23): synthesis had put inverter pairs on some
read ports and built some read mux bits one gate deeper. The script now takes
inverter pairs out like buffers (70 cells) and follows each bit through four
gates.

The memory derivative's timing model of relayout-1.7 then met the block
within 5 ps on every port but scan_out[2] in the shift mode at the slow
corner, 4.573 ns on the model against 4.568 ns on the block, which the check
failed through floating-point noise (0.0050000000000008). The check compares
in whole picoseconds now, its figures' resolution.

Global routing ended 1 track over the adjusted capacity in the release
layout, 1 in the compact derivative and 116 on 91 gcell edges in the memory
derivative (release 1.6: 72), all within the raw capacity; 76 of the
derivative's reported edges lie along the west edge below the stream pins.
Detailed routing left no violation in any layout.

Sign-off
========

``record-1.7`` ran ``signoff run --record`` at each of the six levels, each in
a clone of 79cf7a1 of its own that shared one build, and every level passed
its 30 checks (record not applicable). runs/signoff.csv holds their figures.

::

   SIGNOFF PASS region_stabilizer-120: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_compact-120: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_m512-120: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS region_stabilizer_m512: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Figures of record-1.7 against release 1.6 (sign-off's report of each level)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure, 1.6 to 1.7
     - release layout
     - compact derivative
     - memory derivative
   * - setup, slow, func, 120 MHz (ns)
     - +0.123 to +0.329
     - +0.322 to +0.278
     - +0.388 to +0.657
   * - setup, slow, func, 103 MHz (ns)
     - +1.498 to +1.704
     - +1.697 to +1.653
     - +1.763 to +2.032
   * - setup, slow, shift (ns)
     - +18.628 to +19.253
     - +18.324 to +18.984
     - +19.345 to +18.526
   * - hold, fast (ns)
     - +0.109 to +0.108
     - +0.108 to +0.106
     - +0.109 to +0.105
   * - energy per cycle at 120 MHz, typical (pJ)
     - 214.1 to 216.1
     - 209.6 to 211.8
     - 202.4 to 200.7
   * - energy per cycle at 103 MHz, typical (pJ)
     - 214.5 to 216.6
     - 210.0 to 212.3
     - 202.8 to 201.1
   * - every macro access counted, 120 MHz (pJ)
     - 340.7 to 342.7
     - 336.2 to 338.4
     - 298.1 to 296.5
   * - IR drop, worst rail, 120 MHz
     - 0.055% to 0.066%
     - 0.084% to 0.053%
     - 0.104% to 0.060%
   * - placed cells
     - 32,102 to 32,190
     - 32,502 to 32,282
     - 36,621 to 36,067
   * - cell area (um2)
     - 614,258 to 617,876
     - 615,080 to 615,328
     - 648,459 to 646,111

Worst setup paths at 120 MHz: the release layout's is an SRAM read
(u_pair0.u_bank_b.u_macro/A_DOUT[13] to u_pair0.capture_b_q[13]), the compact
derivative's the lane datapath (gen_lane[3].u_lane.stage3_mask[11] to
fused[11]) and the memory derivative's a stream input (s_vec_tuser[0] to a
vector slot's clock gate). Coverage is 100% of lines and 99.5% of branches at
every level, the one branch left being the scan bypass of reset_sync. The
mutant score is 90% and 75% at 103 MHz and 93.3% and 75% at 120 MHz, with the
same surviving mutants as release 1.6. In the release and compact layouts'
draw two of them have new numbers: the inverted slot clock is 11 (12 before)
and the configuration synchronizer's first stage without reset is 12 (13
before).

The reset assertion at the slow corner (``make reset-bound``), the latest
arrival after rst_n:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - output
     - release layout
     - compact derivative
     - memory derivative
   * - s_mask_tready (ns)
     - 3.124
     - 2.662
     - 3.355
   * - s_vec_tready (ns)
     - 3.132
     - 2.572
     - 3.188
   * - m_map_tvalid (ns)
     - 3.264
     - 2.200
     - 2.579
   * - worst cleared register or port (ns)
     - 5.741 (scan_out[6])
     - 4.184
     - 4.289 (scan_out[6])

The flow's aims in constraints/layout.sdc are missed in the flow's own
static timing without the clear arcs, by up to 0.77 ns (release layout,
synchronizer to m_map_tvalid's reset pin against 1.7 ns), 0.21 ns (compact)
and 0.38 ns (memory derivative). The check above judges the outcome.

Release run
===========

Run ``release-1.7`` is ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean checkout of da18cd4, the release commit, with an empty HOME and
``build/`` linked to an empty cache folder. It started at 06:59 and ended at
08:47 UTC, 108 minutes on the machine's 15 cores, the last 43 minutes of it
beside a CI run of the same commit. It rebuilt the three layouts DEF for DEF
(17940244, 043054df and 5271493b), and every level passed with the release
bars, the committed views equal to the built ones (rebuilt, 16 of 16) and
every figure equal to runs/signoff.csv (record):

::

   SIGNOFF PASS region_stabilizer_compact-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_m512-120: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_compact: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS region_stabilizer_m512: 31 passed; not applicable: frozen, levels, faults
   signoff: region_stabilizer_compact: 13 steps, failed: none
   signoff: region_stabilizer_m512: 13 steps, failed: none
   signoff: region_stabilizer: 18 steps, failed: none
   signoff: 44 passed, 0 failed

.. list-table:: Own checks of release-1.7
   :header-rows: 1
   :widths: 19 27 27 27

   * - step
     - release layout
     - compact derivative
     - memory derivative
   * - hand-off views
     - written and checked, models within 0.003 ns of the block
     - the same, within 0.002 ns
     - the same, within 0.005 ns
   * - outputs that drive nothing
     - 312, all of spare cells
     - 312, all of spare cells
     - 312, all of spare cells
   * - pins
     - the 249 signal pins equal flow/pins_frozen.tcl
     - equal flow/compact/pins_frozen.tcl
     - equal flow/pins_frozen.tcl
   * - reset bound
     - passed at slow and fast, both grades
     - passed
     - passed
   * - scan shift
     - 8 chains (689 x 3, 688 x 4, 898), 0 mismatches
     - the same lengths, 0 mismatches
     - 8 chains (690 x 4, 689 x 3, 898), 0 mismatches
   * - floorplan and scan
     - passed, utilization 52.9% on the L
     - passed, 69.2%
     - passed with the bank checks, 59.4%
   * - four-state reset
     - 9 of 9 on the synthesized and on the routed netlist
     - 9 of 9 on the routed netlist
     - 9 of 9 on its synthesized and on its routed netlist
   * - equivalence
     - the routed netlist equals the RTL through the placed one
     - the same
     - the same, against its own RTL list
   * - clock trees
     - 16 of 16, macros 0.50 to 0.55 ns ahead of the register mean
     - 16 of 16, 0.50 to 0.60 ns
     - 32 of 32, 0.45 to 0.54 ns
   * - TopMetal2
     - no TopMetal2 shape
     - the same
     - the same
   * - simulation with delays
     - 60 of 60 runs, 6,573 violations excused by rule, none other
     - 60 of 60, 6,237 excused
     - 60 of 60, 6,216 excused

Once, on the release layout: the unloaded check's broken input, the mutant
proofs (frame_drop and select_valid, each equal under its input rule and
different without it), the sky130 reference (12 runs in each of two
simulators, 4,019 update cycles at 12.5 ns), the simulation with delays on
its three broken inputs, and the reset bound on a late clear of
s_vec_tready's register, each failing as it must.

Not run in this run: the kit's extra DRC rules, which make signoff leaves
out. They ran afterwards on the same three layouts and found 0 markers in
each (run record Extra DRC rules, run ``extra-drc-17``). Crosstalk is not analysed in any layout.
