=============
Design review
=============

The architecture was reviewed before any design work by working concrete cases
through it, and a second reading settled four cases that it left open (C1 to
C4). Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run or check that covers
it. Bench runs are named by their plusargs. No target was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With frames back to back at 4 lanes and the ISP ready, a readout gets
       no bank cycle during the next update, so the update after that waits
       for it and the update time grows by about one readout per frame.
     - serious
     - The operating condition is stated: each frame's first mask beat comes
       after the previous map's readout has ended. An update that would
       overwrite a map under readout waits, is counted in WAIT_COUNT, and
       leaves both maps intact.
     - +test=workload (FIGURE update_cycles, WAIT_COUNT 0), +test=overlap
   * - R2
     - A frame's first beats were accepted while the previous frame's last
       words were still in the pipeline, so they fetched from the old front
       buffer and warped row 0 from the map before last.
     - serious
     - The first mask beat is accepted only after the previous swap. The gap
       costs at most one latency, and the configuration is applied in it.
     - +test=early_tuser
   * - R3
     - After a core reset in mid-frame the inputs took the next beat as word
       (0, 0) and shifted every later map. An early tuser with a restart
       rule deadlocked both streams on vector slots that never freed.
     - serious
     - After a core reset or a framing error each input drops beats until
       its next frame. A framing error aborts the update without a swap and
       flushes the vector buffer. Errors are counted per stream.
     - +test=framing
   * - R4
     - s_vec_tready followed the free vector slots, so it was 1 during a core
       reset and just after it, and a vector offered then was lost.
     - serious
     - Every tready and m_map_tvalid comes from a flip-flop that the
       synchronized reset clears and that sets only after the release.
     - +test=reset_edges, +test=resets
   * - R5
     - A presetn just before the core sampled the configuration could load a
       mix of old and default gains, and after a core reset the first update
       could run on reset values.
     - serious
     - A four-phase handshake on a transfer register that changes only while
       request and acknowledge are low. The core keeps its last complete set
       and, after a core reset, starts no update until a set has arrived.
       Each reset lasts 4 cycles of both clocks. The transfer register and
       the status snapshot also hold still while their own side's reset is
       asserted, because the bench's resets run at the minimum length found
       the copy in presetn reloading the register while the core loaded it.
     - +test=config_cdc, +test=resets
   * - R6
     - Where all four neighbours lay outside the map every score was 0, and
       the tie gave neighbour 0's label and age from whatever the clamped or
       unclamped address read, so RTL and model disagreed.
     - serious
     - An outside neighbour reads as the empty element, as an empty buffer
       does.
     - +test=borders
   * - R7
     - At 2 lanes the second pair of elements reaches the lanes a cycle
       later and a word cannot be written in halves, so the latency is 12,
       not 11.
     - minor
     - The latency is 10 + 4/LANES, and an update takes 8,012 cycles at 2
       lanes. No stage can be added at 2 lanes.
     - RTL latency assertion, active in every bench run
   * - R8
     - A vector of +16 elements needs +128 eighths, which 8 signed bits cannot
       hold.
     - minor
     - The range is -16 to +15.875 elements, and the motion estimator
       saturates.
     - +test=borders (vectors of -128 and +127 eighths)
   * - R9
     - The macro figures assumed an 8 ps clock slew. Over the Liberty table
       the read takes up to 7.58 ns and data-in hold reaches 1.22 ns, and
       under 5% variation the early macro clock is worth only about 0.2 ns of
       hold.
     - minor
     - The macro clock pin slew is capped at 0.35 ns (7.51 ns read), and hold
       cells are sized from the derated offset.
     - sign-off setup and hold at the slow and fast corners with the macro's
       Liberty
   * - R10
     - The platform's default 40 um halo on both pin edges leaves 20 um of
       rows in a pair's channel, too little for its cells.
     - minor
     - The halo is at most 10 um on the pin edges, leaving 80 um.
     - floorplan check in CI (keep-outs)
   * - R11
     - Tie cells for the 208 tied pins of each macro were not in the cell
       budget, up to 1,664 cells.
     - minor
     - They are counted in the bank-pair line before LANES is chosen.
     - cell count of the first synthesis
   * - R12
     - 52% utilization held for the first die only with a 6.5 um core margin.
     - minor
     - The core margin is 20 um, and the outline is computed from the
       measured area at RTL freeze.
     - floorplan check in CI (utilization, margin)
   * - R13
     - The lane region, drawn as a rectangle, overlapped the sensor
       receiver's corner.
     - minor
     - The lane region is L-shaped below the notch, and nothing is placed or
       routed in the notch.
     - floorplan check in CI (outline, pin sides), sign-off placement check
   * - R14
     - An APB path from input to output has only 1.4 ns.
     - minor
     - prdata, pready and pslverr come from flip-flops loaded at the end of
       the setup phase.
     - APB output registers, sign-off port budgets
   * - R15
     - The stream tready outputs and m_map_tready had no budget.
     - minor
     - 4.4 ns applies to s_mask_tready and s_vec_tready and 3.9 ns to
       m_map_tready, each driven from or captured in a flip-flop beside its
       pins.
     - sign-off port budgets
   * - C1
     - After a core reset or a framing error the two streams can resume at
       different images, and a mask frame is then fused with another image's
       vectors without any sign of it.
     - serious
     - tuser[3:1] carries a frame number on the first beat. Frames pair only
       on equal numbers, and the older frame of a mismatch is dropped and
       counted.
     - +test=frame_pairing
   * - C2
     - An APB access whose setup phase fell in the first cycle after presetn
       rose met a slave still held by its synchronizer, was never answered,
       and hung the bus.
     - serious
     - pready is a flip-flop set by any access that has not completed, so an
       early access gets wait states and then completes.
     - +test=registers
   * - C3
     - The fusion rules had more than one reading: the result of a vote in
       which every score is 0, whose threshold decides a label change, and
       which neighbour's age the winner keeps. Model and RTL could differ on
       each.
     - serious
     - A vote with every score 0 gives the empty element. Gain and threshold
       are those of the warped label. The age is that of the lowest-index
       neighbour with the winning label.
     - +test=fusion_rules
   * - C4
     - Nothing said when a configuration set is complete, so the core could
       take a set in which software had written only some labels.
     - serious
     - LABEL_CFG is a staging set that does nothing until CTRL.COMMIT copies
       all 16 labels at once. Only whole committed sets cross, and the core
       applies a set only at the start of an update.
     - +test=config_cdc


