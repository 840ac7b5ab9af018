==============================
Region-map temporal stabilizer
==============================

The ``region_stabilizer`` block keeps a 160 x 100 region map of the 1280 x 800
image in two SRAM buffers. During the vertical blanking after each frame it
warps the stored map by the motion estimator's vectors, fuses the warped map
with the segmentation engine's new coarse mask, and writes the result into the
other buffer. The ISP reads the newest map out during the following active
period. Gains and thresholds for the fusion are set over APB3 on a clock of
their own.

The block is one level, implemented flat on IHP SG13G2 with the core clock at
103 MHz. A partition boundary would cut the read window between the banks and
the lanes, so the block has no hardened partitions. The SRAMs, clock gates and
synchronizers sit behind wrappers (``map_sram``, ``clock_gate``,
``sync_cell``), one set per kit. The rest of the RTL is identical between kits,
and the same RTL with the sky130 wrappers is the sky130 reference, synthesized
at 80 MHz. The reference must pass the same top-level testbench with the same
cycles per update.

Ports, stream formats, registers and the outcome of every collision at the
ports are specified in the interface description.


Operation
=========

A frame arrives as a vector frame (one vector per 4 x 4 elements) and a mask
frame (one word of four elements per beat) with the same frame number. The
update starts when the mask frame's first beat is accepted. For every
destination word the block fetches a window of the stored map around the
vector's source point, fuses it with the mask word in the lanes, and writes
the result to the back buffer. After the last word is written the buffers
swap, and the new front map is read out once on the readout stream.

The update runs in the vertical blanking and the readout in the active period
that follows it. The operating condition is that each frame's first mask beat
comes after the readout of the previous map has ended. At 4 lanes with the ISP
always ready, that is about 4,011 + 4,010 cycles after the previous frame's
first mask beat, far inside the 858,000 cycles of a 120 fps frame at 103 MHz.
Frames sent faster are still processed correctly, but readout and update then
serialize and the update time below does not hold for them.


Map format
==========

An element is 16 bits. A word holds four horizontally adjacent elements, and
element e of a word occupies bits [16e+15:16e].

.. list-table:: Element fields
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - label
     - [15:12]
     - region class, 0 to 15
   * - confidence
     - [11:4]
     - 0 to 255
   * - age
     - [3:0]
     - frames in which the mask confirmed the label, saturating at 15

The map is 100 rows of 40 words. Word w of row r holds elements x = 4w to
4w + 3 of image row y = r. The empty element is all zeros (label 0,
confidence 0, age 0).


Memories and bank mapping
=========================

Each buffer (A and B) has four banks. Bank k = 2p + q is selected by the row
parity p = r & 1 and the word parity q = w & 1, and it stores word w of row r
at address (r >> 1) * 20 + (w >> 1). A bank therefore uses addresses 0 to 999
of its 1,024 words. Any 2 x 2 block of words touches each bank of a buffer
exactly once, so one access to all four banks of a buffer returns any
2 x 8-element window in one cycle.

.. list-table:: Banks
   :header-rows: 1
   :widths: 10 10 10 20 20 30

   * - bank k
     - p
     - q
     - buffer A
     - buffer B
     - bank pair
   * - 0
     - 0
     - 0
     - A0
     - B0
     - ``u_pair0``
   * - 1
     - 0
     - 1
     - A1
     - B1
     - ``u_pair1``
   * - 2
     - 1
     - 0
     - A2
     - B2
     - ``u_pair2``
   * - 3
     - 1
     - 1
     - A3
     - B3
     - ``u_pair3``

Every bank is one RM_IHPSG13_1P_1024x64_c2_bm_bist single-port macro behind
``map_sram`` (clock, enable, write enable, 10-bit address, 64-bit write and
read data, one-cycle read). The IHP wrapper ties the bit mask to all ones,
every BIST input low and A_DLY high, which is 208 tied pins per macro. A word
is always written whole.

In the macro's slow Liberty the read data arrives up to 7.58 ns after A_CLK
over the table's clock slews and loads, the data inputs need up to 1.22 ns of
hold and the address inputs up to 1.38 ns, and A_DOUT may drive 64 fF. The read data is therefore
captured in flip-flops beside the pins in the cycle of the read, and nothing
else happens in that cycle.

After a core reset both buffers are empty. A fetch or readout of an empty
buffer returns zero words whatever the SRAM holds. A buffer becomes full when
an update has written its last word into it and it has been swapped to the
front.


Warp
====

A vector holds two signed 8-bit components in eighths of an element, dx and dy,
from -128 to +127 (-16 to +15.875 elements). The motion estimator saturates at
those values. Vector (n, w) covers map rows 4n to 4n + 3 and word column w, so
word (r, w) uses vector (r >> 2, w).

For the destination element at x = 4w + e, y = r the source point is split
into integer and fraction parts. The shifts are arithmetic, so the integer
part rounds toward minus infinity and the fraction is never negative::

   ix = x + (dx >>> 3)        fx = dx & 7
   iy = y + (dy >>> 3)        fy = dy & 7

The four neighbours, in index order, and their bilinear weights are::

   n0 = (ix,     iy)          w0 = (8 - fx) * (8 - fy)
   n1 = (ix + 1, iy)          w1 = fx * (8 - fy)
   n2 = (ix,     iy + 1)      w2 = (8 - fx) * fy
   n3 = (ix + 1, iy + 1)      w3 = fx * fy

The weights always sum to 64. A neighbour with x outside 0 to 159 or y outside
0 to 99 reads as the empty element. A neighbour inside the map reads the front
buffer, which gives zero while the front buffer is empty. The bank addresses of
outside neighbours are clamped into the map, and the clamped value is never
observable.

The four elements of a destination word lie in one 4 x 4 block and share one
vector, so their eight neighbours lie in one 2 x 8-element window::

   s  = 4w + (dx >>> 3)
   ws = floor(s / 4)          window start word, words ws and ws + 1
   o  = s - 4 * ws            element offset, 0 to 3

The window covers rows iy and iy + 1. Element e of the destination word takes
its neighbours from window columns o + e and o + e + 1, so no offset passes
column 7.


Fusion
======

Each lane fuses one element per cycle from its four neighbours (confidence
c_i, label l_i, age a_i) and the mask element (label ml, confidence mc). All
arithmetic below is exact integer arithmetic, and ``>>>`` is an arithmetic
shift.

1. Bilinear confidence::

      cw = (w0*c0 + w1*c1 + w2*c2 + w3*c3 + 32) >> 6        range 0 to 255

2. Weighted label vote. Each neighbour scores s_i = w_i * c_i. For each i,
   T_i is the sum of s_j over every j with l_j = l_i. The winner index k is
   the lowest i with T_i = max(T). If max(T) = 0, the warped element is
   empty (wl = 0, cw = 0, wa = 0). Otherwise wl = l_k and wa = a_k.

3. Blend toward a target, with gain g from 0 to 255, computed signed::

      blend(from, to, g) = from + (((to - from) * g + 128) >>> 8)

   The result always lies between from and to, so it needs no saturation.

4. Same label (ml = wl)::

      out = (wl, blend(cw, mc, gain[wl]), min(wa + 1, 15))

5. Label change accepted (ml != wl and mc > cw + threshold[wl], compared
   on 9 bits without wrap)::

      out = (ml, mc, 0)

6. Label change rejected (ml != wl otherwise). The confidence decays toward
   zero and the age is kept::

      out = (wl, blend(cw, 0, gain[wl]), wa)

The gain and the hysteresis threshold are always those of the warped label wl,
never of the mask label. Note these consequences of the vote, which the
reference model must follow exactly:

* A neighbour whose own score is 0 still belongs to its label's total. When
  its label wins and it has the lowest index of that label, the age comes
  from it. If n0 has w0 = 0 and label 3, and label 3 wins through n1's
  score, then wa = a0.
* Outside neighbours take part as label 0 with score 0. When every score is
  0, as for elements 145 to 159 of every row when dx = +127, the result is
  the empty element by rule 2, whatever the clamped addresses read.
* When two labels tie, the label of the lowest-index neighbour among the
  tied labels wins.

Gains and thresholds are per label, 16 of each. Their defaults are gain 64 and
threshold 32 for every label.


Frames, pairing and errors
==========================

Each input stream is framed by its own tuser[0] (first beat of a frame) and
tlast (last beat of each row). On the first beat, tuser[3:1] carries a 3-bit
frame number. The upstream engines number images modulo 8 and give the mask and
the vectors of one image the same number. The beat formats are given in the
interface description.

Start of an update
------------------

An update starts when the mask input accepts a first beat (tuser[0] = 1) while
all of these hold:

* the previous update has been swapped or aborted,
* the core holds a configuration set received since its last reset,
* the buffer that the update will write is not under readout,
* the vector buffer holds vector (0, 0) of a frame, and that frame's number
  equals the mask beat's.

The newest received configuration set is applied to the lanes in that cycle
and stays in force until the update ends.

Frame pairing
-------------

The mask input compares frame numbers while the first beat is on offer and
vector (0, 0) is in the buffer. With d = (vector number - mask number) mod 8:

.. list-table:: Frame pairing
   :header-rows: 1
   :widths: 12 88

   * - d
     - outcome
   * - 0
     - The frames pair. The beat is accepted and the update starts as soon as
       the other start conditions hold.
   * - 1 to 4
     - The mask frame is older. The beat is accepted and discarded, the mask
       input drops the rest of that frame, and the vector buffer is kept.
   * - 5 to 7
     - The vector frame is older. The mask beat is not accepted and stays on
       offer. The vector buffer is flushed and the vector input drops beats
       until its next first beat. The comparison is repeated when the next
       vector (0, 0) arrives.

The mask beat is kept in the last case because the vector stream of the same
image is usually just behind it. Dropping both would keep the streams one
frame apart.

Framing errors
--------------

A framing error is any of these on a beat accepted inside a frame of either
stream, the first beat included:

* tuser[0] = 1 on any beat after the first,
* tlast = 0 on word (or block column) 39,
* tlast = 1 on any other word.

A framing error has these effects:

* the error beat is discarded,
* a running update ends without a swap, and the back buffer's contents are
  then undefined but never read out,
* the vector buffer is flushed,
* both inputs drop beats until their next frame.

An update whose last mask beat has been accepted is complete and always
swaps. The effects act from the clk edge after the one that accepts the error
beat. For a vector framing error, s_vec_tready can therefore be 0 for one
cycle before the vector input's drop shows. A mask first beat of the
vectors' frame that is accepted at the error beat's edge starts an update
that the error then aborts, and one accepted at the next edge is discarded.
In both cases the mask input drops that frame, and FRAME_DROPS does not count
it. A first beat whose frame was found older than the vectors' before the
effects act starts no update: it is discarded, the mask input drops its
frame, and FRAME_DROPS counts the mismatch as at any other time. A mismatch
with the vectors older found in the cycle before the effects act is counted
beside the vector error as well.

After a core reset both inputs also drop beats until their next frame. The
port-level behaviour of an input while it drops beats, and the counters that
record errors and mismatches, are given in the interface description.


Buffers and readout
===================

The update reads the front buffer and writes the back buffer. When the last
word of an update has been written, front and back swap and the written
buffer is full. An aborted update leaves front and back as they were.

