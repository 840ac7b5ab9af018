======================
Placement with scan in
======================

Run ``place-scan``. RTL at commit 9f4b037, synthesized from the working tree
at 00:47 (the later commit holds the same content). LANES = 4.

The scan flip-flops are swapped in at the end of the floorplan, before the
power grid, and the eight chains are stitched by location after global
placement, ahead of the resize step that buffers scan_en. The scan ports were
wired after port buffering, so each gets its own buffer at the pin.

::

   scan swap: 5660 flip-flops replaced by scan flip-flops
   scan stitch: clk walk 109469 um with 30 um bands
   scan stitch: pclk walk 18005 um with 30 um bands
   scan stitch: chain 0 on clk, 681 flip-flops
   ...
   scan stitch: chain 7 on pclk, 894 flip-flops

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before scan
     - with scan
   * - standard cell area after placement
     - 
     - 580,015 um2
   * - utilization of the L-shaped core
     - 51.9% (estimate)
     - 52.8%
   * - clk WNS after detailed placement, ideal clocks
     - +0.696 ns
     - -0.008 ns
   * - clk TNS
     - 0
     - -0.045 ns, 6 endpoints

The worst path ran from ``u_buffer_control.empty_a_q`` to the readout FIFO
through an a22oi_1 that drove 0.189 pF with a 2.44 ns slew, before any timing
repair. The scan multiplexer adds about 0.18 ns to every register input,
which took the rest of the margin.

The scan shift simulation passed on the placed netlist (8 chains, 256 bits
each, no mismatch), the floorplan check passed (23 of 23, with 52.8%
utilization and chains of 680, 681 and 894 flip-flops), and each of its three
broken cases failed as it should.

In the later run ``route-1``, whose placement keeps the A/B select gates in
their channels, the same figure is +0.889 ns with no failing endpoint.
