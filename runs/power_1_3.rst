==============================
Power recovery (release 1.3)
==============================

Release 1.2 took 31.1 mW at 103 MHz and 36.1 mW at 120 MHz on the
testbench's workload, 301 pJ per core clock cycle at either grade (sign-off's
power check of the release 1.2 layout in run ``release-1.2``: typical corner,
the workload's activity on the final netlist, extracted parasitics). Release
1.3 takes 22.10 mW and 25.69 mW, 214.5 and 214.1 pJ per cycle
(``record-1.3``), against a limit of 270 pJ. Two RTL changes did it, each
measured on its own layout at both grades. The layout flow was not changed
for power.

Every breakdown below comes from ``make power-breakdown`` on a sign-off run's
own outputs. The clock network there holds the clock-tree buffers, the clock
gates and the part of each register's internal power that its clock pin
draws (the register with its other pins at zero toggles), so the registers'
row keeps only their data-driven power. Cells that no name places in a unit
go to the units whose registers their outputs reach first, split evenly
where they reach several (0.85 mW of release 1.2's 31.1 at 103 MHz).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - content
     - layout
   * - ``release-1.2``
     - release 1.2, tag v1.2 (77cf3d0): the 1.1 layout with the metal-only
       ECO; its sign-off runs at both grades
     - setup +0.226 ns at 120 MHz, hold +0.0998 ns
   * - ``power-fetch``
     - the fetch reads alone: commit 615b443 with mask_input, writeback,
       readout and event counters as at 1bdef1d and the warp address unit's
       gate taken out; ``make final`` and sign-off's power check at each grade
     - flow's ECO stage: setup +0.111 ns at 120 MHz, hold +0.100 ns
   * - ``power-1``
     - commit 615b443, both changes; ``make final`` and a whole sign-off at
       120 MHz
     - setup +0.198 ns, hold +0.100 ns (sign-off); every check passed but
       the record. The flow had placed the pins afresh
   * - ``record-1.3``
     - commit ec2303e: both changes, every signal pin held at its 1.2
       place, the ECO stage's hold margin; sign-off at both grades with
       --record
     - setup +0.123 ns at 120 MHz and +1.498 ns at 103 MHz, hold +0.109 ns

At detailed placement, before routing, the final RTL had 120 MHz setup at
+0.047 ns with the flow's placement estimates (``make timing``), where the
release 1.2 netlist had -0.282 ns at the same stage before the flow's later
repairs, so the change went on to routing.

The full tables of each breakdown, with every clock gate, are in runs/power/,
written by ``make power-breakdown``: release_1_2_103.rst and
release_1_2_120.rst from the sign-off runs of ``release-1.2``,
fetch_only_103.rst and fetch_only_120.rst from ``power-fetch``, and
release_1_3_103.rst and release_1_3_120.rst from ``record-1.3``.

By group
========

Power in mW at each grade: release 1.2, the fetch reads alone, and both
changes.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - group
     - 103, 1.2
     - 103, fetch
     - 103, 1.3
     - 120, 1.2
     - 120, fetch
     - 120, 1.3
   * - macros
     - 11.47
     - 5.10
     - 5.10
     - 13.36
     - 5.94
     - 5.94
   * - clock network
     - 12.10
     - 11.51
     - 9.97
     - 14.05
     - 13.36
     - 11.57
   * - registers
     - 3.47
     - 3.46
     - 3.08
     - 4.04
     - 4.03
     - 3.58
   * - combinational logic
     - 4.02
     - 4.04
     - 3.95
     - 4.68
     - 4.71
     - 4.60
   * - total
     - 31.06
     - 24.12
     - 22.10
     - 36.12
     - 28.04
     - 25.69

The macros' power fell with the fetch reads and the clock network's with the
gates. The registers' data power fell by 0.39 mW at 103 MHz, since a stopped
register no longer takes new data, and the logic's stayed within 0.1 mW,
since the same work is done in the same cycles. In sign-off's own groups the clock
buffers and gates went from 5.12 to 4.38 mW at 103 MHz and the
sequential cells from 10.45 to 8.66 mW.

By unit
=======

Total power of each unit in mW, in the same columns. The bank pairs hold
their macros and capture registers, and each lane's row holds its own
registers and logic.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - unit
     - 103, 1.2
     - 103, fetch
     - 103, 1.3
     - 120, 1.2
     - 120, fetch
     - 120, 1.3
   * - mask input
     - 2.07
     - 2.04
     - 1.16
     - 2.42
     - 2.37
     - 1.35
   * - vector buffer
     - 0.69
     - 0.67
     - 0.70
     - 0.81
     - 0.79
     - 0.81
   * - warp address
     - 0.73
     - 0.99
     - 0.70
     - 0.85
     - 1.15
     - 0.81
   * - bank pair 0
     - 3.40
     - 1.76
     - 1.72
     - 3.96
     - 2.05
     - 2.00
   * - bank pair 1
     - 3.38
     - 1.74
     - 1.70
     - 3.93
     - 2.02
     - 1.97
   * - bank pair 2
     - 3.44
     - 1.75
     - 1.75
     - 4.01
     - 2.04
     - 2.04
   * - bank pair 3
     - 3.55
     - 1.95
     - 1.94
     - 4.13
     - 2.27
     - 2.25
   * - window shifter
     - 2.46
     - 2.25
     - 2.27
     - 2.87
     - 2.62
     - 2.64
   * - lane 0
     - 1.43
     - 1.42
     - 1.40
     - 1.66
     - 1.65
     - 1.63
   * - lane 1
     - 1.41
     - 1.38
     - 1.41
     - 1.65
     - 1.61
     - 1.65
   * - lane 2
     - 1.38
     - 1.36
     - 1.44
     - 1.61
     - 1.59
     - 1.68
   * - lane 3
     - 1.41
     - 1.39
     - 1.47
     - 1.64
     - 1.62
     - 1.72
   * - writeback packer
     - 0.57
     - 0.56
     - 0.45
     - 0.66
     - 0.65
     - 0.52
   * - buffer control
     - 0.02
     - 0.02
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - readout
     - 1.91
     - 1.69
     - 1.53
     - 2.22
     - 1.97
     - 1.78
   * - APB registers
     - 0.15
     - 0.20
     - 0.15
     - 0.15
     - 0.20
     - 0.15
   * - configuration transfer
     - 0.06
     - 0.05
     - 0.06
     - 0.07
     - 0.06
     - 0.06
   * - status transfer
     - 0.09
     - 0.10
     - 0.09
     - 0.11
     - 0.11
     - 0.11
   * - event counters
     - 0.46
     - 0.44
     - 0.02
     - 0.54
     - 0.51
     - 0.02
   * - core reset synchronizer
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - APB reset synchronizer
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - spare cells
     - 0.15
     - 0.13
     - 0.16
     - 0.17
     - 0.15
     - 0.19
   * - clock tree, shared
     - 2.26
     - 2.20
     - 1.93
     - 2.62
     - 2.55
     - 2.24
   * - top-level glue
     - 0.03
     - 0.02
     - 0.02
     - 0.03
     - 0.03
     - 0.02

What each change gave
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - change
     - 103 MHz
     - 120 MHz
     - where
   * - fetch reads: only needed words, none outside the map or from an
       empty front buffer
     - -6.93 mW
     - -8.08 mW
     - macros, capture registers' clock
   * - clock gates on data registers: mask input, warp address,
       writeback, readout, status counters
     - -2.02 mW
     - -2.35 mW
     - clock network of those units, shared clock tree

Macro accesses
==============

``make access-counts`` counts every macro access of the workload run at the
macros' pins, and computes from the specification's formulas and the vectors
seen on the port the fewest fetch reads that the algorithm needs: each
distinct window word inside the map once per update, none from an empty
front buffer. Release 1.2 is counted on commit 1bdef1d, whose fetch is that
of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - accesses in five frames
     - release 1.2
     - release 1.3
     - fewest needed
   * - fetch reads
     - 80,000
     - 33,276
     - 15,992
   * - writes
     - 20,000
     - 20,000
     - 20,000
   * - readout reads
     - 20,000
     - 20,000
     - 20,000

Per frame, release 1.2 read all four banks on every beat, 16,000 reads,
also in frame 1, whose front buffer is empty. Release 1.3 reads none in
frame 1 and 8,272 to 8,344 in frames 2 to 5, which is exactly the count of
a bank re-reading only when its address changes (the counter's own
computation). The floor of about 4,000 a frame would need every word kept
for a whole update. Writes and readout reads were at their minimum already.

Sign-off computes a macro's power from the probabilities of A_MEN, A_WEN and
A_REN as if they were independent. Bank pair 0's macro of buffer A had A_MEN
at 0.396 and A_REN at 0.347 in release 1.2, and 0.396 x 0.951 x 0.347 x
91.8 pJ x 103 MHz gives 1.24 mW for its reads (1.46 of its 1.60 mW with the
write terms), against 3.28 mW for 0.347 reads a cycle at 91.8 pJ each. The macro figure therefore
falls with about the square of the read rate: it went from 11.48 to
5.10 mW at 103 MHz, while one Liberty read energy for each read would
give 23.4 mW before and 12.5 mW after. The goal is judged on sign-off's
figure.

Clock gating
============

The share of registers behind a clock gate went from 84.5% to 95.5% (5,479
of 5,739, the new fetch registers included). The units that changed:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - unit
     - registers, 1.2
     - behind a gate, 1.2
     - registers, 1.3
     - behind a gate, 1.3
   * - mask input
     - 273
     - 0
     - 273
     - 246
   * - warp address
     - 131
     - 0
     - 179
     - 171
   * - writeback packer
     - 103
     - 0
     - 103
     - 84
   * - readout
     - 667
     - 536
     - 667
     - 626
   * - event counters
     - 80
     - 0
     - 80
     - 80
   * - bank pairs, each
     - 131
     - 128
     - 132
     - 128

The registers left on the free clock are the valid bits and every other
control register, the reset synchronizers, buffer control and the 26 spare
flops. The capture registers' gates follow the reads, so their gated clock
fell with the fetch reads: at 103 MHz pair 0's macro A gate ran 34.7% of the
cycles in release 1.2 and 15.2% in 1.3.

The five new gates' enable duty over the workload:

=========================================== ============ ============= ===============
gate                                        registers    enable at 103 enable at 120
=========================================== ============ ============= ===============
u_mask_input.u_cg_pipe                      246          49.6%         49.6%
u_warp_address.u_cg_pipe                    171          49.6%         49.6%
u_writeback_packer.u_cg_pipe                84           49.6%         49.6%
u_map_readout.u_cg_pipe                     90           49.6%         49.6%
u_event_counters.u_cg_count                 80           0.01%         0.01%
=========================================== ============ ============= ===============

Worst paths
===========

Sign-off's worst setup path (slow corner) and hold path (fast corner) in the
func mode, from ``scripts/worst_paths.py`` on each run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - check
     - 1.2 (ns)
     - 1.3 (ns)
     - worst path in 1.3
   * - setup, 120 MHz
     - +0.226
     - +0.123
     - u_pair2.u_bank_a.u_macro to u_pair2.capture_a_q[15], an SRAM read,
       as in 1.2
   * - setup, 103 MHz
     - +1.601
     - +1.498
     - the same read
   * - hold, both grades
     - +0.0998
     - +0.109
     - u_config_transfer.received_q[192] to applied_q[200]; in 1.2 it was
       a lane register into the window shifter
   * - setup, shift mode
     - +18.445
     - +18.628
     - 
   * - hold, slow corner
     - +0.254
     - +0.293
     - 

The SRAM reads lost 0.10 ns of setup in the new placement and still bind at
120 MHz. The first record run of the layout had hold at +0.0981 ns on
u_mask_input.mask_cycle4_q[3] to u_window_shifter.gen_lane[0].mask_element_q[3]
(below).

Not done, and what failed on the way
====================================

* No change was made to the clock tree or to sizing for power. The goal was
  met with margin after the two RTL changes, and both would have reopened
  the hold and clock limits of the layout (hold is at the flow's margin, and
  the clock tree's buffers are sized for its slew limit).
* A fetch could also skip a window's second row when dy is a multiple of 8,
  because that row's weights are then 0 and, by the vote's rules, it can
  never win. That was not taken, since it ties the fetch to the fusion
  rules.
* The spare flops stay on the clock tree (0.15 mW in release 1.2).
* The first layout of the changed RTL (``power-1``) placed the pins afresh:
  223 of the abstract's 251 pin entries differed from release 1.2. The pins
  are now placed from the 1.2 abstract, and ``make pins-check`` compares.
* The first record run of the held-pin layout met every check, but its hold
  at the fast corner was +0.0981 ns, below release 1.2's +0.0998 ns, on two
  paths from the mask delay line to the lanes' input registers, between two
  gated branches. The flow's extraction read them 2.4 ps better. The ECO
  stage now keeps 10 ps above the flow's margin, which added 97 hold buffers.
* The two mutant proofs stopped on the new clock gates until their inputs
  were carried over (run record Surviving mutants, Release 1.3).

.. image:: region_stabilizer.png
   :alt: routed layout of release 1.3
