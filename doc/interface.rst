=========
Interface
=========

The block has two AXI4-Stream slave inputs (mask and vectors) and one
AXI4-Stream master output (readout) on clk, an APB3 slave on pclk, and the test
ports. The function behind the ports (map format, warp, fusion, frame pairing,
framing errors, buffers, resets and crossings) is given in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - south
     - core clock, 103 MHz
   * - rst_n
     - in
     - 1
     - clk
     - south
     - core reset, active low, asserted asynchronously
   * - s_mask_tvalid
     - in
     - 1
     - clk
     - west
     - mask beat valid
   * - s_mask_tready
     - out
     - 1
     - clk
     - west
     - mask beat accepted, from a flip-flop
   * - s_mask_tdata
     - in
     - 48
     - clk
     - west
     - four mask elements
   * - s_mask_tuser
     - in
     - 4
     - clk
     - west
     - [0] first beat of a frame, [3:1] frame number on that beat
   * - s_mask_tlast
     - in
     - 1
     - clk
     - west
     - last beat of a row
   * - s_vec_tvalid
     - in
     - 1
     - clk
     - west
     - vector beat valid
   * - s_vec_tready
     - out
     - 1
     - clk
     - west
     - vector beat accepted, from a flip-flop
   * - s_vec_tdata
     - in
     - 16
     - clk
     - west
     - one vector
   * - s_vec_tuser
     - in
     - 4
     - clk
     - west
     - [0] first beat of a frame, [3:1] frame number on that beat
   * - s_vec_tlast
     - in
     - 1
     - clk
     - west
     - last beat of a row
   * - m_map_tvalid
     - out
     - 1
     - clk
     - south
     - readout word valid, from a flip-flop
   * - m_map_tready
     - in
     - 1
     - clk
     - south
     - ISP ready, captured in a flip-flop
   * - m_map_tdata
     - out
     - 64
     - clk
     - south
     - one map word
   * - m_map_tuser
     - out
     - 1
     - clk
     - south
     - first word of a map
   * - m_map_tlast
     - out
     - 1
     - clk
     - south
     - last word of a row
   * - pclk
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - pclk
     - north
     - APB reset, active low, asserted asynchronously
   * - paddr
     - in
     - 12
     - pclk
     - north
     - byte address, bits [1:0] ignored
   * - psel
     - in
     - 1
     - pclk
     - north
     - select
   * - penable
     - in
     - 1
     - pclk
     - north
     - access phase
   * - pwrite
     - in
     - 1
     - pclk
     - north
     - write
   * - pwdata
     - in
     - 32
     - pclk
     - north
     - write data
   * - prdata
     - out
     - 32
     - pclk
     - north
     - read data, from flip-flops
   * - pready
     - out
     - 1
     - pclk
     - north
     - ready, from a flip-flop
   * - pslverr
     - out
     - 1
     - pclk
     - north
     - error, from a flip-flop
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable and clock gate test enable
   * - test_mode
     - in
     - 1
     -
     - south
     - bypasses both reset synchronizers
   * - scan_in
     - in
     - 8
     - clk, pclk
     - south
     - chain inputs, [6:0] on clk and [7] on pclk
   * - scan_out
     - out
     - 8
     - clk, pclk
     - south
     - chain outputs, [6:0] on clk and [7] on pclk

The north pins sit on the north edge of the west arm. In the RTL scan_in is
unused and scan_out is driven 0, because the chains are stitched after
placement. In functional use scan_en and test_mode are 0.


Stream formats
==============

Mask stream
-----------

A mask beat carries one destination word (r, w) as four elements. Element e
is image column x = 4w + e.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of s_mask_tdata
     - field
   * - [12e+11:12e+8]
     - label of element e
   * - [12e+7:12e]
     - confidence of element e

A mask frame is 100 rows of 40 beats in raster order. tuser[0] is 1 on beat
(0, 0) and 0 on every other beat, tuser[3:1] carries the frame number on beat
(0, 0) and is ignored on other beats, and tlast is 1 on beat 39 of every row
and 0 elsewhere.

Vector stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of s_vec_tdata
     - field
   * - [7:0]
     - dx, signed, in eighths of an element
   * - [15:8]
     - dy, signed, in eighths of an element