After each swap the new front map is read out once, whole, in raster order on
the readout stream. Only one readout runs at a time. If a swap happens while a readout
is still running, the new map's readout starts after the running one's last
word. A readout keeps the buffer that it started on, even after a later swap.

A buffer is under readout from the swap that makes it front until its
readout's last word has been transferred on m_map. An update that would write
a buffer under readout waits, and WAIT_COUNT records the wait.

A readout reads a bank only in a cycle in which the fetch does not use it. The
readout pauses in every cycle that follows an accepted beat, whether or not
that beat's fetch reads a macro, so at 4 lanes a readout pauses while the
update streams. At 2 lanes the readout takes the alternate cycles. Reads are sent only against credits
for the readout's output buffer, so m_map_tready low never stalls the bank
pairs.


Fetch reads
-----------

A fetch reads a bank's macro only for a word that the window needs and that
the bank's capture register does not already hold. In a beat's cycle 0 the
warp address unit forms the four bank addresses from the source point, which
was loaded at the edge that accepted the beat, and compares each with the
last address that the fetch read from that bank in the running update. The
macro is read in cycle 1 only when all of these hold:

* the window row and word that the bank serves lie inside the map,
* the address differs from the bank's last fetch address, or the bank has
  no valid last address,
* the front buffer is full.

Otherwise the capture register keeps its word and the bank pair's A/B select
still follows the fetch, so the window is the same as with a read. A word
outside the map is zeroed at the shifter, and an empty front buffer is zeroed
at the bank pair, so neither needs a read. The front buffer is checked in
cycle 1, when the macro would be read.

A bank's last address is valid from the fetch read that set it until one of
these, each of which clears its valid bit:

* an update starts, since the front buffer may have been written since the
  last fetch (after a swap, or after an aborted update),
* a readout read is presented to the bank, since the readout's capture
  overwrites the register; a read presented in the beat's own cycle 0 counts,
  because it is captured before the fetch's word would be,
* a core reset.

The valid bits stay on the free clock, so a readout read clears them while the
update pipeline's gated clock is stopped. No readout read is presented in
cycle 1, since the readout pauses behind an accepted beat, and one presented
in cycle 2 or later is captured at the edge that loads the window register at
the earliest, so it never reaches that beat's window.

When two consecutive beats of a row have equal vectors, the next window starts
one word to the right, and the banks of the shared word keep it. A fetch then
reads two macros instead of four. Where the vector changes between two word
columns the compare still decides, so a changed window is always read. An RTL
assertion compares every window word inside the map with a shadow of the words
written into the front buffer in every bench run.

.. list-table:: Macro reads in the workload run at 4 lanes, five frames
   :header-rows: 1
   :widths: 40 20 20 20

   * - reads
     - fetch
     - readout
     - total
   * - every bank on every beat (release 1.2)
     - 80,000
     - 20,000
     - 100,000
   * - only needed words (release 1.3)
     - 33,276
     - 20,000
     - 53,276


Update pipeline
===============

The update pipeline never stalls. A mask beat is accepted only when its
vector is in the buffer, and then it moves one stage every cycle. Back-pressure
exists only at s_mask_tready and s_vec_tready. The address generator works one
position ahead, so the fetch leaves in the cycle after the beat is accepted.

.. list-table:: Pipeline at 4 lanes
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - stage
     - place
   * - 0
     - beat accepted into the input register
     - west edge
   * - 1
     - precomputed addresses and enables reach all four source banks
     - travel to the pairs
   * - 2
     - SRAM read, data captured beside the pins
     - pair channel
   * - 3
     - A/B select, window travels to the shifter register
     - pair to lanes
   * - 4
     - shift and border flags, lane input registers
     - lanes
   * - 5 to 8
     - the four lane stages
     - lanes
   * - 9
     - packer register
     - lanes
   * - 10
     - write data, address and enable reach the back buffer's bank
     - travel to the pairs

A beat whose handshake happens at clock edge t is written into the back bank at
edge t + 10 + 4/LANES, the edge that ends cycle 10 at 4 lanes. This latency is
11 cycles at 4 lanes and 12 at 2, within the limit of 12. An RTL assertion
checks exactly this edge count in every bench run, for every beat that is
accepted and not discarded, unless a core reset comes first. The mask word waits in a 48-bit delay line from
cycle 1 to cycle 5, placed along its route from the west edge.

With 2 lanes each word takes two cycles in the lanes. The mask input then
takes a beat at most every second cycle, the window register holds for two
cycles, and the packer writes once both halves are in, because the bit mask is
tied high. At 2 lanes there is no room for another stage.

The vector buffer holds one row of 40 vectors, and each slot is refilled once
its last use has passed. Vectors for block row n + 1 therefore refill the
buffer while row 4n + 3 is updated, and the vector stream costs no cycles when
it keeps ahead of the mask.

An update takes 4,000 x 4 / LANES cycles plus its latency:

.. list-table:: Update time
   :header-rows: 1
   :widths: 20 20 20 40

   * - LANES
     - latency
     - update cycles
     - budget
   * - 4
     - 11
     - 4,011
     - 8,500 (vertical blanking at 120 fps)
   * - 2
     - 12
     - 8,012
     - 8,500

The testbench's workload run sends frames at the operating condition, each mask
frame at full rate after the previous map's readout has ended, with the ISP
always ready. It prints ``FIGURE update_cycles N``, where N is the longest over
its frames of the cycles from the first cycle in which a frame's first mask
beat is on offer to the transfer of the first readout word of its map. N must
not exceed 8,500, and WAIT_COUNT must read 0 at the end of that run.

LANES is the sizing parameter of the top level, planned at 4. It takes 4 or 2
and no other value, because with 3 lanes one cycle's elements would straddle
two words and two vectors. LANES is set from the trial synthesis's cell
counts, as the value nearest 31,000 placed cells, and the choice is recorded
in the project's run records.


Units
=====

.. list-table:: Units
   :header-rows: 1
   :widths: 20 22 43 15

   * - unit
     - module
     - function
     - planned cells (estimate)
   * - mask input
     - ``mask_input``
     - AXI4-Stream slave, row and word counters, framing checks, frame
       pairing
     - 500
   * - vector buffer
     - ``vector_buffer``
     - one row of 40 vectors, each slot refilled once its last use has
       passed
     - 1,500
   * - warp address
     - ``warp_address``
     - source point, window start, four bank addresses and border flags, one
       position ahead
     - 800
   * - bank pairs
     - ``bank_pair`` x 4
     - access mux (fetch, write, readout), two macros, capture registers,
       A/B select, tie cells for the tied macro pins
     - 4,000
   * - shifter
     - ``window_shifter``
     - aligns the 2 x 8 window to the lanes and applies the border flags
     - 600
   * - fusion lanes
     - ``fusion_lane`` x LANES
     - bilinear confidence, label vote, blend and hysteresis, four register
       stages
     - 15,500 at 4 lanes
   * - writeback
     - ``writeback_packer``
     - packs lane results into words and drives the back buffer's bank
     - 600
   * - buffer control
     - ``buffer_control``
     - front and back buffer, empty flags, swap, update sequencing
     - 300
   * - readout
     - ``map_readout``
     - credit-based reads, output buffer, AXI4-Stream master
     - 1,200
   * - registers
     - ``apb_registers``
     - APB3 slave, staging and committed configuration, status
     - 1,500
   * - crossings
     - ``config_transfer``, ``status_transfer``
     - handshakes between pclk and clk
     - 500
   * - clock tree, hold and repair buffers
     -
     -
     - 4,000

The lanes and their pipelines make up about half of the estimate. The tie
cells are counted in the bank-pair line, and at one tie cell per pin they would
be 1,664 cells.


Configuration and status crossings
==================================

The configuration exists in five copies:

.. list-table:: Configuration sets
   :header-rows: 1
   :widths: 20 15 65

   * - set
     - clock
     - role
   * - staging
     - pclk
     - LABEL_CFG registers, written by software, used by nothing else
   * - committed
     - pclk
     - copy of all 16 staging registers taken at once by CTRL.COMMIT
   * - transfer
     - pclk
     - copy of the committed set, held stable for the clk side to sample
   * - received
     - clk
     - last complete set loaded from the transfer register
   * - applied
     - clk
     - set in use by the lanes, taken from the received set at the start of
       each update

The committed set is marked pending by a COMMIT, by the release of presetn
(which commits the defaults), and by a request from the clk side after a core
reset. The transfer is a four-phase handshake, each request and acknowledge
passing a two-stage synchronizer:

1. At a pclk edge where presetn is released, the set is pending, req = 0
   and the synchronized ack = 0, the committed set is copied into the transfer register, pending
   is cleared and req rises. The transfer register has no reset and changes
   only here.
2. At the first clk edge where the synchronized req = 1 and ack = 0, the
   received set is loaded from the transfer register in one cycle and ack
   rises.
3. At the first pclk edge where the synchronized ack = 1, req falls.
4. At the first clk edge where the synchronized req = 0, ack falls.

The transfer register changes only while req and the synchronized ack are both
low and presetn is released, so the clk side never samples it while it
changes. A presetn drops req at once, but the clk side can still load on the
req that it has already synchronized, so the copy waits for the release, and
a presetn in any cycle of a transfer cannot tear the set. The status snapshot
is held the same way while rst_n is asserted. The clk side keeps its last complete
set. A COMMIT during a transfer only marks the set pending again, and a new
transfer follows the current one.

After a core reset the clk side holds no set. It raises a need flag, which
crosses to pclk, and lowers it at the edge that loads a received set. While
the synchronized need flag is 1, the pclk side treats the committed set as
pending. No update starts without a received set, so the first update after a
core reset never runs on reset values. This needs pclk running and presetn
released.

Status crosses from clk to pclk as one set (WAIT_COUNT, MASK_ERRORS,
VECTOR_ERRORS, FRAME_DROPS, UPDATES) through the same kind of handshake, with
clk as the sender and a new transfer starting whenever the previous one has
finished. Each of the four steps takes at most three cycles of the clock that
acts (two synchronizer stages and the action), and one more if a first stage
goes metastable. A whole transfer, from one start to the next, therefore takes
at most 6 cycles of each clock, or 8 of each with metastability. presetn
clears only the pclk side, so a request that the pclk side sees at the second
pclk edge after the release was raised before it. That request is
acknowledged without a load, and the first set loaded after presetn comes
from a snapshot taken after the release. The bounds
that software sees are given in the interface description.


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 18 18 15 15

   * - clock
     - function mode
     - shift mode
     - setup uncertainty
     - hold uncertainty
     - domain
   * - clk
     - 9.708 ns (103 MHz)
     - 40 ns
     - 0.3 ns
     - 0.05 ns
     - core
   * - pclk
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
     - 0.05 ns
     - APB registers

clk and pclk are asynchronous in every mode. The only signals between them are
the request, acknowledge and need flags of the two crossings, each through a
two-stage synchronizer, and the transfer registers, which are stable whenever
they are sampled.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - scan_en
     - test_mode
     - use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift, every clock gate open, reset synchronizers bypassed