Release 1.3
===========

The fetch reads, the clock gates on data registers and the power section
added for release 1.3 were reviewed in the same way, from the requirements and
the changed specification alone. Three cases read as serious against the
first text, because it did not say when a fetch decides to keep a word. The
RTL already decided in cycle 0 and kept the valid bits on the free clock, so
the fixes are statements in the specification, and each case is covered by a
check that would fail if the RTL did otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A readout read presented in the cycle before a fetch that keeps a
       word, at 2 lanes or after a one-cycle gap at 4, overwrites the kept
       capture register if the keep was decided before the beat was
       accepted.
     - serious
     - The keep is decided in the beat's cycle 0 and a readout read
       presented to the bank in that cycle clears it. No readout read is
       presented in cycle 1.
     - window assertion in every bench run, unit-fetch (readout reads
       between beats)
   * - P2
     - A readout read during a vector stall cannot clear a bank's last
       address if the valid bits are on the stopped gated clock.
     - serious
     - The valid bits stay on the free clock. Only the addresses, which
       change with a fetch read, are gated.
     - unit-fetch (readout reads between beats), window assertion
   * - P3
     - Read enables and the source point formed before a stall, or before
       the swap that fills an empty buffer, leave with stale values when the
       gate opens again at the accepting edge.
     - serious
     - The source point loads at the accepting edge, where s_mask_tready
       opens the gate, and the read decision and the empty check are made
       in cycles 0 and 1 from current values.
     - unit-fetch (empty front that becomes full), +test=stalls, window
       assertion
   * - P4
     - The text said that no gated register has a reset, while the status
       counters keep theirs, and it gave no rule for the readout's start or
       the new gates' test enable.
     - minor
     - Stated: counters keep their reset, the read pipeline loads only after
       an issue, every new gate takes scan_en.
     - +test=registers, sign-off scan and crossing checks
   * - P5
     - The 5.6 mW macro saving did not follow from the figures given.
     - minor
     - The estimate is now the range between linear and square scaling,
       5.4 to 8.3 mW, and the measured figure is in the run records.
     - power record
   * - P6
     - The 4,100-cycle goal and the half-idle workload hold at 4 lanes only.
     - minor
     - Stated for 4 lanes, the built configuration.
     - sign-off goals
   * - P7
     - "Consecutive beats share a vector" is wrong, since each word column
       has its own vector, and "the buffers have swapped" is wrong after an
       aborted update.
     - minor
     - Reworded: equal vectors, and the front buffer may have been written
       since the last fetch.
     - none needed