A vector frame is 25 rows of 40 beats in raster order, and beat (n, w) carries
vector (n, w). tuser and tlast follow the same rules as on the mask stream.

Readout stream
--------------

A readout word is one map word, with element e in m_map_tdata[16e+15:16e]
(label [15:12], confidence [11:4], age [3:0] of the element). A map is read
out as 4,000 words in raster order. m_map_tuser is 1 on word (0, 0) only, and
m_map_tlast is 1 on word 39 of every row. The readout carries no frame number.
Once m_map_tvalid is 1, the word and its flags hold until it is transferred,
except that a core reset withdraws m_map_tvalid at once.


Input acceptance
================

Each input is in one of three states: in a frame, at a frame boundary, or
dropping. Only beats with tvalid = 1 count. While an input keeps tready at 0
the offered beat must stay unchanged, as AXI4-Stream requires, and the input
may examine it before accepting it.

Mask input
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - state
     - behaviour
   * - in a frame
     - Beat (r, w) is accepted only when vector (r >> 2, w) is in the vector
       buffer, at most one beat per cycle at 4 lanes and one every second
       cycle at 2 lanes. Each accepted beat is checked for framing errors.
       After beat (99, 39) the input is at a frame boundary.
   * - at a frame boundary
     - tready stays 0 until the input has examined the beat on offer, so it
       is 0 in the first cycle in which a beat is on offer at a frame
       boundary. A beat with tuser[0] = 0 is then accepted and
       discarded, and the input drops (or stays at the boundary if the beat
       had tlast = 1). A beat with tuser[0] = 1 is accepted when an update
       can start with it, accepted and discarded when its frame is older than
       the vector frame, and otherwise left on offer, as the specification's
       start and pairing rules state.
   * - dropping
     - tready is 1 and every beat is accepted and discarded. The drop ends
       with an accepted beat that has tlast = 1, and the input is then at a
       frame boundary. An input that is already at a frame boundary when a
       drop begins stays there. A discarded beat with tlast = 1, the error
       beat included, leaves the input at a frame boundary.

After a core reset s_mask_tready is 0 until the core has received a
configuration set, and the input is then at a frame boundary. Because a frame
may only start after a tlast beat, a beat with tuser[0] = 1 that arrives while
the mask input drops is discarded like any other.

Vector input
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - state
     - behaviour
   * - in a frame
     - Vector (n, w) is accepted only when its buffer slot w is free. The
       slot frees when mask beat (4n - 1, w) of the same frame is accepted,
       and the vector can be accepted from the next cycle on. For n = 0 the
       slot frees with beat (99, w) of the previous mask frame, or is free
       because the buffer is empty. Each accepted beat is checked for
       framing errors.
   * - at a frame boundary
     - After beat (24, 39), a beat with tuser[0] = 1 is accepted as vector
       (0, 0) of the next frame once slot 0 is free. A beat with
       tuser[0] = 0 is accepted and discarded, and the input drops.
   * - dropping
     - tready is 1 and every beat without tuser[0] is accepted and
       discarded. A beat with tuser[0] = 1 is accepted as vector (0, 0) of a
       frame, since the buffer is always empty while the vector input drops.