Each mode has its own constraints.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Each is asserted
asynchronously and released through a two-stage synchronizer on its own clock,
which test_mode bypasses. Every tready and m_map_tvalid comes from a flip-flop
that the synchronized reset clears and that sets only after the release, so no
port accepts a transfer while the logic behind it is in reset.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - rst_n alone
     - Aborts a running update without a swap, empties both buffers, clears
       the vector buffer, abandons a running readout, clears the status
       counters, and requests the committed set. No update starts until the
       set has arrived, and both inputs drop beats until their next frame.
       The pclk domain carries on.
   * - presetn alone
     - Returns every register, the staging and the committed set to their
       defaults and marks the defaults pending on release. The core takes
       them at the first update start after that transfer. The status
       registers read 0 until the next status transfer. The core carries on
       with its last complete set and never waits on presetn.
   * - both
     - Both effects. The core's first update waits for the default set,
       which follows the release of presetn.

Each reset must stay asserted for at least 4 cycles of clk and 4 cycles of
pclk, with both clocks running. At 103 and 50 MHz that is 80 ns for either
reset. The reasons are:

* Within its own domain, the clock gates take their enable while their
  clock is low, so the gated clocks stop one cycle after the reset clears
  the enables. The two-stage release follows, and the fourth cycle is
  margin.
* A core reset withdraws the status request. The pclk side must finish any
  load that it began on that request and see the request low before the clk
  side can start a new transfer. That takes three pclk edges, and one more
  covers a metastable first stage.
* An APB reset withdraws the configuration request. The clk side must see it
  low and drop its acknowledge before the pclk side, whose synchronized
  acknowledge restarts at 0, begins the transfer of the defaults. That takes
  three clk edges, and one more covers a metastable first stage. A shorter
  presetn can lose that transfer, and the core would keep its old set.

The two resets can be released in either order. The edge at which each input
can first accept a beat after its reset is given in the interface
description.


Scan and clock gating
=====================

Every flip-flop is on a scan chain. There are eight chains (scan_in[7:0],
scan_out[7:0]). Chains 0 to 6 hold the clk domain and chain 7 the pclk
domain. In the RTL scan_in is unused and scan_out is driven 0. The chains are
stitched by location after the first global placement. No chain ends on a
synchronizer's first stage, to keep a port load and a long wire off a node that
can go metastable.

Integrated clock gates (sg13g2_slgcp_1 behind ``clock_gate``) gate the lanes,
the capture registers of each macro, the vector buffer slots, the readout
output buffer and the configuration registers. Their test enable is scan_en,
so every gated clock runs during shift.

The update pipeline's data registers are gated as well, so that they stop
while the readout runs and between frames. These gates also take scan_en as
their test enable. Each stage's data is used only with its own valid bit,
which stays on the free clock with every other control register, so a stopped
data register holds a value that no stage uses. The status counters keep
their asynchronous reset and hold their counts, which the status transfer
samples, and m_map_tdata holds the last word on the port.

.. list-table:: Clock gates on data registers
   :header-rows: 1
   :widths: 24 46 30

   * - unit
     - registers
     - enable
   * - mask input
     - input register and the mask delay line
     - s_mask_tready, or a valid beat in cycles 0 to 4
   * - warp address
     - source point, fetch addresses and reads, last fetch addresses,
       controls of cycles 1 to 4
     - as the mask input
   * - writeback
     - lane stage flags, write data, bank and address
     - a valid element in the lanes or at the write
   * - readout
     - read pipeline and m_map_tdata
     - a readout is active
   * - event counters
     - the five status counters
     - any event in the cycle

Every enable comes from flip-flops that the synchronized reset clears, so each
gate's enable path is short and never unknown after reset. The registers that
a gate holds are loaded only at edges that its enable opens:

* a beat is accepted only while s_mask_tready is 1, and the source point and
  the input register load at that edge from the vector and the position of
  that cycle, so a gate that opens again after a stall passes no stale point,
* every stage of the delay line, of the controls and of the lane flags moves
  only with a valid element in the stage before it (cycles 0 to 9),
* the readout's read pipeline loads in the cycles after a read is issued,
  and a read is issued only while a readout is active, so nothing in it loads
  at the edge where a readout starts,
* a counter changes only in a cycle with its event.


Timing targets
==============

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% on-chip
variation on cells and wires, and hold also at the fast corner (1.32 V).
Every path between clk and pclk passes a synchronizer or samples a stable
transfer register, so it is bounded by one period of the capturing clock
instead of being timed between the clocks.

.. list-table:: Port budgets (external delay, minimum 0 ns)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - mode
     - input delay
     - output delay
     - left inside
   * - s_mask_*, s_vec_* (tready included)
     - func
     - 4.4 ns
     - 4.4 ns
     - 5.008 ns
   * - m_map_* (m_map_tready included)
     - func
     - 3.9 ns
     - 3.9 ns
     - 5.508 ns
   * - paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr
     - func
     - 9 ns
     - 9 ns
     - 10.4 ns
   * - every other port, every port in shift
     - both
     - 40% of period
     - 40% of period
     - 60% of period less uncertainty

Every input is driven by sg13g2_buf_4 and every output drives 10 fF. The time
left inside is the period less the external delay and the setup uncertainty,
for example 9.708 - 4.4 - 0.3 = 5.008 ns on the streams. A path from an input
straight to an output gets the period less both delays, so s_mask_tready and
s_vec_tready come straight from flip-flops and m_map_tready goes straight into
one, each beside its pins. On APB such a path would have only
20 - 9 - 9 - 0.6 = 1.4 ns, so prdata, pready and pslverr come from flip-flops
loaded at the end of the setup phase.

The read path from a macro to its capture flip-flops sets the macro clock
plan. With the clock slew at the macro clock pins held to 0.35 ns and the full
64 fF load, the read takes 7.51 ns:

.. list-table:: Read path budget (estimate from the macro's Liberty)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 9.708
   * - setup uncertainty
     - -0.300
   * - read, A_CLK to A_DOUT
     - -7.510
   * - 5% late derate on the read
     - -0.376
   * - macro clock ahead of the capture flip-flops
     - +0.5
   * - left for the wire, the capture setup and the clock derate
     - 2.022

Hold into the macros is the opposite case. The inputs need up to 1.38 ns of
hold, and under 5% variation the 0.5 ns early macro clock is worth only
about 0.2 ns of hold at the slow corner. Address and data sources within about
1 mm of a macro therefore need delay cells, sized from the derated offset.


Power
=====

Power is judged as energy per core clock cycle on the testbench's workload
run, at the typical corner, with the workload's activity on the final netlist
and its extracted parasitics. At 4 lanes, the built configuration, the
workload runs five frames, each an update of about 4,020 cycles followed by
the map's readout of about 4,010, so the update pipeline idles during half of
the run and the readout during the other half. The limit is 270 pJ per cycle
at both grades (27.8 mW at 103 MHz and 32.4 mW at 120 MHz), 10% below release
1.2, with the update time held at 4,100 cycles at most. At 2 lanes an update
takes 8,012 cycles, so these two figures apply to 4 lanes only.

Release 1.2 took 31.1 mW at 103 MHz and 36.1 mW at 120 MHz, 301 pJ per cycle
at either grade. Sign-off's groups at 103 MHz were 11.5 mW in the macros,
5.1 mW in the clock network, 10.4 mW in the registers and 4.0 mW in the
combinational logic. The causes and the changes that follow from them are:

.. list-table:: Causes and changes
   :header-rows: 1
   :widths: 32 40 28

   * - cause
     - change
     - saving estimated at 103 MHz
   * - Every fetch read all four banks, also for an empty front buffer and
       for words outside the map, although consecutive windows share half of
       their words.
     - Fetch reads as above: 53,276 macro reads in the workload instead of
       100,000.
     - 5.4 to 8.3 mW (see below)
   * - About 500 registers of the mask input, warp address, writeback and
       readout, and the 80 status counter bits, ran on the free clock
       through the half of the run in which their unit idles.
     - Clock gates on data registers as above.
     - 1.5 to 2 mW in the registers and their clock branches
   * - The clock network itself.
     - Not changed in this release.
     - none

Sign-off computes a macro's read and write power from the probabilities of
A_MEN, A_WEN and A_REN as if they were independent, so most of its macro
figure falls with about the square of the read rate. Scaling the whole macro
group by the read ratio (0.53) gives 5.4 mW, and by its square 8.3 mW, so
the saving lies between the two. Counted as one Liberty read energy (91.8 pJ
at the typical corner) for each read, it would be about 11 mW, because
sign-off's macro figure is about half of that count.

Measured on the layouts (run record Power recovery (release 1.3)), the fetch
reads saved 6.9 mW at 103 MHz and 8.1 mW at 120 MHz, nearly all in the
macros, and the clock gates 2.0 and 2.4 mW, nearly all in the clock network
of the gated units. Release 1.3 takes 22.1 mW at 103 MHz and 25.7 mW at
120 MHz, 214.5 and 214.1 pJ per cycle (run record-1.3).


Floorplan
=========

Outline
-------

The outline is an L. Its bounding box is W x H with W = 2H, and the sensor
receiver owns the northeast corner, 0.4W by 0.5H. The die and the core are
drawn as L-shaped polygons, with no rows, pins, cells or wires in that corner.
The core is the die inset by 20 um on every edge, the notch included, so the
core's notch is also 0.4W x 0.5H and the core area is::

   A_core = (W - 40)(H - 40) - 0.2 W H = 1.6 H^2 - 120 H + 1600   (um, W = 2H)

The core is sized so that standard cells (with scan flip-flops) and macros
fill 52% of it. The first estimate gives:

.. list-table:: Outline from the first estimate
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - macros, 8 x 784.48 x 336.46 um
     - 2.11 mm2
   * - standard cells (estimate)
     - 0.70 mm2
   * - core at 52%, 2.81 / 0.52
     - 5.41 mm2
   * - H from the core area
     - about 1,876 um
   * - die, W x H
     - about 3,752 x 1,876 um
   * - inside corner of the die (0.6W, 0.5H)
     - about (2,251, 938) um

The outline is fixed at RTL freeze from the measured cell area, with the same
formula. The RTL froze at commit 9b3d65a. The measured figures are 452,655 um2
of standard cells after synthesis of RTL 9f4b037 (452,596 um2 at the frozen
RTL, under 0.1% apart), 82,156 um2 that the scan flip-flops add, and
2,111,569 um2 of macros, which at 52% give the frozen outline below. Later RTL
changes need a reason from a report, a review or a failing test, and are
listed below.

.. list-table:: Changes after the freeze
   :header-rows: 1
   :widths: 16 42 42

   * - release
     - change
     - reason
   * - 1.0
     - The transfer registers and the status snapshot are gated by their own
       side's reset (commit 1347d3c). Two gate inputs, outline kept.
     - The bench's resets run found an update that started with a
       configuration set that was never on offer.
   * - 1.2
     - CONFIG_STATUS bit 2, STATUS_VALID, reads the status transfer's valid
       flag. Made as a metal-only ECO on spare cells of the release 1.1
       layout, with the RTL and testbench changes kept as patches.
     - Software could not tell a status count of zero from a status set that
       had not arrived yet after presetn, and had to wait a fixed time.
   * - 1.3
     - STATUS_VALID is in the RTL. The fetch reads only the words that it
       needs, and the update pipeline's data registers, the readout's read
       pipeline and the status counters are on gated clocks. Outline, pins
       and latency kept.
     - Power, to bring the workload's energy per cycle to 270 pJ or less.
   * - 1.7
     - A buffer is no longer under readout in the cycle after its last word's
       transfer, a first mask beat with tlast = 1 is a mask framing error,
       and a status request raised before presetn's release is acknowledged
       without a load. Every layout is laid out again, its flow aimed at the
       reset's assertion and its SDF checked for it. Outlines, pins and
       latency kept.
     - WAIT_COUNT counted a wait that did not happen, a first beat with
       tlast = 1 was fused as a good frame, and the first status set after
       presetn could carry counts from before it.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - die bounding box, W x H
     - 3,646.40 x 1,823.06 um
   * - notch at the northeast, 0.4W x 0.5H
     - 1,458.72 x 910.98 um
   * - core margin
     - 20 um
   * - L-shaped core area
     - 5,101,563 um2
   * - utilization at the floorplan, scan included
     - 51.9%

Bank pairs
----------

The macro is 784.48 x 336.46 um with all its signal pins on one long edge and
its supply pins (VDD!, VDDARRAY! and VSS!) on Metal4. Banks Ak and Bk form
bank pair k. Ak is placed below in orientation FS with its pins up, and Bk
above in orientation N with its pins down, so both pin edges face a 100 um
channel between them. A pair is 784.48 um wide and 2 x 336.46 + 100 =
772.92 um tall, about 785 x 773 um.

The channel holds both capture registers, the A/B select, the access mux, the
tie cells and the hold buffers, about 17,500 um2 of cells per pair. The halo
on the pin edges is at most 10 um, which leaves 100 - 2 x 10 = 80 um of rows
(21 rows of 3.78 um) and about 62,800 um2 of row area in the channel, 28% of
it used. The platform's default halo of 40 um would leave 20 um and
15,700 um2, too little. Signals cannot cross a macro from north to south,
because Metal1 to Metal4 are blocked over it and Metal5 runs east to west, so
each channel is entered from its open end.

.. list-table:: Pair placement (first estimate, die coordinates in um)
   :header-rows: 1
   :widths: 8 32 30 30

   * - pair
     - place
     - extent
     - channel opens toward
   * - 0
     - west arm, northwest corner
     - x 20 to 805, y 1,057 to 1,830
     - east, into the central gap
   * - 1
     - west arm, north of the inside corner
     - x 1,415 to 2,200, y 1,057 to 1,830
     - west, into the central gap
   * - 2
     - west arm, southwest corner
     - x 20 to 805, y 20 to 793
     - east, toward the lanes
   * - 3
     - south arm, east end
     - x 2,895 to 3,680, y 20 to 793
     - west, toward the lanes

Lanes and pins
--------------

The lanes, the shifter and the packer sit around the inside corner, in the
L-shaped region of x 805 to 2,220 below y 1,057 and x 2,220 to 2,895 below the
notch, where the four channels meet within about 2 mm. The mask and vector
pins and the input registers sit on the west edge between pairs 0 and 2, and
the mask's delay line follows that band east to the lanes. The APB pins and
registers sit on the north edge in the gap between pairs 0 and 1, and the
configuration runs south to the lanes. Readout, clock, reset and scan pins
sit on the south edge between pairs 2 and 3, with the readout output buffer
next to them.

Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 straps north to south over
the whole core, and Metal5 straps east to west over every macro, which meet the
macros' Metal4 supply pins. VDD! and VDDARRAY! both join VDD. TopMetal1
carries the block's supply pins, and the chip joins them from its own
TopMetal2, which the block never uses. Static IR drop is analysed with sources
at those crossings, at the pitch stated in the integration notes, and must
stay within 3% on VDD and on VSS. The 3% is the block's own share, and the
chip's grid has a share of its own.

Clock tree
----------

clk enters on the south edge below the inside corner, at the centre of the
lanes and within reach of all four channels. The macros' clock pins hang on a
branch of their own and arrive about 0.5 ns before the mean of the registers,
which gives the read path its margin. The slew at the macro clock pins is at
most 0.35 ns, and every clock net has a fanout of at most 8. pclk enters on
the north edge with the APB pins and drives only the registers and the pclk
side of the crossings.

Routing
-------

Signals route on Metal1 to Metal5. TopMetal1 carries power only, and TopMetal2
belongs to the chip.

Compact derivative
==================

The compact derivative is a second layout of the block in a smaller L, for a
chip that cannot give the block release 1.3's outline. It shares the RTL, the
synthesized netlist and the constraints with the release layout, and so its
function, latency, registers and port budgets. Everything from the floorplan
on is its own: outline, macro and pin places, scan chains stitched by
location, clock tree, timing repair, spare-cell places, hand-off views
(region_stabilizer_compact_*) and sign-off configuration. That configuration
takes the specification's limits for the derivative, which are those of the
release layout without its outline, and holds the derivative's own outline
as a goal. The equivalence, scan shift, four-state, floorplan, clock tree,
TopMetal2 and hand-off checks run on its layout as on the release layout,
and CI runs its flow through placement with its early checks.

Outline
-------

The derivative keeps the L's shape and its 20 um core margin, and is sized
so that the placed cells (spare and tie cells included, fill excluded) and the
eight macros fill 70% of the L core, as the floorplan check measures it on
the placed layout before timing repair. Release 1.3's placed layout holds
588,374 um2 of cells, so with 2,111,569 um2 of macros 70% needs a core of
3,857,061 um2. The core area formula above gives, inverted::

   H = (120 + sqrt(14400 + 6.4 (A_core - 1600))) / 3.2 = 1,590.3 um

Rows and sites lie on grids that start at the die's origin (3.78 um and
0.48 um), so H is 20 um plus whole rows, W is 20 um plus whole sites and
nearest to 2H, and the inside corner lies 20 um plus whole rows and sites
from the origin. The north, east and notch edges of the core then lie on the
grids, and the rows start 0.16 um and 2.68 um inside the west and south core
edges, as in release 1.3. The inside corner is rounded down and to the west,
so the notch is never smaller than 0.4W x 0.5H. Release 1.3 rounded its
corner to the nearest row, and its notch is 910.98 um tall against 0.5H =
911.53 um, 0.55 um short.

