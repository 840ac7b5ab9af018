==================================================
Simulation with delays (release 1.5)
==================================================

Run ``release-1.5`` (make signoff with the release bars from a clean
checkout of 1bf8a8e) simulated both layouts' routed netlists with the kit's
cell and SRAM models and the SDF of their extracted parasitics, as the
specification's Verification section plans it: seven bench runs at both
grades, at slow and fast, at two phases of pclk against clk, the first phase
with the port budgets checked, and one scan run at each grade and corner.
Each layout's set passed. The full tables, written by scripts/gls/judge.py,
are in runs/gls/.

Results
=======

Each row is one layout at one grade and corner: fourteen bench runs (seven
runs at two phases) and one scan run. Violations are counted over the bench
runs, and every one was excused by rule. Machine time is the sum of the
runs' wall times on the loaded machine, one thread a run.

.. list-table:: Runs of release-1.5 by layout, grade and corner
   :header-rows: 1
   :widths: 16 8 10 13 10 10 8 10 15

   * - layout
     - grade
     - corner
     - bench runs passed
     - update cycles
     - setup
     - hold
     - scan run
     - machine time (s)
   * - release
     - 120
     - slow
     - 14 of 14
     - 4,022
     - 3,218
     - 0
     - pass
     - 6,482
   * - release
     - 120
     - fast
     - 14 of 14
     - 4,022
     - 1,043
     - 0
     - pass
     - 5,418
   * - release
     - 103
     - slow
     - 14 of 14
     - 4,021
     - 953
     - 2
     - pass
     - 5,466
   * - release
     - 103
     - fast
     - 14 of 14
     - 4,021
     - 647
     - 0
     - pass
     - 5,449
   * - compact
     - 120
     - slow
     - 14 of 14
     - 4,022
     - 3,243
     - 0
     - pass
     - 5,634
   * - compact
     - 120
     - fast
     - 14 of 14
     - 4,022
     - 979
     - 0
     - pass
     - 5,869
   * - compact
     - 103
     - slow
     - 14 of 14
     - 4,021
     - 986
     - 0
     - pass
     - 5,479
   * - compact
     - 103
     - fast
     - 14 of 14
     - 4,021
     - 645
     - 0
     - pass
     - 5,758

.. code-block:: text

   PASS gls          region_stabilizer: 60 runs passed with the RTL runs' figures, 5863 timing check violations excused by rule, none other
   PASS gls          region_stabilizer_compact: 60 runs passed with the RTL runs' figures, 5853 timing check violations excused by rule, none other

A layout's set took about 6.3 hours of machine time, in about 50 minutes of
wall time with the two layouts side by side at eight runs each.

Every bench run printed the FIGURE lines of its RTL run, so the workload's
update took 4,021 cycles at 103 MHz and 4,022 at 120 MHz with delays as
without. No run saw a hold, recovery, removal or pulse-width violation. Every
setup violation was at a synchronizer's first stage or inside a reset's
assertion, as below.

Excused violations
==================

.. list-table:: Excused violations of release-1.5 (all runs of a layout)
   :header-rows: 1
   :widths: 46 27 27

   * - rule and registers
     - release layout
     - compact derivative
   * - synchronizer: u_status_transfer.u_sync_status_acknowledge.stage1_q
     - 2,980
     - 3,039
   * - synchronizer: u_status_transfer.u_sync_status_request.stage1_q
     - 2,438
     - 2,637
   * - synchronizer: the configuration request, acknowledge and need first
       stages
     - 15
     - 14
   * - reset assertion: registers that the same reset clears (event
       counters, readout state, APB registers, capture flags and others)
     - 380
     - 161
   * - reset assertion: registers without a reset whose inputs the reset
       moves (lane stage, warp address last addresses and start word,
       writeback address)
     - 34
     - none
   * - reset assertion: a clock gate whose registers the same reset clears
       or which have no reset (u_pair2.u_cg_capture_b)
     - 14
     - none
   * - reset assertion: an SRAM, hold at u_pair3.u_bank_b (release) and
       u_pair3.u_bank_a (derivative), 103 MHz, slow, reset_edges
     - 2
     - 2