After a core reset the vector input drops. s_vec_tready is 0 while the reset
and its synchronizer hold the core, and it rises at the first clk edge after
the synchronizer releases, which is the third clk edge after rst_n rises (one
more if the synchronizer's first stage goes metastable).

A beat without tuser[0] between frames is discarded without counting an
error on either input.


APB3
====

The slave has no wait states in steady state. pready is a flip-flop loaded at
every pclk edge with ``psel & ~(penable & pready)`` and held at 0 in reset, so
in steady state it is 1 in the access phase of every access. An access
completes at the edge where psel, penable and pready are all 1. prdata and
pslverr are loaded at the edge that sets pready, so a read returns the register
as it was at that edge, which in steady state ends the setup phase. A write takes effect at the edge that completes it, and a read
whose setup phase follows that edge returns the new value.

pslverr is 1 for an address that maps no register (the read returns 0 and the
write is ignored) and for a write to a read-only register (the write is
ignored). A read of CTRL returns 0 without an error. Unused bits read 0 and
ignore writes.

An access that starts while presetn or its synchronizer still holds the
registers is extended by wait states and then completes normally. An access
whose setup phase is the first pclk cycle after presetn rises gets two wait
states (three if the synchronizer's first stage goes metastable) and returns
the default register values.


Register map
============

Offsets are byte addresses on paddr[11:0].

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 16 40

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x524D5301
     - block identifier
   * - 0x004
     - CTRL
     - WO
     - 0x00000000
     - [0] COMMIT: writing 1 copies all 16 LABEL_CFG registers into the
       committed set. Reads 0.
   * - 0x008
     - CONFIG_STATUS
     - RO
     - 0x00000001
     - [0] PENDING: the committed set waits for a transfer to the core.
       [1] BUSY: a transfer is in flight.
       [2] STATUS_VALID: the status registers show a status set.
   * - 0x010
     - WAIT_COUNT
     - RO
     - 0x00000000
     - [15:0] updates that waited for a readout, saturating
   * - 0x014
     - MASK_ERRORS
     - RO
     - 0x00000000
     - [15:0] mask framing errors, saturating
   * - 0x018
     - VECTOR_ERRORS
     - RO
     - 0x00000000
     - [15:0] vector framing errors, saturating
   * - 0x01C
     - FRAME_DROPS
     - RO
     - 0x00000000
     - [15:0] frame-number mismatches, saturating
   * - 0x020
     - UPDATES
     - RO
     - 0x00000000
     - [15:0] completed updates (swaps), wrapping
   * - 0x100 + 4L, L = 0 to 15
     - LABEL_CFG[L]
     - RW
     - 0x00002040
     - [7:0] gain of label L, [15:8] threshold of label L (staging)

Every other offset maps no register. CONFIG_STATUS reads 0x1 right after
presetn is released, because the release commits the defaults, and changes
within a few cycles as their transfer runs. STATUS_VALID was added in release
1.2. Release 1.1 reads it as 0.

The counters count these events in the clk domain:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - counter
     - counts one
   * - WAIT_COUNT
     - when an update starts whose first mask beat was on offer in a cycle in
       which the buffer that it writes was under readout
   * - MASK_ERRORS
     - at each mask framing error
   * - VECTOR_ERRORS
     - at each vector framing error
   * - FRAME_DROPS
     - at each frame-number mismatch, whichever frame is older
   * - UPDATES
     - at each swap

A core reset clears the counters. presetn does not clear them, but the status
registers read 0 from presetn until the next status transfer arrives.


Configuration from software
===========================

Software writes the gains and thresholds of the labels it wants to change into
LABEL_CFG and then writes CTRL.COMMIT = 1. The COMMIT copies all 16 staging
registers into the committed set at once, at the edge that completes the
write, and sets PENDING. PENDING clears when a transfer takes the committed
set, and BUSY is 1 from then until that transfer's handshake has fully
returned. A staging set is never used until it is committed, so a
half-written set never reaches the core.

When a read after a COMMIT returns PENDING = 0 and BUSY = 0, the core has
received that set or a newer one. An update takes the newest received set at
its start and keeps it to its end. Therefore:

* an update whose first mask beat is accepted before the COMMIT completes uses
  an older set,
* an update whose first mask beat is accepted after that read uses the
  committed set or a newer one,
* an update in between uses one of the two, whole, and the order is free.

The core receives a committed set within 6 pclk and 9 clk cycles after the
COMMIT (207 ns at 50 and 103 MHz), and within 8 pclk and 12 clk cycles if
synchronizer stages go metastable. PENDING also rises without a COMMIT after
presetn is released and after a core reset, when the core asks for the
committed set.


Status registers
================

The status registers show the last status set that crossed from clk, so the
five of them always hold counts from the same clk cycle. A counter counts its
event at most one clk cycle after it. A read returns values
that the counters held at most 9 pclk and 6 clk cycles before the edge that
loads prdata (238 ns at 50 and 103 MHz), or 12 pclk and 8 clk cycles (318 ns)
with metastable synchronizer stages. At those clocks a testbench that reads the
status 17 pclk cycles after the last counted event sees the final counts.

The status registers read 0 from presetn until the first status set has been
loaded on the pclk side, at most 11 pclk and 6 clk cycles after presetn is
released (278 ns at 50 and 103 MHz), or 15 pclk and 8 clk cycles (378 ns) with
metastable synchronizer stages. CONFIG_STATUS.STATUS_VALID tells the two cases apart:
it is 0 from presetn until that first load and 1 from then until the next
presetn, so a count of zero read with STATUS_VALID = 1 is a real count. A core
reset alone does not clear STATUS_VALID, because the flag is kept on the pclk
side with the status registers.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - readout and fetch on one bank
     - The fetch uses the bank, and the readout reads that word in a later
       cycle. The readout's words, order and flags do not change, only their
       timing.
   * - readout and writeback
     - They never meet on a macro. The update writes the back buffer, and an
       update never starts on a buffer under readout.
   * - an update and an unfinished readout of the buffer it would write
     - The first mask beat waits with tready 0 until the readout's last word
       has been transferred. WAIT_COUNT counts one for that update. Both maps
       stay intact.
   * - a framing error and a running readout
     - The readout goes on unchanged, because the aborted update wrote only
       a buffer that is not under readout.
   * - a swap and a running readout
     - The running readout keeps its buffer and ends. The new map's readout
       starts after its last word.
   * - a swap and the next first mask beat
     - The next frame's first beat is accepted no earlier than the edge that
       writes the previous frame's last word. A first beat offered in the
       cycle after the previous frame's last beat waits with tready 0, and
       the new frame is warped from the map just written.
   * - a COMMIT during a configuration transfer
     - The transfer in flight carries the set copied at its start. The COMMIT
       sets PENDING again, and a second transfer carries the new set. Neither
       set is torn.
   * - a COMMIT while PENDING is 1
     - The committed set is replaced, and only the newest committed set is
       transferred.
   * - a LABEL_CFG write during a configuration transfer
     - Only the staging set changes. The transfer is not affected.
   * - a COMMIT and an update start
     - The update uses the older or the newer set, whole. The order is free.
   * - presetn in any cycle of a configuration transfer
     - The core either loads the whole set on offer or does not load, and
       keeps a complete set in both cases. After the release the defaults
       are transferred and taken at the next update start.
   * - rst_n in any cycle of a configuration transfer
     - The core drops its set and asks for the committed set. The transfer in
       flight ends or repeats, and s_mask_tready stays 0 until a complete
       set has arrived.
   * - rst_n during a status transfer
     - The counters clear. The status registers show the cleared counters
       within the staleness bound after rst_n is released.
   * - presetn during a status transfer
     - The status registers and STATUS_VALID read 0 until the first status
       transfer after the release, which carries the current counters. A
       request raised before the release is acknowledged without a load,
       because its snapshot can be older than the reset.
   * - rst_n with a mask beat on offer
     - s_mask_tready falls at once and the beat is not accepted. Beats
       accepted before the reset are lost with the aborted update. After the
       release the input waits for a configuration set and then examines the
       beat on offer.
   * - rst_n with a vector beat on offer
     - s_vec_tready falls at once and the beat is not accepted. After the
       release tready rises as stated above and the input drops until a
       first beat.
   * - rst_n with a readout word on offer
     - m_map_tvalid falls at once, the word is withdrawn and the readout is
       abandoned. No word is sent until the next swap.
   * - presetn with stream transfers in flight
     - The streams are not affected.
   * - rst_n and presetn together
     - Both effects. The mask input waits for the default set, which follows
       the release of presetn.
   * - rst_n during an APB access
     - The access completes normally. A status read returns the last set that
       crossed.
   * - an APB access in the first cycle after presetn is released
     - It is extended by two wait states and completes, as stated under APB3.
   * - a framing error on either stream
     - The error beat is accepted and discarded. The effects on the update,
       the vector buffer, the inputs and the counters are those of the
       specification's framing errors.
   * - a frame-number mismatch, mask older
     - The mask's first beat is accepted and discarded, and s_mask_tready
       stays 1 while the input drops the rest of that frame.
   * - a frame-number mismatch, vector older
     - The mask's first beat stays on offer with s_mask_tready 0. The vector
       buffer is flushed and s_vec_tready is 1 while the vector input drops
       until its next first beat.
   * - tvalid while an input drops
     - tready is 1 and each beat with tvalid 1 is accepted and discarded,
       with the data ignored, except the first beat that ends a drop of the
       vector input. After each tlast beat the mask input holds
       tready at 0 for at least one cycle to examine the next beat.