The south arm bounds H from below. Its core reaches from y = 20 um to 20 um
below the inside corner, and a pair with a 100 um channel (772.92 um) would
need H of at least 1,635 um, a core of 4.08 mm2 and 66% utilization. Pair 3
therefore has a narrower channel with 16 rows between its halos (80.48 um,
see Channels). A's halo edge lies on a row boundary, so the pair spans y =
23.98 to 777.38 um, and the south arm's core must reach 777.38 um.

.. list-table:: Outlines on the grids near 70% (utilization with release 1.3's cells)
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - H (um)
     - W (um)
     - south arm core top (um)
     - utilization
     - pair 3's channel
   * - 1,588.70
     - 3,177.44
     - 771.12
     - 70.2%
     - 14 rows at most
   * - 1,592.48
     - 3,185.12
     - 774.90
     - 69.9%
     - 15 rows, one gcell edge over at its mouth
   * - 1,596.26
     - 3,192.32
     - 774.90
     - 69.6%
     - 15 rows
   * - 1,600.04
     - 3,200.00
     - 778.68
     - 69.2%
     - 16 rows (frozen)

.. list-table:: Compact outline, frozen at its first placement that met timing
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - compact
     - release 1.3
   * - die bounding box, W x H
     - 3,200.00 x 1,600.04 um
     - 3,646.40 x 1,823.06 um
   * - notch, at least 0.4W x 0.5H
     - 1,280.16 x 801.36 um
     - 1,458.72 x 910.98 um
   * - inside corner of the die
     - (1,919.84, 798.68) um
     - (2,187.68, 912.08) um
   * - bounding box area
     - 5,120,128 um2
     - 6,647,606 um2
   * - L-shaped die area
     - 4,094,259 um2
     - 5,318,741 um2
   * - L-shaped core area
     - 3,903,857 um2
     - 5,101,563 um2
   * - utilization at placement
     - 69.2%
     - 52.9%

The floorplan check holds the derivative to 69 to 71%. Sign-off's die area
is the bounding box's, and the derivative's configuration holds it to
5,120,128 um2 within 600 um2, less than one column of sites, so only this
outline passes.

Macro arrangement
-----------------

A fetch reads a word from every bank pair, so the window crosses all four
pairs into the shifter. The lanes fuse it with the mask, the packer writes
the result into the back buffer, again through all four pairs, and the
readout reads every pair and leaves on the south edge. The lanes also read
the configuration set, a mux of 16 gains and 16 thresholds by label, in
every cycle. Every pair's channel should therefore open toward one region
that holds the shifter, the lanes, the packer, the readout and the
configuration registers.

The pairs stand at release 1.3's corners: pairs 0 and 2 at the west arm's
northwest and southwest corners, pair 1 north of the inside corner, and pair
3 at the south arm's east end. The floorplans tried on the way are in the run
record Compact derivative (release 1.4). They gave the rest of the
arrangement:

* Two columns of two pairs in the west arm split the free area into a gap
  between the columns and the south arm, joined only through pair 3's
  channel, and put the configuration registers 1,000 um from the lanes
  (-1.7 ns placed).
* Pair 1's channel also leaves east, and with pair 1 against the notch its
  nets overfilled the 20 um core margin beside it. Pair 1 stands 38.4 um
  (80 sites) west of the notch's core edge, which gives that exit a
  corridor of 58 um to the inside corner.
* The gap between pairs 0 and 1 is 272 um wide. With cells in it, it had to
  carry the configuration set (512 bits of gains and thresholds from the APB
  side to the lanes), the words of pairs 0 and 1 and the APB bus, over 800
  vertical nets where Metal2 and Metal4 give about 680 tracks after the
  router's adjustments. The gap and the corridor beside pair 1 are soft
  placement blockages, so no cell but a repair or clock buffer stands in
  them. The APB and configuration registers then stand with the lanes, and
  the gap carries wires only, among them the APB bus (83 nets) in place of
  the configuration set.

.. list-table:: Pair placement of the compact derivative (die coordinates)
   :header-rows: 1
   :widths: 8 32 30 30

   * - pair
     - place
     - extent (um)
     - channel opens toward
   * - 0
     - west arm, northwest corner
     - x 20 to 805, y 806 to 1,579
     - east, into the gap
   * - 1
     - west arm, north of the inside corner, 38.4 um off the notch
     - x 1,077 to 1,861, y 806 to 1,579
     - west into the gap, east into the corridor
   * - 2
     - west arm, southwest corner
     - x 20 to 805, y 24 to 797
     - east, into the logic
   * - 3
     - south arm, east end, channel of 80.48 um
     - x 2,395 to 3,180, y 24 to 777
     - west, into the logic

The logic lies in one region of x 805 to 2,395 and y 20 to 797, under pair 1
and between pairs 2 and 3, about 1.24 mm2. Pairs 2 and 3 open into it from
the west and the east, about 800 um from its middle. Pairs 0 and 1 open into
the gap and the corridor, and their words travel farthest: from the far end
of pair 0's channel (x = 20 um) along the channel, down the gap and into the
logic, about 2.3 mm. The read data is captured beside the pins, so this
distance lies in the cycle after the read (the A/B select to the window
register, cycle 3 of the update pipeline), as for pair 3 in release 1.3.
The APB bus runs about 800 um from the north pins down the gap to its
registers, within its 9 ns budget on a 20 ns clock.

Channels
--------

A channel holds the pair's capture registers (128 flip-flops), the A/B
select, the access mux, the tie cells of 416 tied macro pins and the hold
buffers, 678 cells before repair. The halo on the pin edges stays 10 um, so a
100 um channel keeps 80 um of rows (21 rows) and pair 3's 16 rows (60.48 um,
about 47,400 um2, under 40% used).

