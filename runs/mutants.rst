=================
Surviving mutants
=================

Run ``mutants-1`` is sign-off's mutants check (signoff 1.6d, default seed)
on the RTL and testbench of commit 1347d3c. It caught 27 of the 30 mutants
drawn over all modules (90%, bar 85%) and 16 of the 20 drawn in control logic
(80%, bar 70%), and set seven aside by rule. Seven mutants survived, the same
seven as on the RTL before the change to the configuration and status
transfers. Run ``mutants-2`` repeats the check after the testbench change
below, with the latency assertion armed from the first rst_n (a change that
synthesis never sees).

.. code-block:: text

   survivor 8 (all): rtl/event_counters.sv:35: u_event_counters.vector_errors_q[4] stuck at 0 in 'vector_errors_q != 16'hffff'
   survivor 11 (all): rtl/ihp/clock_gate.sv:8: ... inverted at pin CLK of u_vector_buffer.gen_slot[1].u_cg_slot.u_icg
   survivor 13 (all): rtl/ihp/sync_cell.sv:12: u_config_transfer.u_sync_config_request.stage1_q is never reset
   survivor 90 (control): rtl/map_readout.sv:113: u_map_readout.select_valid_q is never reset
   survivor 99 (control): rtl/buffer_control.sv:39: u_buffer_control.front_q stuck at 1 as the condition of 'empty_a_q <= 1'b0;'
   survivor 101 (control): rtl/vector_buffer.sv:115: 'free_now_word == word_q' stuck at 1, in the logic of u_vector_buffer.free_here
   survivor 104 (control): rtl/mask_input.sv:168: 'handshake & boundary' stuck at 1, in the logic of u_mask_input.frame_drop_q

Each survivor was either given a test that kills it, proved equal to the
unmutated module at its ports, or is listed below as a weakness with the
reasoning that was done. No RTL was changed for a mutant.

Settlement
==========

.. list-table::
   :header-rows: 1
   :widths: 5 15 5 25 14 36

   * - mutant
     - module
     - line
     - change
     - settled
     - how
   * - 8
     - event_counters
     - 35
     - bit 4 of vector_errors_q stuck at 0 in the saturation compare, so
       VECTOR_ERRORS wraps to 0 after 65,535
     - killed
     - The framing run now sends 65,535 more vector framing errors (one-beat
       rows with tuser[0] and tlast between frames) and checks that
       VECTOR_ERRORS reads 65,535, then two more and checks again. In
       ``mutants-2`` the mutant fails the framing run there:
       ``BENCH FAIL: status WAIT_COUNT 0 MASK_ERRORS 1 VECTOR_ERRORS 1
       FRAME_DROPS 0 UPDATES 5, expected 0 1 65535 0 5``.
   * - 11
     - clock_gate, slot 1 of the vector buffer
     - 8
     - clock inverted at the gate's CLK pin, so the slot loads at the
       falling edge
     - open, weakness
     - The slot takes s_vec_tdata half a cycle early, under the enable of
       the coming edge. The value is the same as long as the vector inputs
       settle before the falling edge, which the input delay of 4.4 ns
       against a half period of 4.854 ns ensures, and the testbench drives
       them 1 ns after the edge. A test that kills it must break the input
       timing. Not proved.
   * - 13
     - sync_cell, request synchronizer of the configuration transfer
     - 12
     - stage1_q never reset
     - open, weakness
     - During rst_n alone with the request high, the first stage keeps
       sampling it, so the core loads the set one clk cycle sooner after
       the release. The specification bounds the transfer time from above
       only, and the set loaded is the one held in the transfer register,
       so no check written from the specification fails on it. The earlier
       load still takes a stable set, because the transfer register and the
       request change at the same pclk edge and the load comes at least one
       clk edge after the first stage sampled the request. This rests on
       reasoning, not proof. From a random start the first reset asserts
       presetn too and clears the request, so the random start does not
       show the mutant either.
   * - 90
     - map_readout
     - 113
     - select_valid_q never reset
     - bounded proof under the reset rule, still a weakness beyond the
       bound
     - The flop misses only the asynchronous clear, and the first clk edge
       inside the reset loads the cleared sram_valid_q. In that cycle the
       mutant can write one FIFO entry that the reset has already emptied,
       and the next write after the release overwrites it. A core reset
       always holds over rising clk edges, since the specification's minimum
       is four cycles and the reset synchronizer releases on the second
       edge. ``select_valid`` proof, with scan_en at 0: 20 steps of the
       two-phase clock (10 clk cycles) from zeros passed with the rule, and
       failed at step 12 without it. Two unbounded attempts with abc pdr
       were stopped undecided, after about 5 and 12 minutes.
   * - 99
     - buffer_control
     - 39
     - empty_a clears at every swap, so buffer A counts as holding a map
       from the first swap on instead of the second
     - open, weakness
     - Reasoning only. Buffer A is read either as the front buffer by the
       fetch or by the readout of a new map, and both happen only after
       the swap that ends the update which wrote A in full. At that swap
       both versions clear empty_a. Before it, the flag differs but A is
       never read. Not proved: a proof needs the fetch, the readout and
       the update together.
   * - 101
     - vector_buffer
     - 115
     - tready rises for the slot that waits whenever the mask frees any
       slot
     - open, weakness
     - Reasoning only. The mask frees the slots of a block row in word
       order, and the vector input refills them in the same order behind
       it, so while the waiting slot is still occupied the word being freed
       is the waiting slot's own, and once the mask has passed it the slot
       is already free. Not proved: a proof needs the mask input and the
       vector buffer together over a whole block row.
   * - 104
     - mask_input
     - 168
     - frame_drop_q counts a drop on the armed flag alone, without the
       handshake at the frame boundary
     - proved equal under the AXI4-Stream rule
     - The drop is armed only after the first beat was seen with tready 0,
       and the beat then stays on offer, so the handshake always follows.
       ``frame_drop`` proof: k-induction passed at depth 6 with the rule,
       and failed at step 2 without it.

