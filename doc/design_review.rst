=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, and each
finding came with a failing case. Rows R1 to R12 are the findings of the first
review, made before design work. Rows C1 to C5 are the cases of a second
reading of the plan. Each row gives the fix that the design now has and the
run that covers it, and says where that run covers the case only in part.
A check named without a result has not been run yet.

The testbench has six runs, each with ``+seed=1``: ``+test=workload``,
``kernels``, ``commit``, ``stream_reset``, ``resets`` and ``frame_resets``.
All but ``workload`` lock ``clk_stream`` and ``clk_reg`` to ``clk_core``
(``+lock_clocks``), so their resets land at random phases but the clock
edges are aligned. Only ``workload`` runs the three clocks at their real
periods, and it has no resets. Each frame is compared beat by beat with
the reference model. The six runs pass with the carry-save lane of run P7,
and ``resets`` and ``frame_resets`` also pass with seeds 2 to 5 and at the
real clock periods.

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
     - ``+test=kernels`` (centre-only kernel and outer-tap kernel). The
       pass-engine simulation adds random kernels up to the tap-sum bound,
       and with the fix removed it fails each case that has a centre tap.
   * - R2
     - At LANES = 6 the last row block computes columns 60 to 65, and the
       6-bit column wraps 64 and 65 onto columns 0 and 1. The column stage
       wraps rows the same way for LANES 5, 7 and 8.
     - medium
     - A lane-valid mask in every block command, and no write from an invalid
       lane (Specification, section 4.4).
     - ``+test=kernels`` with the outer-tap kernel, the whole plane compared
       with the model, columns 0, 1 and 63 and rows 0, 11, 12 and 47
       included. In the pass-engine simulation, T writes that ignore the mask
       fail all cases. The bench runs LANES = 5 only.
   * - R3
     - A column window of 28 requests and a 7-cycle return takes 35 cycles,
       not 31. LANES = 5 then leaves 3% margin on a pass.
     - low
     - The budget is given with the real pipeline depths for every LANES, and
       each column window overlaps the previous column's last block, so a
       pass at LANES = 5 takes 11,491 cycles (Specification, section 4.6).
     - ``+test=workload``, ``iteration_cycles`` = 46,009 against 56,000.
       The pass-engine simulation gives 45,970 at LANES = 5 with the lane of
       run P7. LANES 7 and 8 were measured only with the earlier lane.
   * - R4
     - With ``out_ready`` low halfway through a readout, the next frame loads,
       its first column stage writes S, and the rest of the old frame leaves
       mixed with S(1) of the new one under correct framing bits.
     - high
     - A frame's first pass waits for its load and for the readout of the
       previous frame (Specification, section 6).
     - ``+test=kernels``, which holds ``out_ready`` low from beat 768 of one
       readout across the next frame's whole load and checks both frames.
   * - R5
     - A stream reset that only flushed the FIFOs left the sequencer and
       output unit running. Frames were paired with the wrong inputs, beats
       left without ``out_sof`` and the done toggle went out of step.
     - high
     - A stream reset is a frame abort in the core (Specification, section
       8.3).
     - ``+test=stream_reset``, with stream resets during the load, in pass 1
       and during the readout, followed by a clean frame.
       ``+test=frame_resets`` adds a stream reset in pass 2 and one more in
       the readout. The coverage is partial, because the output FIFO meets a
       stream reset at two cycle offsets only and with aligned clock edges.
   * - R6
     - A 64-write kernel update takes microseconds and software cannot see a
       pass start, so a frame can run with new h1 and old v2.
     - medium
     - Shadow registers, pass count included, copied by a commit at the next
       start event (Interface, section 6.3).
     - ``+test=commit`` (a commit racing a frame start, ENABLE dropped in
       mid-load) and ``+test=workload`` (a commit racing the start of the
       second frame), each frame checked against the kernel that the model
       expects.
   * - R7
     - A register reset 20 ps before the core edge that writes a coefficient
       lands in the setup window of its write enable, because the reset
       bridge cleared core state asynchronously.
     - medium
     - Each domain clears its state only from its own synchronized reset. The
       port handshake outputs drop at once, and a FIFO side in reset reads as
       empty and full (Specification, section 8.1).
     - ``+test=resets`` applies each reset at a random phase in each cycle
       of a register write, the stream and core resets in each core cycle
       after a beat enters the input FIFO, and all three resets together at
       minimum width, at rest and during a load. ``+test=frame_resets`` puts
       all three together in the passes or the readout. The coverage is
       partial. A register reset is not swept over a FIFO crossing, since it
       reaches neither FIFO. The output FIFO meets each reset at two cycle
       offsets only, and the clock edges are aligned. The crossings check of
       sign-off is still to run.
   * - R8
     - The kit's flop with an asynchronous clear has no scan twin, so FIFO,
       handshake and port flops cleared that way would leave the chains.
     - medium
     - Only the reset synchronizers clear asynchronously. Every other flop has
       a synchronous reset and is scanned, and synchronized resets are
       inactive in ``test_mode``.
     - The count of non-scan flops in the partition floorplan check, which
       passes on run P7. The chains are not stitched yet, and no scan shift
       simulation has been run.
   * - R9
     - 121 x 140 um with 4,500 um2 of padded cells and three SRAMs gave 35% to
       51% utilization, depending on the definition.
     - medium
     - Utilization is padded cell area over the core less SRAMs and halos, and
       the outline follows from it (Specification, section 10.1).
     - The floorplan check gives 52.3% for run P7 at placement. The routed
       figure is still to come.
   * - R10
     - Three SRAMs side by side with pins on one 84 um side leave two of them
       with pins facing another SRAM.
     - low
     - All three face the port corner, with two 12 um pin channels.
     - The floorplan check (macro orientation and keep-outs) passes on run
       P7. The partition has not been routed, so the congestion map is still
       to come.
   * - R11
     - With a 140 um partition at y = 150 um, neither the M6 tracks nor the
       reserved fifth of the flipped copies fall on the top's.
     - medium
     - Copy origins, or top edges for mirrored copies, on positions that match
       the track grid and the reserved phase (Specification, section 10.5).
     - The top floorplan check asserts the track and reserved-set alignment of
       each copy and passes on the trial floorplan, which has no run record.
       The rule report on the routed top is still to come.
   * - R12
     - The kit's stock 0.288 um M6 straps need 0.072 um spacing and cannot fit
       in the 0.288 um between reserved tracks.
     - medium
     - M6 straps and pins are groups of minimum-width wires on the free
       tracks, and the IR shares are derived for that grid (Specification,
       section 10.6).
     - Rule report on the routed partition and the ``ir`` check at both
       levels, neither run yet.
   * - C1
     - After an odd number of frames the done toggle is 1. A stream reset
       alone cleared it to 0, the ``clk_reg`` end saw the change and pulsed
       ``done`` for a frame that was dropped.
     - medium
     - Only the register reset, synchronized into ``clk_stream``, clears the
       toggle. A stream reset leaves it (Specification, section 8.3).
     - ``+test=stream_reset``, with a stream reset after an odd number of
       completed frames, checking that ``done`` does not pulse.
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
     - ``+test=resets``, with core resets during the load and the readout
       and in each core cycle after a beat enters the input FIFO, and
       ``+test=frame_resets``, with core resets in the passes and the
       readout. Both check that no beat is lost or shown stale and that
       ``in_ready`` reopens within 10 ``clk_stream`` cycles. A FIFO
       simulation with 400 random resets replayed stale beats without the
       stop inputs and passes with them. The coverage is partial. The output
       FIFO meets a core reset at two cycle offsets only, the clock edges are
       aligned, and with seed 1 the core reset in the passes lands in pass 1.
   * - C3
     - Software commits kernel A and starts writing kernel B before the next
       frame starts. The pending commit then copies 20 coefficients of B and
       44 of A, and no error is flagged.
     - medium
     - Shadow writes are ignored while a commit is pending and set
       LOCKED_WRITE, and COMMIT_PENDING is visible in STATUS (Interface,
       section 6.2).
     - ``+test=commit``, which writes COEF and CTRL with a commit pending and
       checks LOCKED_WRITE and the kernel each frame used.
   * - C4
     - The output scale was left open. For S = 2500, dropping five bits gives
       78 and dividing by 25 gives 100, so 22% of the stray light could
       remain in every frame.
     - high
     - The output is S/25 rounded and saturated to 16 bits, in input pixel
       units (Specification, section 2.5).
     - Every bench frame compared with the model, and ``+test=resets``, in
       which one frame runs six passes with a saturating kernel and extreme
       pixels and saturates the 16-bit output.
   * - C5
     - A synchronizer output that asserts asynchronously drives synchronous
       resets without a timing check. A register reset near a write edge can
       reset some address and data flops and not the request flop, and the
       core writes a wrong register.
     - medium
     - A plain flop after each synchronizer, so that every synchronous reset
       asserts and releases on a clock edge over a timed path. The held
       address and data registers have no reset (Specification, section 8.1).
     - ``+test=resets``, with a register reset at a random phase in each
       ``clk_reg`` cycle of a write and a read and a write in the first cycle
       after it. A register-port simulation with random register and core
       resets checks that each acknowledged request executes once with the
       address and data sent. Timing sign-off of the reset paths is still to
       run.

Two limits of the bench are not tied to one row. The bench has no third workload
frame, and on a loaded machine the six runs take more than 40 s together.