The nets that leave a channel through its mouth are the selected read word
(64), the write data (64), the fetch, write and readout addresses into the
access mux (30), and the enables, clock gates and scan, about 170 in all.
They leave on the horizontal layers Metal3 and Metal5, of which the global
router keeps 50% and 85% of the tracks for routing. An 80.48 um mouth has
191 tracks on each, so 96 + 163 = 259 tracks after the adjustments against
the 170 nets and the channel's own horizontal wiring. With 15 rows (76.70 um,
247 tracks) the global route left one gcell edge one track over in pair 3's
channel, and with 16 rows none. Signals cannot cross a macro from north to
south, so each channel is entered from its ends.

Power grid and clock
--------------------

The grid is that of release 1.3: Metal1 rails, TopMetal1 straps north to
south over the whole core at a pitch of 80.64 um for each net, and Metal5
straps east to west over every macro, 2 um wide for each net every 30 um,
joined to the macros' Metal4 supply pins and to the TopMetal1 straps. The
channels, the gap and the corridor carry no Metal5 straps. The TopMetal1
straps keep their offsets from the core's origin, so where the last strap
stands against the east and notch edges differs from release 1.3, and the
drop analysis takes the straps as drawn. Static IR drop is analysed as for
the release layout, with one TopMetal2 rail of each net every 150 um, and
must stay within 3% on each rail (integration notes).

The macros' clock branch runs as in release 1.3, from clk at the inside
corner north to the southern channels' height, east to pair 3 and west to
pair 2, and up the gap to pairs 0 and 1, and the macros arrive about 0.5 ns
before the registers' mean.

Pins
----

Every pin keeps its edge and its order along the edge from release 1.3. The
places are the derivative's own table (flow/compact/pins_frozen.tcl), written
by scripts/pin_map.py from the release table, which moves each edge's groups
and never puts two pins closer than two tracks.

.. list-table:: Pins of the compact derivative
   :header-rows: 1
   :widths: 22 10 68

   * - edge
     - pins
     - places
   * - west
     - 78
     - The mask and vector pins keep their spacing, moved down by 111.72 um
       to y 706 to 898, at the joint of pairs 2 and 0.
   * - north
     - 83
     - The APB pins close up into the gap between pairs 0 and 1, x 825 to
       1,056, with their gaps scaled down to 0.96 um at least.
   * - south
     - 88
     - The 68 readout pins stay at x 1,038 to 1,236 beside pair 2, clk
       moves with the inside corner to x 1,900, and the 19 reset and test
       pins close up between it and pair 3, x 1,960 to 2,375.

The west edge has no gap between macros, so the stream pins face pair 2's B
macro and pair 0's A macro, and each stream wire runs about 785 um on Metal5
over a macro before its first cell, and s_mask_tready and s_vec_tready leave
their flip-flops the same way. No cell can stand on that stretch. The Metal5
straps over the macros take 4 um of every 30 um, which leaves about 400 of
the 457 tracks in the 192 um pin band to the 78 nets. The port budgets are
the release layout's (4.4 ns on the streams), and sign-off's port check
judges them on the extracted layout at both grades.


Memory derivative
=================

The memory derivative is a third layout of the block, in which each map bank
is held in two RM_IHPSG13_1P_512x64_c2_bm_bist macros instead of one
1024x64, sixteen macros in all. It stands in the release layout's outline
with the notch corrected. Its RTL differs from release 1.5's only in the IHP
SRAM wrapper, which keeps the module name and ports of ``map_sram``, so
function, latency, registers, cycles per update and port budgets are those
of the release layouts, and the testbench and the constraints are theirs.
The derivative has a synthesized netlist of its own, and everything from the
floorplan on is its own. Sign-off judges it at both grades as the levels
region_stabilizer_m512 and region_stabilizer_m512-120.

Bank in two macros
------------------

Address bit 9 selects the macro. The lower macro holds words 0 to 511 at
their own addresses and the upper macro words 512 to 999 at address - 512,
which is address[8:0] in both cases. Upper macro addresses 488 to 511
(24 words) are never used.

.. list-table:: Words of a bank
   :header-rows: 1
   :widths: 22 24 24 30

   * - words
     - instance
     - macro address
     - unused
   * - 0 to 511
     - ``u_macro_lower``
     - address[8:0]
     - none
   * - 512 to 999
     - ``u_macro_upper``
     - address[8:0], that is address - 512
     - 488 to 511

Only the addressed macro is enabled. The other one sees A_MEN, A_WEN and A_REN
all low in that cycle, and both see them low while the bank is idle. Address
and write data go to both macros.

.. list-table:: Macro pins driven by the wrapper
   :header-rows: 1
   :widths: 16 42 42

   * - pin
     - ``u_macro_lower``
     - ``u_macro_upper``
   * - A_MEN
     - enable & ~address[9]
     - enable & address[9]
   * - A_WEN
     - write_enable & A_MEN
     - write_enable & A_MEN
   * - A_REN
     - ~write_enable & A_MEN
     - ~write_enable & A_MEN
   * - A_ADDR
     - address[8:0]
     - address[8:0]
   * - A_DIN
     - write_data
     - write_data
   * - A_DOUT
     - read_data while read_upper_q is 0
     - read_data while read_upper_q is 1

.. list-table:: Wrapper register
   :header-rows: 1
   :widths: 18 8 12 32 30

   * - register
     - bits
     - reset
     - loads
     - value
   * - ``read_upper_q``
     - 1
     - none
     - at an edge with enable & ~write_enable (a read)
     - address[9] of that read

read_upper_q selects the read mux, which gives read_data from the macro that
the last read addressed. It loads only at a read's edge, so a write to either
macro and an idle cycle leave the last read's word on read_data, as the
single macro does, which holds its last word until the next read. From a
read's edge until the next read, the select names the macro whose output
holds that read's word.

The wrapper has no reset, and after power-up read_upper_q is unknown. The
capture register behind the wrapper loads read_data only at the edge after a
read (its clock gate is enabled by the capture flag, which the core reset
clears and only a read sets), and that read has loaded read_upper_q at its own
edge, so the unknown select never reaches a capture register. The
mux output is unknown until the first read, and nothing takes it in that time.

read_upper_q is a scan flip-flop on the chains like every other register,
eight in the block, one per bank. In the shift mode the bank pair's access
signals come from scan flip-flops that shift arbitrary data, so either
macro can be enabled, read and written with any address and data at any shift
edge. Nothing protects the arrays, as in the release layouts, where the
single macro takes the same signals, and a scan test can overwrite any word
of the map. The function does not depend on it. The block is reset after a
scan test, the core reset empties both buffers, and a fetch or readout of an
empty buffer returns zero words whatever the SRAM holds. The capture
registers take scan data while shifting, not read data. At the capture edge
(scan_en at 0, test_mode at 1) the paths are the functional ones. A capture
register whose gate the scanned state opens takes the word of the macro that
the scanned read_upper_q names, and read_upper_q takes address bit 9 if the
scanned state presents a read. test_mode reaches nothing in the wrapper.

A unit testbench checks the wrapper against a model of the bank's 1,000
words, the first read after power-up from either macro and the idle macro's
enables among its cases.

Clock of the idle macro
-----------------------

The Liberty gives the clock pin's internal power for each state of A_MEN,
A_WEN and A_REN at the rising edge, and none at the falling edge. With all
three low the figure is 0, so the clock of the macro that is not addressed
costs nothing, and neither macro of an idle bank costs anything at its clock.
A clock gate would save nothing and would add its own cell and a skew between
the two macros of a bank, so the macros' clocks are not gated.

.. list-table:: A_CLK internal power per rising edge, typical corner (pJ)
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - A_MEN
     - A_WEN
     - A_REN
     - 512x64
     - 1024x64
   * - 0
     - 0
     - 0
     - 0
     - 0
   * - 0
     - 1
     - 0
     - 0.554
     - 0.496
   * - 0
     - 0
     - 1
     - 0.354
     - 0.436
   * - 0
     - 1
     - 1
     - 2.127
     - 2.110
   * - 1
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
     - 68.897 (read)
     - 91.827 (read)
   * - 1
     - 1
     - 0
     - 80.016 (write)
     - 110.919 (write)
   * - 1
     - 1
     - 1
     - 91.423 (write-through)
     - 118.110 (write-through)

The idle states with A_MEN low and A_WEN or A_REN high would cost 0.35 to
2.13 pJ an edge, which is why the wrapper drives A_WEN and A_REN of the idle
macro low instead of passing write_enable to both. The idle macro's address and
data pins do switch with the addressed macro's, at the Liberty's pin energies
(an A_DIN pin 0.232 pJ rising and 0.098 pJ falling with A_MEN low), which a
clock gate would not save either.

Each A_CLK pin is 3.80 fF at typical (3.79 fF at slow, 3.89 fF at fast), as
on the 1024x64, so the macros' branch drives sixteen pins, 60.8 fF, against
eight, 30.4 fF, through eight leaves instead of four. The extra 30.4 fF take
4.5 uW at 103 MHz and 1.2 V (5.3 uW at 120 MHz). The branch's wire and
buffers count for more, and the layout decides them.

Read path
---------

The 512x64 reads faster than the 1024x64. At the slow corner and the
release layout's clock slew of 0.049 ns at A_CLK, its Liberty gives
6.461 ns from A_CLK to A_DOUT at 12 fF, against 7.311 ns for the 1024x64 at
the 5.85 fF that the release layout's worst read drives. The 12 fF are one
gate input (2.5 fF) and 55 um of wire at the platform's 0.173 fF/um, from a
pin to the middle of the widest channel. The two macros' tables differ by
0.866 ns at equal slew and load.

Synthesis builds the read mux of each bit from an and2 and an a21o. One macro
enters through the and2 into the a21o's B1 input, the other directly at A1.
With the stdcell slow Liberty the and2 takes 0.136 ns (A to X) and the a21o
0.109 ns (B1 to X), 0.245 ns in all, and the path through A1 alone takes
0.167 ns. The capture register (sg13g2_sdfrbpq_1) needs 0.326 ns of setup at
the slews of this path. The delays of the mux were found by OpenSTA on those
Liberty files with the loads above.

The macros' branch launches the read and the capture register's gated clock
takes it. The branch is timed to arrive 0.5 ns before the registers' mean
(Floorplan, Clock tree). In the release layout's worst path the capture
register's clock came 0.138 ns before the mean, and the 5% derates on the
two clock paths (1.69 ns late, 1.96 ns early) took 0.183 ns. The estimate
takes both terms from that path.