Release 1.4
===========

The compact derivative's section of the specification was reviewed by a
reviewer who had no part in it, with the requirements and the changed
specification alone, and who recomputed its figures by hand. One serious
case (D2) changed the outline, and the others changed the text, the
configuration or the checks that the derivative runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The derivative's 70%, its outline frozen at placement and its die
       area bound seemed to depart from the 52% and the outline frozen at
       RTL freeze.
     - serious
     - None needed: the specification's limits for the derivative are
       those of the release layout without the outline, and the derivative
       states its own outline as a goal. The section now says so.
     - sign-off lock and goals of the derivative's configuration
   * - D2
     - The inside corner was rounded up to the next row, so the notch was
       0.55 um shorter than 0.5H and the block reached into the sensor
       receiver's corner. Release 1.3 has the same 0.55 um.
     - serious
     - The corner is rounded down and to the west, and H is one row step
       higher so that pair 3 keeps 16 rows: 3,200.00 x 1,600.04 um, notch
       1,280.16 x 801.36 um, 69.2%. Release 1.3's outline stays, and the
       README lists the 0.55 um.
     - floorplan check (notch_size, utilization, core_margin)
   * - D3
     - The claim that every core edge lies on the row or site grid did not
       follow from the numbers given.
     - minor
     - The grids start at the die's origin; the section states it, and the
       rows start 0.16 and 2.68 um inside the west and south core edges.
     - floorplan check (core_margin)
   * - D4
     - Pair 3's 60 um between halos holds 15 rows, not 16.
     - minor
     - Pair 3's channel is 80.48 um, 16 rows between its halos.
     - floorplan check (macro_place3, macro_halo3)
   * - D5
     - The mouth's capacity was counted in raw tracks and the gap's in
       adjusted tracks, and the 80 um bound did not follow.
     - serious
     - Both now in the global router's adjusted tracks (259 at pair 3's
       mouth for about 170 nets), with the 15-row channel that overflowed
       one gcell edge as the measured bound.
     - global route of every floorplan (run record Compact derivative)
   * - D6
     - The stream pins face macros, so each stream wire, tready included,
       runs about 785 um on Metal5 before its first cell, and the port
       budget was not worked for it.
     - serious
     - Stated, with the Metal5 tracks left in the pin band; sign-off's port
       check judges the budgets on the extracted layout at both grades.
     - sign-off timing of both compact levels
   * - D7
     - Pair 0's words, not pair 3's, travel farthest (about 2.3 mm), and the
       APB bus now crosses the gap; the blockage type was not given.
     - minor
     - Stated: the distances, the cycle they fall in, the APB path, and
       soft blockages that admit repair and clock buffers.
     - sign-off timing of both compact levels
   * - D8
     - "The same netlist" is false after placement, and the derivative's
       views, sign-off, checks and CI were not defined.
     - serious
     - The section now says what is shared (RTL, synthesized netlist,
       constraints) and what is the derivative's own, including its views,
       configuration, checks and CI stage.
     - make signoff's steps on the derivative, CI's ci-compact
   * - D9
     - The source pitch for the drop analysis, the last strap's distance to
       the east edge and the strap at the notch were wrong or missing.
     - minor
     - The same 150 um rails; the straps keep their offsets from the core's
       origin and the analysis takes them as drawn.
     - sign-off's IR drop check of both compact levels
   * - D10
     - The die area bound did not say which area it holds.
     - minor
     - Stated: the bounding box, within 600 um2.
     - die area goal
   * - D11
     - The nearest step to 70% was misnamed, and no utilization after
       routing was given.
     - minor
     - The candidate table gives every step with its utilization, and the
       run record the final one.
     - run record Compact derivative
   * - D12
     - The list of floorplans tried belongs to the run records.
     - minor
     - Moved to the run record Compact derivative (release 1.4); the
       section keeps the reasons. The project's term for the post-route
       repair stage stays the ECO stage, as in the flow.
     - none needed

