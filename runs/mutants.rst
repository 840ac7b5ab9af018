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


Release 1.5
===========

Release 1.5 keeps the RTL of release 1.4, so sign-off's draw (default seed)
is that of ``mutants-3``, with the same eight survivors. Each survivor now has
an answer: a run of the top-level bench that kills it, an unbounded proof that
it changes no output, or, where the ports cannot show it, the reason and a
unit testbench that fails on it. No RTL was changed for a mutant. Runs
``mutants-4`` and ``mutants-5`` are sign-off's mutants check with this
release's testbench at each grade's period, 8.333 ns for
region_stabilizer-120 and 9.708 ns for region_stabilizer (``--only mutants``,
``-j 5`` and ``-j 6``).

.. code-block:: text

   mutants-4 (region_stabilizer-120): PASS  mutants  2 of 2 items passed, 424 s
     all: 93.333 % (at least 85), 28 of 30 caught
     control: 75 % (at least 70), 15 of 20 caught
     12,all,caught,test=stalls,rtl/ihp/clock_gate.sv:8: ... inverted at pin CLK of u_vector_buffer.gen_slot[1].u_cg_slot.u_icg
     BENCH FAIL: frame 5 read out with mismatching words (run stalls, cycle 59491, 495802.2 ns)
   mutants-5 (region_stabilizer): PASS  mutants  2 of 2 items passed, 375 s
     all: 90 % (at least 85), 27 of 30 caught
     control: 75 % (at least 70), 15 of 20 caught
     survivor 12 (all): rtl/ihp/clock_gate.sv:8: ... inverted at pin CLK of u_vector_buffer.gen_slot[1].u_cg_slot.u_icg

Input timing in the stalls run
------------------------------

Mutant 12 gives vector slot 1 an inverted clock, so the slot loads at the
falling edge of clk with the enable of the coming rising edge. It takes the
same vector half a cycle early as long as the vector inputs have settled by
the falling edge. The specification lets the stream inputs arrive up to
4.4 ns after the clock at the registers. At 9.708 ns the falling edge comes
0.454 ns after that, but at 8.333 ns it comes at 4.167 ns, before the budget
ends. The stalls run therefore ends with two more frames in which every
stream input arrives 4.4 ns after the edge and m_map_tready 3.9 ns after it,
each holding its previous value until then: one frame with slow vectors and
one with the vectors a row ahead of the mask. All other checks of the run
stay as they were, and the two frames are checked like any other. At
8.333 ns the mutant's slot takes the previous beat's vector, and frame 5 is
read out with wrong words in word 1 of its rows:

.. code-block:: text

   readout mismatch: frame 5, row 0, word 1, cycle 58732: expected 26a0158007b10491, seen 28a100b107b10491
   readout mismatch: frame 5, row 1, word 1, cycle 58791: expected 28e0000000002e60, seen 2a31154000002e60

The run takes 666 us of simulated time at 8.333 ns, against 404 us before.
With the real RTL it passes at both periods.

Answers
-------