.. list-table:: Read path at the slow corner (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - term
     - memory derivative, estimate
     - release layout, sign-off path (u_pair2.u_bank_a to capture_a_q[15])
   * - clock period, 103 MHz and 120 MHz
     - 9.708 and 8.333
     - 9.708 and 8.333
   * - setup uncertainty
     - -0.300
     - -0.300
   * - macros' clock ahead of the registers' mean
     - +0.500 (the branch's target)
     - +0.413
   * - capture register's clock ahead of the mean
     - -0.138
     - -0.138
   * - 5% derates on the two clock paths
     - -0.183
     - -0.183
   * - read, A_CLK to A_DOUT (Liberty)
     - -6.461
     - -7.311
   * - read mux, and2 and a21o
     - -0.245
     - none
   * - 5% late derate on the read and the mux
     - -0.335
     - -0.366
   * - capture setup
     - -0.326
     - -0.326
   * - slack at 103 MHz
     - +2.220
     - +1.497 (sign-off +1.498)
   * - slack at 120 MHz
     - +0.845
     - +0.122 (sign-off +0.123)

The release column is read from its sign-off path at both grades, with each
term rounded to 1 ps. The derivative's read path gains 0.723 ns on the
release's, of which 0.087 ns come from the branch's full 0.5 ns lead, so
0.636 ns on equal clock terms. If its branch lands 0.413 ns ahead of the
mean as the release's did at pair 2, the estimate is +2.133 and +0.758 ns. The
release layout's reads ranged from +0.123 to +0.399 ns over its eight macros
at 120 MHz, and its worst path that starts at no macro had +0.629 ns (a lane
register), so in the derivative the reads need no longer be the worst paths
at 120 MHz. The inputs' setup and hold limits of the 512x64 are the
1024x64's (hold up to 1.38 ns on the address and 1.22 ns on the data), so
the hold into the macros is treated as in the release layout.

Tied pins
---------

Each macro has 348 signal pins, of which the wrapper connects 141 and ties
207. The 1024x64 has one more address pin on each port, 350 pins, 142
connected and 208 tied.

.. list-table:: Tied pins per macro
   :header-rows: 1
   :widths: 40 20 20 20

   * - pins
     - 512x64
     - 1024x64
     - tied to
   * - A_BM[63:0]
     - 64
     - 64
     - 1
   * - A_DLY
     - 1
     - 1
     - 1
   * - A_BIST_DIN[63:0]
     - 64
     - 64
     - 0
   * - A_BIST_BM[63:0]
     - 64
     - 64
     - 0
   * - A_BIST_ADDR
     - 9
     - 10
     - 0
   * - A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN
     - 5
     - 5
     - 0
   * - per macro
     - 207 (65 high, 142 low)
     - 208 (65 high, 143 low)
     -
   * - in the block
     - 3,312 on 16 macros (1,040 high, 2,272 low)
     - 1,664 on 8 macros (520 high, 1,144 low)
     -

The macros' BIST inputs are tied off, with A_BIST_EN low selecting the
functional port, so neither the block nor its scan chains test the SRAM
arrays, as in the release layouts.

Floorplan
---------

The outline is the release layout's L, 3,646.40 x 1,823.06 um, with the
notch's lower edge at die y = 908.30 um instead of 912.08 um. The notch must
be at least 0.4W x 0.5H, 1,458.56 x 911.53 um. The release layout rounded
its inside corner to the nearest row and its notch is 910.98 um tall, 0.55 um
short. The derivative rounds down, as the compact derivative does. The
core's notch edge lies at 888.30 um, 229 rows of 3.78 um above the core's
first row at 22.68 um, and the die's 20 um above it. The notch is then
1,458.72 x 914.76 um.

.. list-table:: Outline of the memory derivative
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - memory derivative
     - release layout
   * - die bounding box, W x H
     - 3,646.40 x 1,823.06 um
     - 3,646.40 x 1,823.06 um
   * - notch, at least 0.4W x 0.5H
     - 1,458.72 x 914.76 um
     - 1,458.72 x 910.98 um
   * - inside corner of the die
     - (2,187.68, 908.30) um
     - (2,187.68, 912.08) um
   * - L-shaped die area
     - 5,313,227 um2
     - 5,318,741 um2
   * - L-shaped core area
     - 5,096,049 um2
     - 5,101,563 um2
   * - macros
     - 16 x 784.48 x 191.34 um, 2,401,638 um2, 47.1% of the core
     - 8 x 784.48 x 336.46 um, 2,111,569 um2, 41.4%

With the release layout's 614,258 um2 of placed cells the core would be
about 59% full.

Every pin stands at release 1.2's place (flow/pins_frozen.tcl). No pin stands
on the notch's edges or on the east edge, so the corrected notch moves none.

.. list-table:: Pin groups that the floorplan must serve
   :header-rows: 1
   :widths: 22 10 68

   * - edge
     - pins
     - places
   * - west
     - 78
     - mask and vector streams, y 817.74 to 1,009.26 um, s_vec_tready at
       984.90 um and s_mask_tready at 1,005.06 um
   * - north
     - 83
     - APB, pclk and presetn, x 825.12 to 1,362.72 um
   * - south
     - 68
     - readout, x 1,038.24 to 1,236.00 um
   * - south
     - 20
     - clk at 2,168.16 um, then reset and scan, up to 2,820.96 um

A bank is its two macros across a channel of whole rows. The lower macro
stands below in MX with its pins up and the upper one above in R0 with its
pins down, so bit i of both read ports stands at the same x, and each bit's
read mux and capture register sit between them in the channel's two middle
rows. The halo is 9.8 um on every macro edge. A bank with n rows of channel
is 2 x 191.34 + 2 x 9.8 + 3.78 n um tall, and a bank stacked on another
starts on the row grid just above it, 2.18 um above its top. That gap must be
at least the 1.8 um of p-well that the kit wants between two n-wells of
different nets, which the 1.78 um gap of a 10 um halo misses. The channel holds the
bank's 64 capture registers, its clock gate, its select register, about 128
mux gates and the tie cells of 414 tied pins, about 8,600 um2 with one tie
cell a pin. A 10-row channel has 29,650 um2 of rows, 29% of it used.

.. list-table:: Bank height by channel
   :header-rows: 1
   :widths: 20 40 40

   * - rows
     - between the macros
     - bank height
   * - 10
     - 57.40 um
     - 440.08 um
   * - 12
     - 64.96 um
     - 447.64 um
   * - 16
     - 80.08 um
     - 462.76 um
   * - 21
     - 98.98 um
     - 481.66 um

The core is 1,783.06 um high. Below the notch line the rows reach from 22.68
to 888.30 um (865.62 um), and beside the notch the west arm has 914.76 um
more. Two banks with 16-row channels (927.70 um with the gap between them)
fit in neither part, so the south arm under the notch holds one bank in its
height, and a column
through the whole core holds three such banks. The west column could hold
four only with 10-row channels, and then macros would face every stream pin,
whose tready flip-flops must stand beside their pins, so it holds three. The
south arm's corner holds one. The other four must stand in the centre
column, which has 42 rows of channel to share among them. 3A takes 12, since
its channel also carries pair 3's select traffic east, and the others 10.

.. list-table:: Bank placement of the memory derivative (die coordinates, um)
   :header-rows: 1
   :widths: 10 28 22 16 24

   * - bank
     - column
     - y, lower macro to upper macro
     - channel
     - channel opens toward
   * - 2A
     - west, x 34.56 to 819.04
     - 25.66 to 488.42
     - 16 rows
     - east, the logic column
   * - 2B
     - west
     - 490.60 to 953.36
     - 16 rows
     - east, the logic column
   * - 0A
     - west, against the core's top
     - 1,337.32 to 1,800.08
     - 16 rows
     - east, the logic column
   * - 3A
     - centre, x 1,373.28 to 2,157.76
     - 25.66 to 473.30
     - 12 rows
     - west, and east to pair 3's select
   * - 1B
     - centre
     - 475.48 to 915.56
     - 10 rows
     - west and east
   * - 1A
     - centre
     - 917.74 to 1,357.82
     - 10 rows
     - west
   * - 0B
     - centre
     - 1,360.00 to 1,800.08
     - 10 rows
     - west
   * - 3B
     - east, x 2,841.60 to 3,626.08, the south arm's corner
     - 25.66 to 507.32
     - 21 rows
     - west, to pair 3's select

The west column stacks 2A and 2B from the core's bottom and puts 0A against
its top. The 384 um between 2B (top 953.36 um) and 0A (bottom 1,337.32 um)
hold the stream ports' input logic, with both tready pins at least 31 um
above the macro, so that their logic stands beside them and no tready wire
crosses a macro. The column stands 14.4 um off the core's first site at x 20.16 um. The 43
stream pins below 2B's top climb to the gap in that margin, 34.56 um with
the core's, where the 20 um margin alone held too few vertical tracks for
them. The logic column, x 819.04 to 1,373.28 um, lies under the APB pins
and over the readout pins. The centre column stands one halo and a
fraction of a site (9.92 um) off the notch's west edge, so that the clock
port's wire at x 2,168.16 um keeps clear of its macros. The channels of 1A
and 0B face the notch's edge and open only to the west.

The south arm east of the centre column reaches the logic column only
through the channels of 3A and 1B and over the centre macros on Metal5.
Global placement keeps out of it (soft blockages), so that no logic there
draws traffic through those channels. Only repair buffers, the south ports'
wiring and pair 3's select stand in it.

Each pair's A/B select reads both banks' capture registers and gives one
word to the lanes and the readout. Its gates stand in a region where the
pair's two channels open into the same logic.

.. list-table:: Bank pairs of the memory derivative
   :header-rows: 1
   :widths: 10 16 16 58

   * - pair
     - bank A
     - bank B
     - select region (die coordinates, um)
   * - 0
     - 0A, west
     - 0B, centre
     - across the top of the logic column between the two mouths, x 828.84
       to 1,363.48, y 1,488.66 to 1,648.74
   * - 1
     - 1A, centre
     - 1B, centre
     - beside both west mouths, x 1,243.48 to 1,363.48, y 666.82 to
       1,166.48
   * - 2
     - 2A, west
     - 2B, west
     - beside both east mouths, x 828.84 to 948.84, y 217.00 to 762.02
   * - 3
     - 3A, centre
     - 3B, east
     - at 3A's east mouth, x 2,167.56 to 2,287.56, y 177.00 to 321.96, from
       where the word goes west over the centre macros

The narrow channels carry fewer nets than a pair's: the captured word (64),
the write data (64), the address (10), the enables, the capture flag, scan
and clocks, about 145. Scaled from the compact derivative's 80.48 um mouth,
which kept 259 tracks on Metal3 and Metal5 after the global router's
adjustments, a 57.40 um mouth keeps about 185.

The power grid is the release layout's: Metal1 rails, TopMetal1 straps north
to south at a pitch of 80.64 um for each net, and Metal5 straps east to west
over each macro, 2 um wide for each net every 30 um, joined to the macros'
Metal4 supply pins and to the TopMetal1 straps. Signals route on Metal2 to
Metal5, Metal5 crossing the macros.

The core reset's two-stage synchronizer and its scan bypass mux stand at
bank 3A's west mouth, and rst_n reaches them on a chain of four buf_8 of its
own from the port through 3A's channel (flow/m512/capture.tcl). The
testbench asserts rst_n half a core period before an edge and expects the
stream readies and the readout valid at 0 on that edge, also for the first
reset after power-up, when every register is unknown, so the assertion must
reach those three registers within 4.17 ns at 120 MHz. Placed by the
placer, far from the port, the synchronizer took 7.7 ns at the slow corner.
The layout's constraints (constraints/layout.sdc, which every layout reads)
aim rst_n at the synchronizer by 1.2 ns and the synchronizer at the three
registers by 1.7 ns, and the three registers start with twice the drive,
since s_mask_tready drives 0.2 pF. Sign-off reads neither bound. make
reset-bound and the simulation with the layout's delays check the assertion
at the slow corner.

The register tree's leaves aim at a slew of 0.15 ns at the registers
(CTS_ARGS -max_slew) instead of the libraries' 84 ps, with which the tree
of the first routed layout drove 633 of its leaves with buf_8 and held 148
buf_16, 1.3 mW more than the release layout's tree at 120 MHz.

The macros' clock pins hang on a branch of their own from the clk port
(flow/m512/clock_macros.tcl). It runs north beside the centre column to the
south banks' channels, west into 3A and east to 3B, on north to 1B, west
through 1B's channel into the logic column, and along that column to the
other banks. Each leaf stands midway between its two macros' clock pins, and
the branch is timed to arrive 0.5 ns before the registers' mean, as in the
release layout. The scan chains are stitched afresh by location after the
first global placement, with the select registers on them.

Floorplans judged
~~~~~~~~~~~~~~~~~

The first floorplan left most of the south arm east of the centre column to
the placer, and the pair selects to it too. Its global route was 38,017
tracks over at first and 10,436 after the router's iterations. Keeping
placement out of that part of the arm, putting each pair's select where its
channels meet and giving 3A two more rows brought the overflow down to a few
single tracks. Moving the west column off the core edge cleared the stream
ports' climb. The run record Memory derivative (release 1.6) keeps every
floorplan tried, with its placed timing, global route and what it showed.


Power estimate
--------------

The derivative's power before its layout is estimated by group in the run
record Power of the memory derivative before its layout. The estimate takes
the release layout's sign-off runs, the derivative's own access counts in the
workload, every macro access at the 512x64's typical Liberty energy, and the
cells that the wrapper adds. It gives 296.6 pJ per cycle at 103 MHz and
296.2 pJ at 120 MHz, against 341.1 and 340.7 pJ for the release layout
counted the same way. Nearly all of the difference lies in the macros' reads
and writes (130.5 pJ per cycle against 176.0 pJ), and the idle macros' clock
pins cost 0 pJ. The clock network, 97.2 and 96.8 pJ, is the release tree's
with sixteen more sinks, and the derivative's own tree will set it afresh.
The figures are estimates, not sign-off's.

On the routed layout (run record Memory derivative (release 1.6)) the
derivative takes 298.1 pJ a cycle at 120 MHz and 298.5 pJ at 103 MHz counted
per access, and sign-off's power check gives 202.4 and 202.8 pJ. The first
routed layout took 313.2 pJ, 17.5 pJ more than the release layout's tree and
logic allow: its clock tree aimed at the libraries' 84 ps at the registers
and drove most leaves with buf_8. With the leaves aiming at 0.15 ns the tree's
cells take 4.6 mW at 120 MHz, less than the release layout's 5.1 mW.


Verification
============

The block is verified on its RTL against the reference model, on its
netlists against the RTL, and on each layout by static timing and by
simulation with the delays of its extracted parasitics. A check that reads
only the RTL is the same for the release layout and the compact derivative.
A check of a netlist reads the one synthesized netlist or the routed netlist
of each layout, the release layout and the compact derivative. The memory
derivative takes every check on its own RTL list, synthesized netlist and
routed netlist, with the 512x64 macro's model, and its wrapper has a unit
testbench of its own (Memory derivative). A check that depends on the clock runs at
each grade, 103 MHz (clk at 9.708 ns) and 120 MHz (clk at 8.333 ns), with
pclk at 20 ns in both, and sign-off judges each layout at each grade as a
level of its own. The corners are slow (1.08 V, 125 C, maximum RC), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C, minimum RC), where the SRAM's fast
view is characterized at -55 C.

.. list-table:: Checks
   :header-rows: 1
   :widths: 13 31 21 18 17

   * - check
     - covers
     - leaves out
     - layouts, grades, corners
     - where it runs
   * - RTL testbench, with the reference model
     - Function against the model in twelve runs, the workload's update
       cycles (at most 8,500), each run's FIGURE lines, and the RTL
       assertions
     - Gates and delays. The two-state runs see no unknowns.
     - RTL, at each grade's period
     - Sign-off's bench check in a two-state simulator, in CI at both
       grades and in make signoff at all four levels. The workload run also
       in the four-state simulator (make access-counts, the assertions'
       failing cases).
   * - unit testbenches (tests/unit)
     - The fusion lane against a reference of its rules. The warp address
       unit and four bank pairs, with the kit's SRAM and cell models,
       against a model of the front buffer, for each window word and
       macro access over three seeds. The capture flags, the
       synchronizer cell, the buffer flags and the vector buffer's slot
       rule, each against the specification, for the surviving mutants.
     - The rest of the block, delays
     - RTL
     - make unit in CI, where a copy that keeps a stale word must fail and
       each surviving mutant's copy must fail its testbench
   * - directed testbench (tests/directed)
     - At the ports, after both resets: WAIT_COUNT and the acceptance edge
       of a first mask beat put on offer in the cycle of the edge that
       transfers the last word of the readout of the buffer that it writes,
       and in the cycle after it. A first mask beat with tlast = 1, after
       which the next frame pair must update from the map before it. The
       status registers and STATUS_VALID from the release of presetn, with
       presetn asserted at 20 offsets covering every cycle of a status
       transfer. A vector framing error that acts while the mask input is
       in a frame and accepts no beat at that edge, with the mask's next
       beat on offer and with none, after which the mask input must take
       the rest of its frame with no vector offered and the next frame pair
       must update from the map before it.
     - Random traffic, other collisions, delays
     - RTL, at each grade's period
     - make unit-directed in CI, where four copies of the RTL, each with
       one of these rules broken, must fail with their own messages (make
       unit-directed-fault)
   * - RTL assertions
     - In each RTL bench run: each accepted beat written 10 + 4/LANES
       edges later to its own bank and address, every window word equal
       to the front buffer's, no fetch outside the map, and one access per
       macro and cycle
     - Netlists, which synthesis builds without them, and mutants, which
       sign-off inserts without them
     - RTL
     - All bench runs. make latency-fault and make window-fault in CI see
       two of them fail on a changed copy of the RTL.
   * - coverage
     - 90% of the RTL's lines and of its branches over all bench runs
     - Whether a reached line's effect is checked, toggles, netlists
     - RTL, at each grade's period
     - Sign-off, in CI at 103 MHz and in make signoff at all four levels
   * - mutants
     - Sign-off's draw of 30 mutants over all modules and 20 in control
       logic, of which the bench must catch 85% and 70%. A survivor is
       answered by a run that kills it, or by a proof
       (tests/cases/mutant_proofs) that it changes no output of its module
       under the interface description's input rules, which fails without
       the rule, or by a reason with the unit test or assertion that
       catches it.
     - Mutants not drawn, the assertions, a bounded proof beyond its bound
     - RTL, at each grade's period
     - Sign-off, in CI at 103 MHz and in make signoff at all four levels.
       make mutant-proofs in make signoff.
   * - gate simulation
     - All bench runs on the synthesized netlist and on each layout's
       routed netlist, with the cells' Liberty functions and no delay, from
       three random starts and from all ones, scan_en and test_mode at 0
     - Delays, timing checks, unknowns, the scan mode, the RTL assertions
     - Each layout, at each grade's period
     - Sign-off, in make signoff at every level
   * - four-state reset check (scripts/xprop)
     - From unknown registers, both resets held for their minimum length,
       then 400 idle clk cycles and six APB accesses. Each control output
       must be known in each cycle, and prdata whenever pready is 1.
     - Data outputs, traffic, a reset of one domain alone, delays
     - RTL. The synthesized netlist and each layout's routed netlist.
       9.708 ns, no delay.
     - make xprop and make xprop-fault (pslverr without its reset) in CI,
       make xprop-netlist in make signoff
   * - scan shift (scripts/scan_shift)
     - A random pattern through each of the eight chains at 25 MHz in the
       shift mode, 256 bits compared at scan_out
     - Capture, delays, the routed netlist
     - Each layout's placed netlist, no delay
     - make scan-shift in make signoff. A rewired chain must fail in CI.
   * - equivalence
     - The placed netlist equal to the RTL, and the routed netlist to the
       placed one cell for cell, with scan_en and test_mode at 0 and
       scan_out left out. Sign-off proves the routed netlist equal to the
       synthesized one and to the RTL, with random runs where its proof is
       incomplete.
     - Scan paths, glitches, crossings, delays, the start state
     - The release layout's placed netlist in CI. Each layout's routed
       netlist in make signoff and at each sign-off level.
     - make equiv and make equiv-fault (a changed gate) in CI, make
       equiv-final in make signoff
   * - static timing
     - Setup, hold, recovery, removal and pulse width in the func and
       shift modes with extracted parasitics and 5% derates on cells and
       nets, the port budgets from the mean clock arrival, the skew at the
       port registers, slew, capacitance and fanout
     - Function, glitches, crosstalk, metastability. scan_en switching
       within a functional period, since only the shift mode times it.
     - Each layout at each grade. Slow, typical and fast.
     - Sign-off, in make signoff at every level. Its early checks on both
       placed layouts at 120 MHz in CI.
   * - crossings
     - Each crossing between clk and pclk and each asynchronous input has a
       listed scheme with that scheme's structure in the routed netlist:
       the five handshake flags through two-stage synchronizers, each reset
       through its own, and the transfer register and the status snapshot
       qualified by the handshakes
     - Data stability, pulse widths, reconvergence, metastability, the
       shift mode
     - Each layout in the func mode, at each grade
     - Sign-off, in make signoff at every level
   * - hand-off views
     - Each timing model has all the ports, its clock to output agrees
       with the block's own timing on the routed netlist within 5 ps, its
       insertion delays are the measured ones, and clock to output falls from
       slow to fast. The routed netlist reads with each standalone SDC
       and its SPEF, with every driven net annotated. Each check fails on a
       broken copy.
     - The 103 MHz grade (the views carry 8.333 ns), the bounds between
       clk and pclk, derates in the models' clock paths
     - Each layout at 120 MHz. Slow, typical and fast, func and shift.
     - make handoff and make handoff-faults, in make signoff
   * - simulation with delays
     - The bench runs and a scan run on the routed netlist with the kit's
       cell and SRAM models, delays and timing checks. Function with the
       layout's delays on the paths that the runs toggle, the hold buffers,
       clock gating, the SRAM reads into their capture registers, and the
       ports against clocks at the registers' mean arrival.
     - See Limits of the simulation with delays
     - Each layout at each grade. Slow and fast, two or more phases of
       pclk.
     - make gls for each layout and make gls-fault, in make signoff,
       outside CI for their time
   * - reset assertion
     - The assertion of rst_n and presetn at the output of every register
       that it clears and at every output port that it reaches, against one
       period of the port's clock, through the clear arcs
     - The release, which the synchronizers and static timing's recovery
       and removal checks cover. The shift mode.
     - Each layout's routed netlist with its hand-off SDF, at each grade.
       Slow and fast.
     - make reset-bound for each layout and make reset-bound-fault, in
       make signoff

Simulation with delays
----------------------

Each layout's routed netlist is simulated with the kit's cell and SRAM
models and with the delays and timing checks of an SDF file. OpenSTA writes
the file from the routed netlist and the layout's extracted parasitics, one
corner in a session of its own and with no constraints read, so that no
case analysis removes an arc of the scan or test pins: the delays of the
slow Liberty and the maximum-RC SPEF, and those of the fast Liberty and the
minimum-RC SPEF. The writer multiplies every cell and net delay by the
constraints' derate that is pessimistic at the corner, 1.05 at slow and 0.95
at fast, and names it in the file. Timing checks keep the Liberty's values.
The simulation reads the slow file at its maximum and the fast file at its
minimum field. The SRAMs take their delays and checks from their Liberty
through the same file. The Liberty states the SRAM's access condition on
both events of a check, where the kit's model states it on the clock alone,
so the simulator's copy of the file moves it to the clock event. What the
simulator may still leave out is fixed by kind: the SRAM's bit-mask checks,
whose pins are tied, the wires to output ports whose delay rounds to zero at
1 ps, the SRAM model's BIST path, the flip-flops' reset-to-output arcs whose
rising value is empty, and negative limits that one delayed copy of a pin
cannot meet, which the simulator narrows and never widens. A run whose log
counts any other entry left out fails.

The port budgets count from the mean clock arrival at the registers, so the
bench's clocks follow the block's clock ports by that arrival, read from the
layout's clock insertion table and scaled by the SDF's derate. In the runs of
the first phase the bench also checks the budgets themselves: each stream,
readout and APB input is unknown from the clock edge until its budget
(4.4 ns, 3.9 ns and 9.0 ns), and each output change must fall after the edge
and no later than the period less its budget. s_mask_tready and s_vec_tready
take the stream budget and m_map_tready the readout budget, as the
constraints give them. With both arrivals at 0 and without port timing, the
bench is the one that runs on the RTL.

The simulation runs at both grades and at two phases of pclk against clk:
the bench's own start of pclk 3.3 ns after clk, and one in which pclk's
rising edges reach the registers 0.1 ns after clk's at the start of a run,
so that the synchronizers' first stages on pclk sample their flags close to
the clock edge. The reset and transfer runs place resets in every cycle of a transfer
at both phases. A phase aimed at each first stage's window is not made.

A run takes about fifteen times its time without delays, so the twelve runs
would take about 12 hours a layout. The set takes seven: the workload, the
frames offered back to back (overlap), early frame starts (early_tuser), the
stalls with their frames whose inputs arrive at their budgets, a core reset
in every cycle of an update's start (reset_edges), presetn in every cycle of
a transfer with APB writes and status reads during updates (config_cdc), and
the register map. The framing, borders, frame_pairing and fusion_rules runs
exercise clk-domain logic that equivalence and the workload cover, and the
resets run, a third of the set's time, is left out too; scripts/gls/left_out.txt
gives each reason. Each run is compared with the same run on the RTL in the
four-state simulator, with the same plusargs and grade and both arrivals at
0, and must print the same FIGURE lines. make gls runs the whole set for the
layout that LAYOUT names and writes a table of grade, corner, phase, run,
result, cycles, timing-check violations by kind and wall time.

The scan run loads all eight chains at 25 MHz in the shift mode (scan_en
and test_mode at 1, both resets inactive). Chains 0 to 6 shift on clk and
chain 7 on pclk, so no chain changes clock. scan_en then falls within its
input budget of the shift mode, clk gives two edges one grade period apart
for a capture at speed, pclk gives its two edges while clk is stopped, and
the chains are shifted out at 25 MHz. Each bit shifted in must come out
after the chain's length from the scan definition, and the captured state
must equal that of the same sequence on the netlist without delays. The scan
run is made at both grades and both corners.

Synchronizers, resets and clock gates
-------------------------------------

A timing check reports its violation without making the register unknown,
and each violation is judged by exact instance and kind of check against
the cases below. The first stage of each synchronizer samples a flag of the
other clock at any phase, so its setup and hold checks at D are expected to
fail. These are the synchroniser entries of the sign-off configuration's
crossing list, each traced in the netlist to the sync_cell that it feeds.
The raw rst_n and presetn reach only their reset synchronizers (the reset
entry of that list), and their release is asynchronous.

.. list-table:: Timing-check violations expected in the simulation
   :header-rows: 1
   :widths: 40 8 20 32

   * - register
     - clock
     - checks
     - reason
   * - u_config_transfer.u_sync_config_request.stage1_q
     - clk
     - setup and hold at D
     - samples the configuration request from pclk
   * - u_config_transfer.u_sync_config_acknowledge.stage1_q
     - pclk
     - setup and hold at D
     - samples the configuration acknowledge from clk
   * - u_config_transfer.u_sync_config_need.stage1_q
     - pclk
     - setup and hold at D
     - samples the need flag from clk
   * - u_status_transfer.u_sync_status_request.stage1_q
     - pclk
     - setup and hold at D
     - samples the status request from clk
   * - u_status_transfer.u_sync_status_acknowledge.stage1_q
     - clk
     - setup and hold at D
     - samples the status acknowledge from pclk
   * - the two stages of each reset synchronizer
     - clk, pclk
     - recovery and removal at RESET_B
     - rst_n and presetn are released at any phase of their clock

When a reset is released, the second stage still holds the first stage's
reset value, so a violation there cannot release the domain early. The
synchronized resets are released at clock edges and are timed, so a
recovery or removal violation at any other register fails the run.

Reset assertion is asynchronous. A reset reaches the registers of its domain
over the spread of its tree, and registers already cleared can change the
data inputs of others close to a clock edge. Such a violation is excused at
a register whose own reset pin is reached by that reset, from the reset's
assertion at the port until one period of the register's clock after the
latest arrival of the reset at its pin, which OpenSTA computes from the same
SDF. A register without a reset, a clock gate or an SRAM is excused in the
same window only when registers that feed it are reset by that port, and
only where what it holds goes with the reset: every register behind such a
clock gate is reset by the same port or has none, and an SRAM's words count
again only after a core reset, which marks both buffers empty. The value
such a register takes is as arbitrary as at power-up, from which the bench's
resets and the four-state reset check start. The run record lists each
excused violation with its reset and time. Checks are judged from the first
assertion of each reset, because the registers are unknown before it.

The transfer register and the status snapshot have no exception. The
transfer register has no reset, and its clock gate's enable is held low
while presetn is asserted, as the snapshot's is while rst_n is, so a reset of
one side never changes the data that the other side loads. The constraints
bound every path between the clocks by one period of the capturing clock,
with no clock group and false paths on hold alone, and the handshake loads
no sooner than two capturing edges after its first stage takes the flag, so
the bound leaves at least one period.

The clock gates are the kit's model of sg13g2_slgcp_1. Its latch passes the
enable (GATE, or scan_en at SCE) while the clock is low and its AND gate
forms the gated clock, so the simulation gates each clock as the cell does,
with the cell's delays and its checks of GATE and SCE against the rising
clock. scan_en is constant in the bench runs and switches only in the scan
run.

Pass
----

A layout passes the simulation at a grade, corner and phase when:

* each run ends in BENCH PASS and prints the same FIGURE lines as its RTL
  run, with the port budgets checked in the first phase,
* each bit that the scan run shifts out comes out after its chain's length,
  and the captured state equals that of the run without delays,
* no timing check is violated but those excused above, and each excused one
  is listed,
* the ready and valid outputs are 0 while their reset is held, and after
  each reset's release no control output (s_mask_tready, s_vec_tready,
  m_map_tvalid, m_map_tuser, m_map_tlast, pready, pslverr) is unknown at
  any edge of its clock, nor prdata while pready is 1, nor m_map_tdata while
  m_map_tvalid is 1,