Release 1.5
===========

The specification's Verification section was reviewed by a reviewer who had
no part in it, with the requirements and the section alone, hunting for what
a simulation with the layout's delays would still miss or wrongly pass. Of
the 23 findings, 15 were rated serious. Each serious one is answered below by
a change to the testbench, the simulation with delays or the specification,
or is left open with its reason. The minor ones changed the text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The bench drives its inputs 1 ns after the clock and samples its
       outputs at the next edge, so an input or output path that misses its
       port budget but fits in the period passes the simulation with delays.
     - serious
     - The bench's port-timing mode, on in the first phase's runs with
       delays: the stream, readout and APB inputs are unknown from the clock
       edge at the registers until their budget, and each output change is
       checked against the window from the edge to the period less its
       budget.
     - make gls (first phase, both grades and corners); seen failing on an
       input wire and an output wire raised past their budgets
   * - V2
     - The ready signals s_mask_tready, s_vec_tready and m_map_tready
       seemed to have no budget.
     - serious
     - None needed in the design: the constraints give the stream readies
       the stream budget (4.4 ns) and m_map_tready the readout budget
       (3.9 ns), as the specification's port groups name them. The section
       now says so, and the port-timing mode checks them.
     - sign-off's port budgets; make gls
   * - V3
     - SDF entries can fail to apply without failing the run (empty typical
       field, conditions, bus bits, port wires, cells without checks).
     - serious
     - Slow is read at its maximum and fast at its minimum field. The
       simulator's copy of the SDF moves the SRAM's access condition to the
       clock event, as the kit's model states it, and the count of entries
       that the simulator may leave out is fixed by kind; a run whose log
       counts anything else fails.
     - make gls (count of unapplied entries in every run)
   * - V4
     - An SDF written under the functional mode's case analysis could lose
       the scan pins' arcs and checks.
     - serious
     - The SDF is written with no constraints read, only the derates, so no
       constant disables an arc; the scan run takes the same file.
     - make handoff (SDF), make gls (scan run at both corners)
   * - V5
     - A timing check only reports, so a register that takes a bad value
       inside a reset's assertion stays known, and the unknown check cannot
       show a use without a reload.
     - serious
     - Not changed: the simulator's notifiers would make every first stage
       unknown too, and the kit's flip-flop checks ignore RESET_B. Each
       excused violation is listed by instance and time, and only at a
       register whose own reset input is asserted within the window.
     - open; run record Simulation with delays lists the excused
       violations
   * - V6
     - A first stage that goes metastable costs an extra cycle that no
       simulation shows, so the acknowledge and need flags may arrive a
       cycle apart.
     - serious
     - The pclk side takes a new transfer only when its request is low and
       the acknowledge it sees is low, and it latches the need flag's rising
       edge, so it accepts both flags in either order (specification,
       Configuration and status crossings). No simulation adds the cycle.
     - open, by reasoning
   * - V7
     - A reset asserted asynchronously clears the SRAM controls and the
       clock gates' enables at any phase, so a word may be corrupted or a
       gated clock cut short.
     - serious
     - A core reset empties both buffers, and every word is written again
       before it is read, so a word corrupted during the assertion is never
       used. The gates' latches pass the enable only while the clock is low,
       so a clear reaches the gated clock only at the latch's edge. Neither
       window is aimed at by a run.
     - open, by reasoning
   * - V8
     - presetn could clear the transfer register while the core loads it.
     - serious
     - None needed: the transfer register has no reset and its clock gate's
       enable is held low by presetn, and the status snapshot likewise by
       rst_n, so a reset of one side never changes the data that the other
       loads. The section now says so.
     - reset_edges and config_cdc runs with delays; crossings check
   * - V9
     - Two fixed phases of pclk stress only one direction of crossing, and
       at 120 MHz the phase moves slowly.
     - serious
     - Each layout, grade and corner runs at two phases, the bench's own
       and one in which pclk's edges reach the registers just after clk's,
       and the reset and transfer runs sweep resets over every cycle of a
       transfer. A phase aimed at each first stage's window is not made.
     - make gls; open for the aimed phase
   * - V10
     - The bound on the crossing data paths was not stated, and a clock
       group could cancel it.
     - serious
     - The constraints bound every path between the clocks by one period of
       the capturing clock, with no clock group and false paths on hold
       alone. The handshake loads no sooner than two capturing edges after
       its first stage samples the flag, so the bound leaves at least one
       period. The section now states it.
     - sign-off's exceptions and timing checks
   * - V11
     - Capture with test_mode at 1 is simulated at the grade's period but
       timed by no mode.
     - serious
     - Not changed: the specification's modes are the functional one and
       shift. With scan_en at 0, test_mode changes only the reset
       synchronizers' bypass, which the tester holds inactive, so capture
       paths are the functional ones.
     - open; the scan run's capture at the grade's period
   * - V12
     - The scan run shifts with pclk half a shift period after clk, which
       would hide a chain that crosses between the clocks.
     - serious
     - None needed: chains 0 to 6 shift on clk and chain 7 on pclk, so no
       chain changes clock.
     - the scan chain definition; make check-floorplan's chain check
   * - V13
     - A reduced set of runs would drop the reset cases that the
       requirements ask for.
     - serious
     - The set keeps reset_edges (a core reset in every cycle of an update's
       start) and config_cdc (presetn in every cycle of a transfer, with APB
       writes and status reads during updates). The resets run (each reset
       at its minimum length, an access in the first cycle after each) is
       left out for its time, named with its reason.
     - make gls; open for the resets run
   * - V14
     - The unknown checks started only after both resets were released, so
       a ready output that is unknown or high during reset passed.
     - serious
     - Every bench run now checks that s_mask_tready, s_vec_tready,
       m_map_tvalid and pready are 0 with four-state compares while their
       reset is held.
     - every bench run, RTL and with delays
   * - V15
     - The scan run is compared with the same netlist without delays, which
       hides a chain wired wrongly after placement.
     - serious
     - The shifted-out bits are also compared with the chain definition's
       order and length, and the capture with the run without delays.
     - make gls scan run
   * - V16
     - The derate in the SDF and the bench's clock arrival were assumed.
     - minor
     - The SDF writer applies the constraints' late derates at slow and
       early at fast and says so in the file; the arrivals are read from the
       built insertion table.
     - make handoff
   * - V17
     - The fast corner mixes -40 C cells with the SRAM's -55 C view.
     - minor
     - Stated: the kit gives the SRAM no -40 C view, and sign-off uses the
       same pair.
     - none
   * - V18
     - The RTL reference run does not match the pclk phase at the
       registers.
     - minor
     - The comparison takes the FIGURE lines, which count clk cycles of one
       domain, and the bench's checks allow the crossings' latency.
     - make gls
   * - V19
     - The reset window and the exceptions were loosely defined.
     - minor
     - Exceptions are matched by exact instance and check, and the window
       is defined from each register's own reset input.
     - make gls-fault (a first stage left out of the list)
   * - V20
     - The simulation with delays did not gate sign-off.
     - minor
     - make signoff runs make gls for each layout and make gls-fault.
     - make signoff
   * - V21
     - The simulator's pulse rejection can swallow glitches on clock and
       reset nets.
     - minor
     - Stated as a limit of the simulation.
     - none
   * - V22
     - The latency assertion is undefined for three lanes.
     - minor
     - The block has four lanes, for which the latency is 11 cycles.
     - none needed
   * - V23
     - The four-state reset check did not read the release layout's routed
       netlist.
     - minor
     - make xprop-netlist reads each layout's routed netlist and the
       synthesized one.
     - make signoff