.. list-table::
   :header-rows: 1
   :widths: 5 14 5 22 54

   * - mutant
     - module
     - line
     - change
     - answer
   * - 12
     - clock_gate, slot 1 of the vector buffer
     - 8
     - clock inverted at the gate's CLK pin, so the slot loads at the
       falling edge
     - At region_stabilizer-120 killed by the stalls run (``mutants-4``).
       At region_stabilizer it survives sign-off's count: at 9.708 ns every
       stream input within its budget has settled 0.454 ns before the
       falling edge, so the slot takes the same vector and no port can
       differ. The check that catches it is the same stalls run at the
       120 MHz grade's period, on the same RTL and bench. Not proved at
       9.708 ns, because a proof would need a model of the input timing and
       of the mask input's use of each slot.
   * - 90
     - map_readout
     - 114
     - select_valid_q never reset
     - Proved equal at the module's ports by k-induction, at both levels
       (``select_valid`` proof, below), under the rule that a core reset
       holds over a rising clk edge. The reset synchronizer keeps the
       module's reset low over two edges, and the specification's minimum
       reset is four cycles. This replaces the bounded proof of release 1.0.
   * - 108
     - mask_input
     - 171
     - ``handshake & boundary`` stuck at 1 in frame_drop_q
     - Proved equal by k-induction (``frame_drop`` proof), as in release
       1.3, at both levels.
   * - 8
     - bank_pair
     - 82
     - captured_a_q never reset
     - Reason and unit testbench ``bank_pair_reset_tb``. The flag misses only
       the asynchronous clear, so a core reset in the cycle after a read of
       pair 0's macro A lets the capture register load that read at the
       first clk edge of the reset, which then clears the flag. A core reset
       empties both buffers and clears the fetch's last addresses, so every
       word that the window or the readout takes from that register later
       has been read into it again or is zeroed. No port shows it at either
       level. The unit testbench resets the pair between each kind of read
       and its capture, for both macros and in both clock phases, and
       expects the register to keep its word, since its gate's enable is a
       flip-flop that the reset clears. It fails on the mutant in the 4 cases
       of macro A.
   * - 13
     - sync_cell, request synchronizer of the configuration transfer
     - 12
     - stage1_q never reset
     - Reason and unit testbench ``sync_cell_tb``. With the request high
       through a core reset, the core loads the set one clk cycle sooner
       after the release. The set is the same, because the transfer register
       changes only while the request is low. A request that falls during
       the reset, because the pclk side saw the acknowledge before the reset
       cleared it, falls within three pclk edges of the reset's start, long
       before the release of a reset of the specification's minimum length.
       The specification bounds the transfer time from above only, so no
       port check written from it fails, at either level. The unit
       testbench drives random inputs and
       resets at random phases and expects the output to follow the input
       two edges later, with both stages cleared by the reset. On the mutant
       56 checks fail, each an output that rises at the first edge after a
       release.
   * - 102
     - buffer_control
     - 39
     - front_q stuck at 1 where empty_a_q clears, so the first swap after a
       core reset marks buffer A full too
     - Reason and unit testbench ``buffer_control_tb``. After the first swap
       buffer A is the back buffer. The fetch reads only the front buffer,
       the readout reads the buffer that the swap made front, and the next
       update writes A in full before the swap that makes it front, where
       both versions mark it full. No port shows it at either level. The
       unit testbench runs random swaps and resets against the
       specification's rule that a core reset empties both buffers and a
       swap fills only the new front, and fails on the mutant with
       ``empty_a 0 empty_b 0 after 1 swaps since reset, expected 1 0``.
   * - 104
     - vector_buffer
     - 115
     - ``free_now_word == word_q`` stuck at 1, so s_vec_tready rises for the
       waiting slot whenever the mask frees any slot
     - Reason and unit testbench ``vector_buffer_tb``. The mask frees the
       slots of a block row in raster order, and the vector input refills
       them in the same order behind it, so while the waiting slot is
       occupied the slot being freed is that slot itself. No port shows it at
       either level. The unit testbench frees the slots of each block row in
       a random order and checks the specification's rule that vector (n, w)
       is accepted only into a free slot w. On the mutant it fails with
       ``vector (1, 17) of frame 0 accepted into slot 17, which still holds
       vector (0, 17) of frame 0``. A proof on the mask input and the vector
       buffer together, with the engine's own invariants (abc pdr), was
       stopped undecided after 30 minutes.
   * - 105
     - warp_address
     - 104
     - even_word_out stuck at 0, so a fetch reads words outside the map that
       the shifter zeroes
     - Reason and unit testbench ``fetch_reads_tb``, as in release 1.3. The
       extra reads cost power but change no port at either level. The fetch
       unit testbench fails on it with ``fetch_reads: 2207 checks failed``
       (seed 1). The RTL assertion against outside reads stops the workload
       and borders runs at both periods (``warp_address: bank 0 reads row 66
       word 40, outside the map``), but sign-off's mutants check runs without
       assertions.

Proofs and unit testbenches
---------------------------