* every SDF entry is applied or is of a kind listed above.

m_map_tdata has no reset and is unknown until the first word. scan_out is
judged in the scan run alone, because in the netlist each bit is the last
register of its chain, which may hold data without a reset, while the RTL
drives it 0. A run that cannot finish, or a report that cannot be read,
fails.

The check must also fail on three broken inputs: the workload at slow with
an SDF whose delay on one register-to-register path is raised past the
period, the scan capture at fast with the hold cells of one path at almost
no delay and its capturing register's clock later by the margin they leave
plus half their delay (a control run with the cells in place must pass,
since every hold-buffered path keeps at least 0.16 ns without its cells),
and the layout's set judged against a configuration that lacks one
synchronizer. make gls-fault runs them, and make signoff runs make gls
for each layout and make gls-fault.

Limits of the simulation with delays
------------------------------------

The simulation sees only the paths and transitions that its runs toggle, so
static timing stays the check of all paths. Each corner's SDF holds one
delay per arc, so launch and capture clocks move together. On-chip
variation between them and crosstalk are absent, and the derate in the SDF
shifts the whole corner. The typical corner is not simulated. The fast
corner pairs the cells at -40 C with the SRAM's -55 C view, the only fast
view the kit gives, as sign-off does. Metastability is not modelled: a
first stage inside its window takes at once the value that the delays
give, so the extra cycle that a metastable first stage can cost, and the
order in which the acknowledge and need flags then arrive, rest on the
handshake's design and are shown by no simulation. Timing checks do not
make a register unknown, so a value taken in violation inside a reset's
assertion is judged by the rule above and not by its effect. Resets are
asserted where the bench places them, so the windows of the SRAM controls
and the clock gates' latches are not aimed at. Capture with test_mode at 1
is timed by no mode of the constraints, which have the functional and the
shift mode alone. The simulator rejects pulses shorter than a cell's delay,
so a glitch on a clock or reset net can vanish before a pulse-width check.
The runs start from unknown registers instead of a random state, which
sign-off's gate simulation covers without delays. The scan run shifts one
pattern and captures once at speed, which is no test of the chains' fault
coverage; the machine has no ATPG tool.