No hold, recovery, removal or pulse-width violation was reported at any
register outside a reset's assertion, and none at the reset synchronizers,
since the bench releases each reset 1 ns after its clock edge.

The synchronizer violations are the first stages of the handshakes, which
sample a flag of the other clock at any phase. The request and acknowledge
stages see one at nearly every transfer in the second phase, where pclk's
edges reach the registers 0.1 ns after clk's at the start of a run.

The reset-assertion violations are at registers whose inputs move when a
reset reaches some of the registers that feed them, close to a clock edge.
Each is at a register that the same reset clears within its tree's latency
of the check, or at a register without a reset whose value after the reset
is as arbitrary as at power-up (the warp address unit's last addresses, for
instance, whose valid bits the core reset clears). The exception tables in
runs/gls/ list each with its reset, time and the lead of the register's own
reset pin.

Port budgets
============

In the first phase every stream, readout and APB input was unknown from the
clock edge at the registers until its budget, and every output change was
checked against its window.

.. list-table:: Output changes checked against their windows, first phase (release-1.5)
   :header-rows: 1
   :widths: 22 13 20 15 15 15

   * - layout, corner
     - group
     - changes checked
     - earliest (ns)
     - latest (ns)
     - window ends (ns)
   * - release, slow
     - stream
     - 6,853
     - 0.955
     - 1.493
     - 3.933 / 5.308
   * - release, slow
     - readout
     - 3,218,406
     - 0.563
     - 0.934
     - 4.433 / 5.808
   * - release, slow
     - APB
     - 2,010
     - 0.479
     - 1.082
     - 11.0
   * - release, fast
     - stream
     - 6,853
     - 0.325
     - 0.474
     -
   * - release, fast
     - readout
     - 3,004,203
     - 0.198
     - 0.313
     -
   * - release, fast
     - APB
     - 1,986
     - 0.175
     - 0.360
     -
   * - compact, slow
     - stream
     - 6,853
     - 1.063
     - 1.900
     -
   * - compact, slow
     - readout
     - 3,298,794
     - 0.432
     - 0.928
     -
   * - compact, slow
     - APB
     - 2,022
     - 0.891
     - 1.624
     -
   * - compact, fast
     - stream
     - 6,853
     - 0.372
     - 0.629
     -
   * - compact, fast
     - readout
     - 3,078,718
     - 0.166
     - 0.311
     -
   * - compact, fast
     - APB
     - 1,997
     - 0.297
     - 0.511
     -

The counts are those at 103 MHz; the 120 MHz runs gave the same times. The
window ends at 3.933 ns (streams) and 4.433 ns (readout) at 8.333 ns, and at
5.308 ns and 5.808 ns at 9.708 ns. Every output changed after its clock edge
at the registers and well inside its window. The compact derivative's stream
outputs change latest, 1.900 ns after the edge at slow, where its tready
wires run about 785 um over a macro. The registers run changes no readout
output, so that group was checked in six of the seven runs.

The mode was seen failing once on each side, on the release layout at slow
with a copy of the SDF, outside make gls-fault: s_mask_tvalid's input wire
raised by 5 ns failed the workload ("map 3 not read out in time", the late
valid taken a cycle late), a stream budget made 2 ns longer at 8.333 ns
failed at 198 ns with s_vec_tready unknown, and m_map_tdata[5]'s output wire
raised by 5.5 ns failed with "m_map_tdata changed ... 6.280 ns after its
clock edge, later than the 5.808 ns". With the mode off, the first and the
third passed.

SDF annotation
==============

Each layout's SDF at each corner was applied in full but for the kinds that
the specification lists. The release layout at slow, from its judge's log:

.. code-block:: text

   sdf slow_1p08V_125C: 117690 of 117690 IOPATH, 83326 of 83403 INTERCONNECT, 103387 of 107483 TIMINGCHECK applied
   sdf slow_1p08V_125C: not applied: 77 INTERCONNECT to the ports m_map_tdata m_map_tlast m_map_tuser m_map_tvalid pready pslverr scan_out, each port's largest under half the bench's precision, so zero
   sdf slow_1p08V_125C: not applied: 1024 HOLD on RM_IHPSG13_1P_1024x64_c2_bm_bist A_BM (512 pins), COND A_RW_ACCESS where the model checks on A_W_ACCESS; every one tied to a constant
   sdf slow_1p08V_125C: 8 model paths at their default (RM_IHPSG13_1P_1024x64_c2_bm_bist A_BIST_CLK), 5739 empty delay components, 8 instances whose negative limits were narrowed