Proofs
======

The proofs are in tests/cases/mutant_proofs and run with
``tests/cases/mutant_proofs/run.sh WORK_DIR``, on smtbmc with z3. Each
compares the mutated module with the unmutated one at the module's ports,
which is stronger than at the block's ports, because the module's other
inputs are left free. Each
also runs once without its input rule and must then fail, which shows that
the rule is what the proof rests on. The input rules are those of the
interface specification (Input acceptance, and the minimum reset length).

.. code-block:: text

   PASS frame_drop the mutant equals the module: DONE (PASS, rc=0)
   PASS frame_drop without its input rule the mutant differs: DONE (FAIL, rc=2)
   PASS select_valid the mutant equals the module: DONE (PASS, rc=0)
   PASS select_valid without its input rule the mutant differs: DONE (FAIL, rc=2)

   frame_drop/proof:   successful proof by k-induction.
   frame_drop/free:    failed assertion ... frame_drop_check.sv:52.5-52.22 step 2
   select_valid/proof: engine_0 (smtbmc z3) returned pass (bmc, depth 20, 162 s)
   select_valid/free:  failed assertion ... select_valid_check.sv:39.5-39.22 step 12

Scores
======

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - run
     - all
     - control
     - survivors
   * - ``mutants-1``
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 8, 11, 13, 90, 99, 101, 104
   * - ``mutants-2``
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 11, 13, 90, 99, 101, 104

Sign-off's own proof still counts 90 and 104 as survivors, since it proves
under any inputs, so the control score stays at 80%. The added framing
checks take the framing run from about 1 ms to 2 ms of simulated time, within
its 3,000 us watchdog. All twelve runs together took 27.0 s of simulation
in sign-off's bench check (limit 40 s), against 22.6 s in an earlier bench
check on the unchanged testbench. A sign-off run of design,
bench and coverage on the changed testbench passed, with 100% of lines and
99.5% of branches covered.

Not checked
===========