Reset assertion
---------------

In the functional mode rst_n and presetn reach only the two stages of their
own synchronizers. Every other register that they reset is cleared through the
clear arc of the second stage, and static timing leaves such arcs out, so
the constraints' bound of one period from each reset port ends at the
synchronizer. The rest is checked on each layout's hand-off SDF at the slow
and the fast corner, read at its maximum field, with test_mode and scan_en
at 0 and the clear arcs taken into the arrivals. Only the falling edge of
each port is timed, from 0 ns.

.. list-table:: Reset assertion bound
   :header-rows: 1
   :widths: 16 16 68

   * - port
     - bound
     - outputs that it must reach within half the bound
   * - rst_n
     - one clk period (9.708 ns at 103 MHz, 8.333 ns at 120 MHz)
     - s_mask_tready, s_vec_tready, m_map_tvalid
   * - presetn
     - 20 ns
     - pready

The latest arrival at the output of every register whose reset pin the port
reaches, and at every output port that it reaches, must be within the bound.
The outputs in the last column must fall within half of it, because the
testbench asserts each reset at a falling edge of its clock and expects them
at 0 at the next rising edge. Each layout's flow aims rst_n at its
synchronizer (1.2 ns) and the synchronizer's second stage at the three
registers that drive those outputs (1.7 ns) for that, and starts the three
registers with twice the drive. These aims are the flow's alone, and only
this check judges the result.
The check also fails where a port clears no register, misses one of its
outputs above, reaches a register's reset pin and not its output, or reaches
a register's output no later than its reset pin, which means that the SDF
gives the clear arc no delay. An SDF that is missing, that does not read
cleanly or that leaves an arc without a delay fails it too. make reset-bound
prints each layout, corner, grade and port with the registers reached, the
worst arrival and where it lies, the margin and the arrivals at the outputs
above. make reset-bound-fault gives the wire into the reset pin of
s_vec_tready's register one period of 103 MHz more at the slow corner of the
release layout, and the check must name that register and s_vec_tready at
each grade.
