=================================
Oneonta-SDE integration notes
=================================

Oneonta-SDE is the scatter deconvolution engine of the depth SoC. It sits
between the phase-to-IQ stage and the ISP, takes each 320x240 complex frame
on a 600 MHz stream, and returns a 64x48 estimate of the lens scatter in the
same format for the ISP to subtract. It is delivered as one hard block, the
top ``sde`` with four placed copies of the partition ``sde_part``, on ASAP7.
Ports, registers and protocols are in Interface, and the design in
Specification.

1. Clocks
=========

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Frequency
     - Notes
   * - ``clk_core``
     - south
     - 1.1 GHz (909 ps), 200 MHz in shift
     - drives every domain in shift mode
   * - ``clk_stream``
     - south
     - 600 MHz (1666.7 ps)
     - the ISP pixel clock, the same clock as the stream ports
   * - ``clk_reg``
     - west
     - 100 MHz (10 ns)
     - the clock of the register master

The three clocks are asynchronous to each other, and the block needs no
phase relation between them. The clock trees are built inside the block, and
the core clock skew is held to 100 ps across both levels from the
``clk_core`` pin. In shift mode ``clk_stream`` and ``clk_reg`` are not used.

2. Resets
=========

Each domain has its own active-low reset pin, asserted asynchronously and
released in any order. Every clock must run while a reset is low.

=================  ==============  ==============================================
Pin                Minimum low     Clears
=================  ==============  ==============================================
``rst_core_n``     20 ns           all core state, registers and kernel included
``rst_stream_n``   12 ns           the frame in flight, registers kept
``rst_reg_n``      40 ns           the register handshake and the done toggle
=================  ==============  ==============================================

At power-up we expect all three together for at least 40 ns with the clocks
running. A bring-up sequence is then:

#. Write the 64 coefficients and PASSES.
#. Write CTRL with COMMIT and ENABLE set.
#. Start the input stream.

ENABLE is 0 after a core reset. Up to 8 beats sent before it is set wait in
the input FIFO and are taken when it is set.

The stream reset alone can be used to drop a frame and resynchronize the
streams without touching the kernel. The register reset alone leaves the
kernel and the frames untouched. What each reset does at the ports is given in
Interface, section 8.

3. Streams
==========

- The source must tolerate ``in_ready`` low for long stretches. After the last
  beat of a frame the block takes no input until the passes of that frame have
  ended. Four passes take 45,970 core cycles (41.8 us) in the pass-engine
  simulation of run P7, and the limit is 56,000 (50.9 us). The bench run
  ``+test=workload`` measures 46,009 core cycles from the last input beat to
  the first output beat. A frame takes 64.0 us to load at one beat per
  cycle, so a gapless source waits about 42 us per frame, and the frame
  period is about 106 us.
- The consumer must accept ``out_valid`` dropping within a frame, and should
  resynchronize on ``out_sof``. A frame cut short by a reset ends without
  ``out_eof``.
- ``done`` pulses once per output frame in ``clk_reg``, for the CPU.

4. Outline, notch and pins
==========================

The outline is an L with width to height 1.6:1, notched at the northeast
corner by 35% of the width and 45% of the height for the CSI-2 receiver and
its PHY control. The first cut from the planned partition size was about
461 x 288 um. The floorplan script sizes the outline from the synthesized
partition, which is well above its estimate (Specification, section 12).
The trial floorplan, which has no run record yet, is 544.488 x 340.32 um
with the notch at x > 353.916 um and y > 187.11 um (Specification, section
10.2). The outline is fixed at RTL freeze.

- South edge: ``clk_core``, ``clk_stream``, ``rst_core_n``, ``rst_stream_n``,
  the frame input, the scatter output and the test pins.
- West edge: ``clk_reg``, ``rst_reg_n``, the register port and ``done``.
- No pin lies on the two edges that face the notch, nor on the north and east
  edges.
- One M6 track in five is reserved over the whole outline, partitions
  included, for the SoC's feedthroughs. M6 tracks lie at y = 0.016 + 0.064n um
  from the block origin, and the reserved ones are those with n mod 5 equal to
  the phase that the floorplan script reports. The set repeats every 0.32 um.
- The block routes signals on M1 to M7. M8 and M9 carry only power.

5. Power
========

- One supply pair, VDD and VSS. The supply pins are M9 straps, 1.6 um wide
  every 12.5 um over the whole outline. The block has no level shifters,
  isolation or retention.
- The static IR drop inside the block is at most 2.5% of the supply, shared
  as 1.0% in the partitions and 1.5% at the top. This assumes an ideal supply
  at the bump sites on the block's M9 pins, so the SoC grid's own drop adds
  to it.
- The drop is computed at the power of the sustained workload, with 4 mW for
  each of the 20 256x128 SRAMs and 1 mW for each of the two 64x28 SRAMs.
  These SRAM figures are assumptions, and the kit's SRAM models are typical
  only, so the block's power and IR figures are estimates.

6. Hand-off views
=================

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - View
     - Content
     - Status
   * - GDS
     - the top ``sde`` with the four partition copies merged in
     - from the routed database
   * - LEF
     - abstract of the partition ``sde_part``, with the signal pins, the M6
       supply pin groups, M1 to M5 blocked whole and M6 blocked except on the
       reserved tracks and the supply pins
     - exact geometry
   * - Liberty
     - timing models of ``sde_part`` at the SS, FF and TT corners, without
       input drivers
     - estimate: wires are estimated from placement until the partition is
       routed, and arcs through SRAMs rest on typical-only SRAM models
   * - Netlists
     - synthesized and final netlists of both levels, scan stitched
     - from the flow
   * - SPEF
     - parasitics of both levels, extracted from the final layout at maximum
       and minimum RC
     - from the routed database
   * - SDC
     - constraints of both levels for the ``func`` and ``shift`` modes, by
       clock and interface
     - as signed off

Every timing figure that involves an SRAM (the partition planes, the shared
banks and the column sums) rests on the kit's typical-only SRAM model and is an
estimate at the slow and fast corners. The same holds for the Liberty arcs of
the partition that pass through its SRAMs.