Mutants 11, 13, 99 and 101 are neither killed nor proved and stay as
weaknesses of the testbench, and mutant 90 is proved only within 10 clk
cycles of a start from zeros. Only the default seed was run, so the draw of
other seeds is unknown. The saturation of WAIT_COUNT, MASK_ERRORS and
FRAME_DROPS is still untested, because none of those mutants was drawn.


Release 1.3
===========

Run ``mutants-3`` is sign-off's mutants check (default seed) on the RTL of
commit 7e36555, which adds the fetch reads, the clock gates on data registers
and the assertion that a fetch never reads a word outside the map. It caught
27 of 30 mutants over all modules (90%, bar 85%) and 15 of 20 in control logic
(75%, bar 70%). The draw changed with the new code, and eight mutants
survived. Sign-off inserts its mutants into the RTL as Yosys reads it,
without assertions, and a release runs only the locked testbench, so a
survivor that only an RTL assertion or a unit testbench kills still counts.

.. code-block:: text

   survivor 8 (all): rtl/bank_pair.sv:82: u_pair0.captured_a_q is never reset
   survivor 12 (all): rtl/ihp/clock_gate.sv:8: ... inverted at pin CLK of u_vector_buffer.gen_slot[1].u_cg_slot.u_icg
   survivor 13 (all): rtl/ihp/sync_cell.sv:12: u_config_transfer.u_sync_config_request.stage1_q is never reset
   survivor 90 (control): rtl/map_readout.sv:114: u_map_readout.select_valid_q is never reset
   survivor 102 (control): rtl/buffer_control.sv:39: u_buffer_control.front_q stuck at 1 as the condition of 'empty_a_q <= 1'b0;'
   survivor 104 (control): rtl/vector_buffer.sv:115: 'free_now_word == word_q' stuck at 1, in the logic of u_vector_buffer.free_here
   survivor 105 (control): rtl/warp_address.sv:104: u_warp_address.even_word_out stuck at 0
   survivor 108 (control): rtl/mask_input.sv:171: 'handshake & boundary' stuck at 1, in the logic of u_mask_input.frame_drop_q

Survivors 12, 13, 90, 102, 104 and 108 are the mutants 11, 13, 90, 99, 101
and 104 of release 1.0 at their new lines, and their settlement above stands.
The two proofs run again on the 1.3 modules (``make mutant-proofs``): the
select_valid patch was rewritten for the readout's new clock gate, and the
frame_drop proof takes the mask input's new clock gate as the free clock,
which both copies share and which the mutated register never passes.

.. list-table::
   :header-rows: 1
   :widths: 5 15 5 25 14 36

   * - mutant
     - module
     - line
     - change
     - settled
     - how
   * - 105
     - warp_address
     - 104
     - the even-word border flag stuck at 0, so a fetch reads a clamped
       word of an even column outside the map
     - killed by the project's own checks, a survivor for sign-off
     - The shifter still zeroes the word, so no port differs and the
       locked testbench passes. The RTL assertion that a fetch never reads a
       word outside the map fires on it in the workload run (24 errors) and
       in the borders run (2,392), and the fetch unit testbench fails on it
       with 2,207 failed checks (seed 1). Sign-off's mutants check runs
       neither.
   * - 8
     - bank_pair
     - 82
     - captured_a_q never reset
     - open, weakness
     - Reasoning only, as for 90. The flag misses only the asynchronous
       clear. Its sources, the fetch and readout valid bits, are cleared by
       the same reset, so the first clk edge inside the reset loads 0. In
       between, the capture register may load once, and a core reset empties
       both buffers, so the fetch zeroes every word until a swap, after
       which the register has been loaded again by a read. No check written
       from the specification can see it. Not proved.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - run
     - all
     - control
     - survivors
   * - ``mutants-3``
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 8, 12, 13, 90, 102, 104, 105, 108

Mutants 8, 12, 13, 102 and 104 rest on reasoning, 90 is proved within 10 clk
cycles, 108 is proved, and 105 is killed only outside sign-off.
