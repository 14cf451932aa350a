B1: reset runs at the clocks' own periods
==========================================

The four reset runs of the bench (``commit``, ``stream_reset``, ``resets``
and ``frame_resets``) had clk_stream and clk_reg locked to clk_core edges,
clk_stream at the core's rate, so no reset met a transfer between
asynchronous clocks. Each clock now keeps its own period (909 ps,
1666.7 ps, 10 ns) from random phases drawn from the seed and the test
name, and every reset is applied at its minimum length (20, 12 and 40 ns)
with the clocks unlocked. ``+lock_clocks`` now only lets a test lock them
through a stretch that no reset meets, such as the bulk of a load or of
the passes. They unlock a microsecond before a reset aimed at the passes
or the readout and draw new phases then. Without the plusarg the same
runs keep the clocks unlocked throughout, and pass too.

Cases
-----

- Each reset alone and all three together (offsets within 10 ns) in each
  of 10 clk_reg cycles of a register write, and in each of 8 core cycles
  after a beat enters the input FIFO. Register resets in each of 8 core
  cycles after a beat enters the input FIFO during a load, and after a
  beat leaves the output FIFO during its readout, on a frame checked bit
  exact.
- After every reset, a short frame from the first clk_stream cycle after
  the stream side's release, and a register access in the first clk_reg
  cycle after the register reset, or held across the core reset.
- Port rules counted in clock edges after each pin change: in_ready and
  out_valid low from the second clk_stream edge after a fall; after a rise
  out_valid low up to edge 3 (rst_stream_n) or 5 (rst_core_n) and in_ready
  up to edge 4 or 6, then due one edge later at most; reg_ack and done low
  from the second clk_reg edge of a register reset; reg_ack 3 or 4 clk_reg
  cycles after the first edge that sees reg_req; done at the third or
  fourth clk_reg edge after out_eof.
- One frame each for stream and core resets in the passes and in readout
  and for all resets in the passes or readout; stream and register resets
  while a done pulse crosses; stream and core resets at rest with the done
  toggle high.

Repeated frames went: the second core and stream resets in readout, the
second stream reset in the passes and the second commit race. The
workload run keeps one frame, and its commit race around a start event
moved to the commit run. The kernels run's second frame is the case
``rounding`` of ``tests/cases/make_cases.py``: centre taps at a rounding
step of T1 on the extreme pattern, which catches the top's surviving
lane mutant of M1 (``sde_lane.sv:63``) in 90 of 1,536 beats.

Time
----

CPU seconds of the sign-off tool's own bench build, one run at a time on a
quiet machine, median of three rounds (old bench at HEAD, new bench of
this record):

============  ===============  ===============  ============
Run           Before (s)       After (s)        Resets
============  ===============  ===============  ============
workload      9.06             4.78             0
kernels       4.05             4.19             0
commit        2.58             4.40             2
stream_reset  5.49             3.17             3
resets        7.83             5.78             86
frame_resets  7.96             5.04             3
Total         36.98            27.36
============  ===============  ===============  ============

With the clocks unlocked throughout, the four reset runs take 31.7 s
instead of 18.4 s. The tool's own figure varies with the machine's load:
37.7 and 48.0 s in two runs of this record, against 49 to 68 s for the
old bench in earlier runs.

Mutants and coverage
--------------------

==========  ==============  ==============  ===============
Level       All             Control         Lines, branches
==========  ==============  ==============  ===============
sde_part    26 of 30        16 of 20        100%, 100%
sde         28 of 30        18 of 20        100%, 100%
==========  ==============  ==============  ===============

The partition's survivors are those of M1. At the top, mutant 27 (the
rounding change in lane 4 of u_part2) is now caught by the kernels run.

Misses
------

Two checks fail on the RTL and print MISS lines without failing the run:

- ``input_fifo_beats``: with ENABLE 0 after a core reset the input port
  takes 9 beats (8 FIFO entries and the registered head), where the
  Interface, sections 3 and 8.3, allows 8.
- ``done_pulse_lost``: a register reset that falls 2.6 to 18 ns after a
  transfer with out_eof drops that frame's done pulse, where the Interface,
  section 7, drops only the pulse of a last beat transferred while the
  register reset is active (seeds 3 to 6 and 8 of 1 to 10).

Not checked
-----------

Core and stream resets meet the output FIFO crossing and the done
crossing at one cycle per frame, drawn from the seed, not in every cycle.
No core reset is applied while a done pulse crosses.