``make mutant-proofs`` runs the two proofs, each once with its input rule
and once without it, which must fail. The ``select_valid`` check compares
both copies of the readout at every register and port, and also asserts
where they may differ inside: the mutated flag only before the first clk edge
of a reset, an entry's clock gate latch only while clk is high or in a reset,
and a FIFO entry only where it holds no word. Without those the induction
starts from states in which a stale entry waits unread for any number of
cycles. The proof takes 49 s at depth 12 on one core.

.. code-block:: text

   PASS frame_drop the mutant equals the module: DONE (PASS, rc=0)
   PASS frame_drop without its input rule the mutant differs: DONE (FAIL, rc=2)
   PASS select_valid the mutant equals the module: DONE (PASS, rc=0)
   PASS select_valid without its input rule the mutant differs: DONE (FAIL, rc=2)

   select_valid/proof: successful proof by k-induction.
   select_valid/free:  failed assertion ... select_valid_check.sv:99.33-99.80 step 9

Without the rule the mutated flag is still set after a reset that ends before
any clk edge, and the next edge writes a word into the FIFO that the real
module does not.

``make unit-mutants`` (part of ``make unit``) runs each unit testbench on the
RTL, where it must pass, and on a copy with its mutant
(``tests/cases/unit_mutants``), where it must fail. It took 21 s.

.. code-block:: text

   PASS capture_reset bank_pair_reset_tb fails on the mutant: bank_pair: 4 checks failed
   PASS stage1_reset sync_cell_tb fails on the mutant: sync_cell: 56 checks failed
   PASS empty_a buffer_control_tb fails on the mutant: buffer_control: 126 checks failed
   PASS free_here vector_buffer_tb fails on the mutant: vector_buffer: 2 checks failed
   PASS even_word_out fetch_reads_tb fails on the mutant: fetch_reads: 2207 checks failed

Bench time and coverage
-----------------------

Sign-off's design, bench and coverage checks pass at both levels with this
testbench. In its bench check the twelve runs took 30.0 s at
region_stabilizer and 30.3 s at region_stabilizer-120 (limit 40 s), against
22.9 s in release 1.4's run. The two added frames of the stalls run account
for about 0.8 s of that: run one after another, the runs took 28.7 s with them
and 27.4 s without them at 9.708 ns, and 28.0 s and 26.2 s at 8.333 ns. The
rest comes with the other testbench changes of this release and with the
machine's load, which were not separated. A bench check under a load of about
10 on the machine took 40.2 s. Coverage is 100% of lines (554 of 554) and
99.5% of branches (214 of 215) at both levels.

Scores
------

Sign-off's mutant figures were renewed with ``--record`` in run
``record-1.5`` at all four levels, and the release run ``release-1.5``
repeated them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - level
     - all
     - control
     - survivors
   * - region_stabilizer, region_stabilizer_compact
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 8, 12, 13, 90, 102, 104, 105, 108
   * - region_stabilizer-120, region_stabilizer_compact-120
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 8, 13, 90, 102, 104, 105, 108

The bars are 85% and 70%. The two layouts share the RTL and the bench, so
their draws and verdicts are the same.

Not checked
-----------

Mutant 12 survives sign-off's count at region_stabilizer, and mutants 8, 13,
102, 104 and 105 survive it at both levels, since sign-off runs neither the
unit testbenches nor the RTL assertions. Mutants 90 and 108 also stay
survivors in its count, because its own proof does not decide them. Mutants
8, 13, 102 and 104 rest on reasoning at the block's ports, and 12 at
9.708 ns on the input budget. Only the default seed was run, and the unit
testbenches were run with seed 1 only.


Release 1.6
===========

The memory derivative's RTL list differs from release 1.5's only in its SRAM
wrapper, so sign-off's draw on it (default seed, runs ``record-m512-1.6``)
takes one mutant in the wrapper, number 9 (the upper macro's enable stuck at
0), and the numbers of the release draw's mutants 9 to 13 move up by one.
Mutant 9 is caught by the early_tuser run. Every other mutant of the draw is
the release draw's, with the same verdict:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - level
     - all
     - control
     - survivors
   * - region_stabilizer_m512
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 8, 13, 14, 90, 102, 104, 105, 108
   * - region_stabilizer_m512-120
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 8, 14, 90, 102, 104, 105, 108