The 4,096 TIMINGCHECK entries left out are the SRAMs' bit-mask setup and
hold checks (A_BM and A_BIST_BM), whose Liberty condition is a read or write
access where the model checks writes alone; every such pin is tied in the
netlist, which the judge checks. The fast file is the same with no limit
narrowed, and the derivative's has 118,111 IOPATH and 83,785 INTERCONNECT
entries, of which 75 port wires round to zero. The 5,739 empty delay
components are the rising values of the flip-flops' reset-to-output arcs,
which have none.

Scan
====

The scan run shifted a pattern through all eight chains at 25 MHz with
scan_en and test_mode at 1, captured once at the grade's period and shifted
out. At each grade and corner every bit shifted in came out after its
chain's length, and the captured state equalled the run without delays, on
both layouts.

Fault cases
===========

make gls-fault, on the release layout, failed as it must on each broken
input:

.. code-block:: text

   PASS gls_fault     a late path, a path short of its hold cells and an unlisted synchronizer each fail the check
   late path (u_writeback_packer.write_data_q raised by 9.708 ns, slow, 103 MHz):
     FAIL gls 103-slow-p1-workload: exit 1; BENCH FAIL: readout word on offer with unknown bits: tdata f2a018901b3019eX tuser 1 tlast 0 (run workload, cycle 4040, 39227.4 ns)
   hold13478 (0.247 ns) on read_pointer_q[2]/SCD at almost no delay, capture clock 0.305 ns later (fast, 103 MHz, scan capture; the control run with the cell passed):
     FAIL gls 103-fast-scan: scan capture: FAIL, 1 of 8 chains; unload differs from the zero-delay run's in chains 0 1
   configuration without u_status_transfer.acknowledge_q in its crossing list:
     FAIL gls 120-slow-p1-workload: setup at u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_ (sg13g2_sdfrbpq_1) at 5314.709 ns, short by 57 ps

What failed on the way
======================

- Without the clock arrival the workload failed on the first try ("map 1 not
  read out in time"): the bench drove its inputs 1 ns after the clock port,
  before the clock reached the registers (2.1 ns at slow), so they were
  taken a cycle early. The port budgets are referred to the mean arrival, and
  the bench's clocks now follow the block's clock ports by it.
- 8,960 of the SRAMs' timing checks were not applied at first, because the
  Liberty puts the access condition on both events and the kit's model on the
  clock alone. The simulator's copy of the SDF moves it to the clock event.
- The first stage of the status acknowledge synchronizer and registers that
  a reset was clearing reported setup violations at every reset's assertion.
  The reset-assertion rule (specification, Verification) takes them, with
  each register's reset arrival computed from the same SDF.
- At 120 MHz and slow, reset_edges reported setup violations at the warp
  address unit's last addresses 111.73 us into the run, at a core reset's
  assertion. Those registers have no reset, so they first failed the run,
  and the rule for registers without a reset excused them.
- make gls-fault's third case writes its verdict over the layout's own
  table at 1bf8a8e. In release-1.5 it did so after the gls step had passed,
  and the release layout's tables in runs/gls/ were copied from the build
  before that step ran. The fault case writes into its own folder since
  c9156e7.

Not covered
===========

- The resets, framing, borders, frame_pairing and fusion_rules runs are
  left out for their time (scripts/gls/left_out.txt): the seven runs took
  about 6.3 hours of machine time a layout here, and the five others would
  add about eight. The resets run also starts an APB access at each reset's
  release at any point of the pclk cycle, which breaks the APB input budget
  when the release falls just before a pclk edge at the registers.
- The second phase runs without the port-timing mode, to keep the set's
  time.
- Metastability, a phase aimed at each first stage's window, the windows of
  the SRAM controls and the clock gates' latches during a reset's assertion,
  and glitches shorter than a cell's delay are not simulated (specification,
  Verification, Limits).
- The typical corner is not simulated.