Release 1.6
===========

The specification's Memory derivative section was reviewed by a reviewer who
had no part in it, with the requirements and the section alone, hunting for
what breaks when a bank is split into two macros. Of the 10 findings, 2 were
rated serious. Each is answered below by a change, a check or a run that
covers it, or is left open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The requirements' starting utilization is 52%. In the release outline
       the sixteen macros (13.7% more area than eight 1024x64) and the same
       cells fill about 59% of the L, and the section did not compare the two.
     - serious
     - Stated as a miss, not relaxed: the derivative must stand in the
       release outline, which fixes its core, so no floorplan can start at
       52%. The floorplan check reports 59.4% on the placed layout and holds
       it to a band of its own, and the README lists the miss.
     - make check-floorplan; README, known limits
   * - M2
     - The macros are black boxes to scan and their BIST port is tied off,
       so the wrapper's enable gates, select register output and read mux
       have no production test. An upper macro's enable stuck at 0 would
       pass scan test and lose half a bank.
     - serious
     - Listed as untested by scan. The workload run writes every word of
       every bank in both buffers and reads each out again through the
       block's ports (20,000 writes and 20,000 readout reads in its five
       frames, both macros of every bank among them), so it can serve the
       chip as a functional pattern; the integration notes say so. No
       production pattern or BIST controller is part of the block.
     - make access-counts (every word written and read); make gls (the
       workload on the routed netlist with the macros' models); open for
       production test
   * - M3
     - The 0.5 ns early macro clock costs the paths into the macros, which
       pass two more gates in the derivative, and the skew and slew at
       sixteen clock pins were not budgeted.
     - minor
     - Sign-off times every path into the macros at both grades and corners
       with the branch as built. The clock report checks each of the
       sixteen pins against the plan's bars.
     - sign-off's slack check; make clock-report
   * - M4
     - The select register's clock and its hold against the gated capture
       clock were not stated.
     - minor
     - read_upper_q is an enable flip-flop on the ungated core clock (no
       clock gating is inferred in synthesis). Its paths into the capture
       registers are timed for setup and hold by sign-off, and the
       alternating reads run in the simulation with delays at the fast
       corner.
     - sign-off's slack check; make gls; the wrapper's unit testbench
   * - M5
     - Pair 3's word runs about 2 mm, partly unbuffered over a macro, with
       no figure, no crosstalk analysis and no placement rule for its select.
     - minor
     - The select region is stated in the specification and built by
       flow/m512/macros.tcl. Sign-off times the path at both grades.
       Crosstalk is not analysed, as for the release layouts; no limit asks
       for it.
     - sign-off's slack check; crosstalk open
   * - M6
     - The channel budgets counted one bank's own nets; the traffic of the
       south arm through 3A's and 1B's channels was not assigned.
     - minor
     - Judged by global route instead: the floorplans in the run record show
       where the overflow stood and what moved it.
     - run record Memory derivative (release 1.6)
   * - M7
     - The wrapper's verification might miss alternating reads across 511
       and 512, a read right after a write to the other macro, read data held
       across writes and idle cycles, word 999, and words 1,000 to 1,023.
     - minor
     - The unit testbench covers all but the last. A bank holds rows of 20
       words of a 100 x 40 word map, so its addresses run from 0 to 999, and
       the fetch's RTL assertion fails any fetch outside the map. No check
       asserts the bound on writes and readout reads. Sign-off's draw
       included a wrapper mutant, which the bench killed.
     - make unit-m512 and unit-m512-fault; sign-off's mutant check
   * - M8
     - The power estimate left out the idle macro's pin energy, sixteen
       macros' leakage, the added wiring and the new clock branch.
     - minor
     - Replaced by the routed layout's figures: sign-off's power check and
       make power-per-access on it, beside the release layout's.
     - make power-per-access; run record
   * - M9
     - The derivative's notch differs from the outline frozen with the RTL,
       and the release layout's notch miss was only mentioned.
     - minor
     - The derivative's limits hold the release outline's bounding box as a
       goal. The release layout's 0.55 um miss stays in the README's known
       limits.
     - sign-off's goals; README
   * - M10
     - Wording and arithmetic slips (the read path's gain on equal clock
       terms, the height of two banks with their gap, the margin's width).
     - minor
     - Corrected in the section.
     - none
