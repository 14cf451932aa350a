=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, and each
finding came with a failing case. Rows R1 to R12 are the findings of the first
review, made before design work. Rows C1 to C5 are the cases of a second
reading of the plan. Each row gives the fix that the design now has, and the
test or run that must show it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 31-tap filter run as 16 pre-added taps adds the centre sample to
       itself. A kernel with only h(0) = 0.5 gives T = R instead of R/2, and
       the overflow bound fails.
     - medium
     - The mirrored operand is forced to zero on the centre tap
       (Specification, section 2.3).
     - ``+test=kernels`` (centre-only kernel, random kernels at the tap-sum
       bound), compared with the model sample by sample. In the pass-engine
       simulation, removing the fix fails every case with a centre tap.
   * - R2
     - At LANES = 6 the last row block computes columns 60 to 65, and the
       6-bit column wraps 64 and 65 onto columns 0 and 1. The column stage
       wraps rows the same way for LANES 5, 7 and 8.
     - medium
     - A lane-valid mask in every block command, and no write from an invalid
       lane (Specification, section 4.4).
     - ``+test=kernels`` with the outer-tap kernel, the whole plane compared
       with the model, including columns 0, 1 and 63 and rows 0, 11, 12 and
       47. In the pass-engine simulation, T writes that ignore the mask fail
       every case.
   * - R3
     - A column window of 28 requests and a 7-cycle return takes 35 cycles,
       not 31. LANES = 5 then leaves 3% margin on a pass.
     - low
     - The budget is given with the real pipeline depths for every LANES, and
       each column window overlaps the previous column's last block, so a
       pass at LANES = 5 takes 11,491 cycles (Specification, section 4.6).
     - The pass-engine simulation at LANES 5 to 8, and ``+test=workload``,
       figure ``iteration_cycles`` against 56,000.
   * - R4
     - With ``out_ready`` low halfway through a readout, the next frame loads,
       its first column stage writes S, and the rest of the old frame leaves
       mixed with S(1) of the new one under correct framing bits.
     - high
     - A frame's first pass waits for its load and for the readout of the
       previous frame (Specification, section 6).
     - ``+test=stalls``, which holds ``out_ready`` low from the middle of one
       readout across the next frame's whole load and checks both frames. The
       same case passes in a simulation of the whole top.
   * - R5
     - A stream reset that only flushed the FIFOs left the sequencer and
       output unit running. Frames were paired with the wrong inputs, beats
       left without ``out_sof`` and the done toggle went out of step.
     - high
     - A stream reset is a frame abort in the core (Specification, section
       8.3).
     - ``+test=stream_reset``, with resets during the load, in passes 1 and 2
       and during the readout, followed by a clean frame.
   * - R6
     - A 64-write kernel update takes microseconds and software cannot see a
       pass start, so a frame can run with new h1 and old v2.
     - medium
     - Shadow registers, pass count included, copied by a commit at the next
       start event (Interface, section 6.3).
     - ``+test=commit``, with commits around the start events of three
       frames, each frame checked against the kernel that the model expects.
   * - R7
     - A register reset 20 ps before the core edge that writes a coefficient
       lands in the setup window of its write enable, because the reset
       bridge cleared core state asynchronously.
     - medium
     - Each domain clears its state only from its own synchronized reset. The
       port handshake outputs drop at once, and a FIFO side in reset reads as
       empty and full (Specification, section 8.1).
     - ``+test=crossing`` and ``+test=reg_reset`` (each reset in each cycle of
       a FIFO crossing and of a register write), ``+test=all_resets``, and
       the crossings check of sign-off.
   * - R8
     - The kit's flop with an asynchronous clear has no scan twin, so FIFO,
       handshake and port flops cleared that way would leave the chains.
     - medium
     - Only the reset synchronizers clear asynchronously. Every other flop has
       a synchronous reset and is scanned, and synchronized resets are
       inactive in ``test_mode``.
     - Scan shift simulation through every chain, and the count of non-scan
       flops.
   * - R9
     - 121 x 140 um with 4,500 um2 of padded cells and three SRAMs gave 35% to
       51% utilization, depending on the definition.
     - medium
     - Utilization is padded cell area over the core less SRAMs and halos, and
       the outline follows from it (Specification, section 10.1).
     - Utilization figure of the floorplan check on the placed and routed
       partition.
   * - R10
     - Three SRAMs side by side with pins on one 84 um side leave two of them
       with pins facing another SRAM.
     - low
     - All three face the port corner, with two 12 um pin channels.
     - Floorplan check (macro orientation and keep-outs), and the partition's
       congestion map at global route.
   * - R11
     - With a 140 um partition at y = 150 um, neither the M6 tracks nor the
       reserved fifth of the flipped copies fall on the top's.
     - medium
     - Copy origins, or top edges for mirrored copies, on positions that match
       the track grid and the reserved phase (Specification, section 10.5).
     - Rule report on the routed top with zero reserved-track violations, and
       the floorplan check.
   * - R12
     - The kit's stock 0.288 um M6 straps need 0.072 um spacing and cannot fit
       in the 0.288 um between reserved tracks.
     - medium
     - M6 straps and pins are groups of minimum-width wires on the free
       tracks, and the IR shares are derived for that grid (Specification,
       section 10.6).
     - Rule report on the routed partition, and the ``ir`` check at both
       levels.
   * - C1
     - After an odd number of frames the done toggle is 1. A stream reset
       alone cleared it to 0, the ``clk_reg`` end saw the change and pulsed
       ``done`` for a frame that was dropped.
     - medium
     - Only the register reset, synchronized into ``clk_stream``, clears the
       toggle. A stream reset leaves it (Specification, section 8.3).
     - ``+test=stream_reset``, with a stream reset after one completed frame,
       checking that ``done`` does not pulse.
   * - C2
     - With beats flowing, a core reset cleared the core in one cycle while
       ``in_ready`` stayed high for two or three stream cycles, so beats were
       taken into logic in reset. A write pointer cleared ahead of the read
       side could show a stale beat on ``out_valid``.
     - high
     - The ports close through their synchronizers first. ``core_clear``
       follows 8 core cycles later, the stream side reopens 2 cycles after
       the core, and a FIFO side stops before its pointers clear. The closing
       delay is in the 20 ns minimum length (Specification, sections 8.2 and
       8.6).
     - ``+test=core_reset`` and ``+test=crossing``, with core resets of
       minimum length during the load, passes and readout and in each core
       cycle of a FIFO crossing, checking that no beat is lost or shown
       stale. A FIFO simulation with 400 random resets replayed stale beats
       without the stop inputs and passes with them.
   * - C3
     - Software commits kernel A and starts writing kernel B before the next
       frame starts. The pending commit then copies 20 coefficients of B and
       44 of A, and no error is flagged.
     - medium
     - Shadow writes are ignored while a commit is pending and set
       LOCKED_WRITE, and COMMIT_PENDING is visible in STATUS (Interface,
       section 6.2).
     - ``+test=commit``, which writes the shadow with a commit pending and
       checks LOCKED_WRITE and the kernel each frame used.
   * - C4
     - The output scale was left open. For S = 2500, dropping five bits gives
       78 and dividing by 25 gives 100, so 22% of the stray light could
       remain in every frame.
     - high
     - The output is S/25 rounded and saturated to 16 bits, in input pixel
       units (Specification, section 2.5).
     - Every bench frame compared with the model, and ``+test=passes`` with a
       saturating kernel and extreme pixels.
   * - C5
     - A synchronizer output that asserts asynchronously drives synchronous
       resets without a timing check. A register reset near a write edge can
       reset some address and data flops and not the request flop, and the
       core writes a wrong register.
     - medium
     - A plain flop after each synchronizer, so that every synchronous reset
       asserts and releases on a clock edge over a timed path. The held
       address and data registers have no reset (Specification, section 8.1).
     - Timing sign-off of the reset paths, and ``+test=reg_reset`` with a
       register reset in each cycle of a write, checking that no other
       register changes. A register-port simulation with random register and
       core resets checks that each acknowledged request executes once with
       the address and data sent.