Survivors 13 and 14 are the release draw's 12 (slot 1's clock gate inverted)
and 13 (the configuration request synchronizer's first stage without reset),
and the others keep their numbers. They lie in files that the derivative
shares with the release layouts, so the answers of Release 1.5 above hold for
them unchanged: 13 is killed at the -120 level by the stalls run, 8, 14, 102,
104 and 105 are caught by their unit testbenches, and 90 and 108 are proved
by k-induction. The wrapper's own unit testbench fails on a wrong select
bit, an unregistered select and both macros enabled (``make
unit-m512-fault``), none of which the draw took.


A mask input fault outside the draw
===================================

This one-line fault of the mask input is not in sign-off's draw at any
level, and it passed every test in CI up to the change that this section
records:

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - module
     - line
     - change
   * - mask_input
     - 118
     - ``running_next = 1'b0`` becomes ``1'b1`` in the branch for a vector
       framing error that acts while the input is in a frame and accepts no
       beat at that edge

The specification (Framing errors) has both inputs drop beats until their
next frame. With the fault the mask input stays in its frame: it takes at
most one more beat, then waits with tready at 0 for vectors that the flushed
vector buffer does not hold, and in the directed run below the next frame
pair's map then comes out wrong. When the error acts at an
edge that accepts a mask beat, the beat is discarded and the discard branch
ends the frame, so the fault changes nothing there.

A probe copy of the RTL, not committed, printed each edge at which a vector
framing error acted while the mask input was in a frame, for the locked
testbench's twelve runs at 9.708 ns with seed 1: three such edges, all in
the framing run, and each accepted a mask beat. No run therefore took the
faulty branch, which is why the fault survived.

The directed testbench (tests/directed) now has a ``vector_error`` run with
two sections. In each, after a good frame 0 and its readout, vector (0, 10)
of frame 1 carries tuser[0] = 1. In ``vector_error mask waiting``, mask beat
(0, 10) is on offer and waits for its vector when the error acts; in
``vector_error mask idle``, the mask source has offered beats up to (0, 4)
and offers the rest from the third edge after the error beat's. The bench
stops if a mask beat is accepted at the error beat's edge or the next one,
so each section is seen to reach the faulty branch. No vector is offered
after frame 1's, and the mask input must take all of frame 1's beats left
within their number plus 300 edges; no map may be read out for frame 1, the
counters must read WAIT_COUNT 0, MASK_ERRORS 0, VECTOR_ERRORS 1,
FRAME_DROPS 0 and UPDATES 1, and frame 2 must then update from frame 0's map.
A second run of the probe copy with the directed testbench printed the two
edges, each with no mask beat accepted.

``make unit-directed`` and ``make unit-directed-fault`` on the RTL of release
1.7 with this testbench:

.. code-block:: text

   PASS unit_directed  clk at 9.708 ns: 25 sections passed
       directed: vector_error mask waiting: vector framing error at edge 81236, frame 1's 3990 mask beats left taken in 4087 edges
       directed: vector_error mask idle: vector framing error at edge 106036, frame 1's 3995 mask beats left taken in 4095 edges
   PASS unit_directed  clk at 8.333 ns: 25 sections passed
   PASS vector_error_running  running_kept.patch fails +test=vector_error: exit 1
       directed: vector_error mask waiting: frame 1's mask input took 1 of its 3990 beats left in the 4290 edges after the vector framing error at edge 8156, so it did not drop them
       directed: vector_error mask waiting: map of frame 2, word (0, 0): 56403aa04e300000 tuser 1 tlast 0, expected 2e1056c113705c10
       directed: vector_error mask idle: frame 1's mask input took 0 of its 3995 beats left in the 4295 edges after the vector framing error at edge 32956, so it did not drop them

The fault's copy is tests/cases/vector_error_running. The locked testbench
and sign-off's draw are unchanged, so sign-off's mutant scores stay those of
the sections above. Not checked: the run uses one seed and one error
position in row 0; an error in a later row, or at 2 lanes, is not run.
