=====================
Oneonta-SDE interface
=====================

Oneonta-SDE takes 320x240 complex frames on a valid/ready stream, returns the
64x48 coarse scatter estimate of each frame on a second stream, and is set up
through a four-phase register port. This document gives what is seen at the
pins of the top ``sde``, enough to verify the block from its ports. The
arithmetic behind the output values is given in Specification, section 2.

1. Clocks and resets
====================

=================  =====  ========  ===============================================
Port               Edge   Dir       Description
=================  =====  ========  ===============================================
``clk_core``       south  in        core clock, 909 ps (5 ns in shift)
``clk_stream``     south  in        stream clock, 1666.7 ps
``clk_reg``        west   in        register clock, 10 ns
``rst_core_n``     south  in        core reset, asynchronous, active low
``rst_stream_n``   south  in        stream reset, asynchronous, active low
``rst_reg_n``      west   in        register reset, asynchronous, active low
=================  =====  ========  ===============================================

The three clocks are mutually asynchronous. Each clock may run up to 5% slower
than its nominal period, with up to 5% cycle-to-cycle jitter, and ``clk_reg``
up to 50% slower. Other periods are not supported. ``clk_stream`` and
``clk_reg`` may stop low while no frame, register access or done pulse is in
flight. ``clk_core`` runs throughout functional mode.

Each reset pin must stay low for at least its minimum length with every clock
running. The minimum lengths grow in proportion with a slower clock.

================  ==============
Reset pin         Minimum length
================  ==============
``rst_core_n``    20 ns
``rst_stream_n``  12 ns
``rst_reg_n``     40 ns
================  ==============

Resets may assert in any order and overlap. Their effects at the ports are in
section 8, and the derivation of the lengths in Specification, section 8.6.

2. Ports
========

All data ports are sampled and driven on the rising edge of their clock. The
budget is the external input or output delay against that clock.

Frame input (south edge):

=================  =====  =====  ==============  ==============
Port               Dir    Width  Clock           Budget
=================  =====  =====  ==============  ==============
``in_valid``       in     1      ``clk_stream``  700 ps input
``in_sof``         in     1      ``clk_stream``  700 ps input
``in_data``        in     64     ``clk_stream``  700 ps input
``in_ready``       out    1      ``clk_stream``  700 ps output
=================  =====  =====  ==============  ==============

Scatter output (south edge):

=================  =====  =====  ==============  ==============
Port               Dir    Width  Clock           Budget
=================  =====  =====  ==============  ==============
``out_valid``      out    1      ``clk_stream``  750 ps output
``out_sof``        out    1      ``clk_stream``  750 ps output
``out_eof``        out    1      ``clk_stream``  750 ps output
``out_data``       out    64     ``clk_stream``  750 ps output
``out_ready``      in     1      ``clk_stream``  750 ps input
=================  =====  =====  ==============  ==============

Register port (west edge):

=================  =====  =====  ==============  ==============
Port               Dir    Width  Clock           Budget
=================  =====  =====  ==============  ==============
``reg_req``        in     1      ``clk_reg``     5 ns input
``reg_write``      in     1      ``clk_reg``     5 ns input
``reg_addr``       in     16     ``clk_reg``     5 ns input
``reg_wdata``      in     32     ``clk_reg``     5 ns input
``reg_ack``        out    1      ``clk_reg``     5 ns output
``reg_rdata``      out    32     ``clk_reg``     5 ns output
``done``           out    1      ``clk_reg``     5 ns output
=================  =====  =====  ==============  ==============

Test (south edge):

=================  =====  =====  ===================  ==============
Port               Dir    Width  Clock                Budget
=================  =====  =====  ===================  ==============
``test_mode``      in     1      static               0 in ``func``
``scan_en``        in     1      ``clk_core``, shift  2 ns input
``scan_in``        in     10     ``clk_core``, shift  2 ns input
``scan_out``       out    10     ``clk_core``, shift  2 ns output
=================  =====  =====  ===================  ==============

``scan_in[2p+1:2p]`` and ``scan_out[2p+1:2p]`` are the two chains of
partition p, and bit pair 9:8 holds the top's own two chains. In shift mode
``test_mode`` and ``scan_en`` are 1, ``clk_core`` runs at 200 MHz and drives
every domain. In functional mode both are 0. While ``scan_en`` is 1, every
functional output (``in_ready``, ``out_valid``, ``out_sof``, ``out_eof``,
``out_data``, ``reg_ack``, ``reg_rdata`` and ``done``) is held at 0, so the
tester sees constants on them during shift, and the functional inputs must
be held low.

Shift mode is left with the three resets asserted. Since every synchronized
reset is inactive in ``test_mode``, the resets act only after ``test_mode``
falls, and until then the outputs show the content that the chains left in
their registers. ``done`` and ``reg_ack`` are valid from the second rising
``clk_reg`` edge after ``test_mode`` falls, and the stream outputs once the
core and stream resets have acted.

3. Frame input
==============

A beat is transferred at a rising ``clk_stream`` edge with ``in_valid`` and
``in_ready`` both high. ``in_sof`` and ``in_data`` are only sampled with a
transfer. The source may drop ``in_valid`` between any two beats.

- A beat holds two pixels, pixel 0 in bits 31:0 and pixel 1 in bits 63:32.
  Each pixel is {Q[15:0], I[15:0]} in two's complement.
- A frame is 320x240 pixels in raster order, 160 beats a row and 240 rows,
  38,400 beats in all. Beat b of row y holds pixels x = 2b and 2b+1.
- ``in_sof`` is 1 on beat 0 of a frame and 0 on every other beat.

Framing errors are handled as follows, and each sets a sticky STATUS bit.

- Beats before the first ``in_sof``, or after a complete frame and before the
  next ``in_sof``, are dropped and set ORPHAN.
- An ``in_sof`` before beat 38,400 drops the partial frame, sets EARLY_SOF,
  and starts a new frame with that beat.

``in_ready`` is low for long stretches. The input FIFO holds 9 beats, 8
entries and a registered head. The core takes no beat from it while ENABLE is
0, nor from the last beat of a frame until the passes of that frame have ended
(45,970 core cycles at four passes in the pass-engine simulation of run P7).
``in_ready`` is also low while the input FIFO is in reset (section 8).

4. Scatter output
=================

A beat is transferred at a rising ``clk_stream`` edge with ``out_valid`` and
``out_ready`` both high. While ``out_valid`` is high and ``out_ready`` low,
``out_valid``, ``out_data``, ``out_sof`` and ``out_eof`` hold their values
until a reset closes the port. While ``out_valid`` is low, ``out_sof`` and
``out_eof`` read 0 and ``out_data`` is undefined.

- A beat holds two samples, column 2b in bits 31:0 and column 2b+1 in bits
  63:32. Each sample is {Q[15:0], I[15:0]} in input pixel units, that is S/25
  rounded and saturated (Specification, section 2.5).
- A frame is 64x48 samples in raster order, 32 beats a row and 48 rows, 1,536
  beats in all.
- ``out_sof`` is 1 on beat 0 and ``out_eof`` on beat 1,535.
- ``out_valid`` may drop between beats of a frame. ``out_ready`` may stay low
  for any time.

Output frames leave in the order of their input frames. A frame cut short by a
reset ends without ``out_eof``, and the next frame starts with ``out_sof``.

5. Register port
================

The register port is a four-phase handshake on ``clk_reg``.

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` (word addresses, 32-bit data) and holds them until
   ``reg_ack`` rises.
#. The block performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The master drops ``reg_req``.
#. ``reg_ack`` falls at the first rising ``clk_reg`` edge that samples
   ``reg_req`` low, and rises only while ``reg_req`` is high.

A new request is taken only after the core end has dropped its acknowledge
of the last one, which is 2 or 3 ``clk_reg`` cycles after ``reg_req`` falls.
The access takes 3 or 4 ``clk_reg`` cycles from the first edge that sees
``reg_req`` high to ``reg_ack``, and longer while the core is in reset
(section 8).

6. Registers
============

6.1 Map
-------

Reset values are those after a core reset. The stream and register resets do
not change any register.

===============  ===========  ======  ========================================
Address          Name         Access  Content
===============  ===========  ======  ========================================
0x0000           CTRL         RW      control and shadow pass count
0x0001           STATUS       R/W1C   state, sticky errors, frame count
0x0002           ACTIVE       R       working pass count
0x0003           CYCLES       R       core cycles of the last iteration
0x0040 - 0x007F  COEF[i]      RW      shadow coefficient i
other                         R       read 0, writes ignored
===============  ===========  ======  ========================================

CTRL (0x0000):

=====  ==============  ======  =====  ==============================================
Bits   Field           Access  Reset  Description
=====  ==============  ======  =====  ==============================================
0      ENABLE          RW      0      the core takes beats from the input FIFO
1      COMMIT          R/W     0      write 1 to request a commit, reads 1 while
                                      pending, writing 0 has no effect
3:2                    R       0
6:4    PASSES          RW      4      shadow pass count, 2 to 6
31:7                   R       0
=====  ==============  ======  =====  ==============================================

STATUS (0x0001):

=====  ==============  ======  =====  ==============================================
Bits   Field           Access  Reset  Description
=====  ==============  ======  =====  ==============================================
0      BUSY            R       0      a frame is loading, waiting, in passes or
                                      being read out
1      COMMIT_PENDING  R       0      same as CTRL.COMMIT
7:2                    R       0
8      EARLY_SOF       W1C     0      a partial frame was dropped
9      ORPHAN          W1C     0      beats outside a frame were dropped
10     LOCKED_WRITE    W1C     0      a shadow write was refused, commit pending
11     BAD_PASSES      W1C     0      a PASSES value outside 2 to 6 was refused
12     COLLISION       W1C     0      two partitions met on one shared bank
15:13                  R       0
31:16  FRAME_COUNT     R       0      frames read out since core reset (wraps)
=====  ==============  ======  =====  ==============================================

ACTIVE (0x0002): bits 2:0 are the working pass count (reset 4), and bits 31:3
read 0.

CYCLES (0x0003): the core cycles from the sequencer's start pulse to its
finish pulse in the last completed iteration (reset 0). With P passes it reads
P x pass + 6, where pass is given in Specification, section 4.6. At
LANES = 5 and four passes that is 45,970, the figure measured in the
pass-engine simulation of run P7. It holds its value while the next
iteration runs.

COEF[i] (0x0040 + i): bits 15:0 are shadow coefficient i in Q1.15, with
i = {filter[1:0], tap[3:0]}, filter 0 = h1, 1 = h2, 2 = v1, 3 = v2 and tap 0
the centre. Bits 31:16 read 0. Reads return the shadow value, never the working
one. The working kernel is all zero after a core reset, so the output is zero
until the first commit.

Bits that a write does not define are ignored. BUSY rises when the first beat
of a frame is taken from the input FIFO and falls when the last output beat of
the frame has been written into the output FIFO. FRAME_COUNT counts up at the
same point, so it can count a frame whose last beats (at most 9) still wait
in the output FIFO.

6.2 Write rules
---------------

- A PASSES value outside 2 to 6 leaves PASSES unchanged and sets BAD_PASSES.
- While COMMIT_PENDING is 1, a write to COEF is ignored and sets
  LOCKED_WRITE. A write to CTRL leaves PASSES unchanged and sets LOCKED_WRITE,
  while its ENABLE and COMMIT bits still act. BAD_PASSES is not checked then.
- A sticky bit clears when 1 is written to it in STATUS. An event in the same
  core cycle as the clearing write leaves the bit set.

6.3 Commit
----------

Writing 1 to CTRL.COMMIT sets COMMIT_PENDING. At the start event of the next
frame, if COMMIT_PENDING is 1, the working kernel and the working pass count
take the shadow values together and COMMIT_PENDING clears. The start event is
the core cycle in which a loaded frame begins its passes (Specification,
section 6).

- A commit written in the start-event cycle or later applies to the frame after.
- A frame runs with one kernel and one pass count from its first pass to its
  last.
- Software writes the 64 coefficients and PASSES, sets COMMIT, and waits for
  COMMIT to read 0 before it writes the shadow again. The frame whose start
  cleared COMMIT_PENDING is the first with the new values.

7. Done pulse
=============

``done`` is high for one ``clk_reg`` cycle for each output frame whose beat
with ``out_eof`` has been transferred. It rises at the 3rd or 4th rising
``clk_reg`` edge after the ``clk_stream`` edge of that transfer. A frame
dropped by a core or stream reset gives no pulse, and those resets alone do not
touch the crossing.

A register reset holds ``done`` low and gives no pulse itself. ``done`` may
still rise at the first rising ``clk_reg`` edge after ``rst_reg_n`` falls,
and is held low from the second. The first pulse due during the reset, for a
frame whose ``out_eof`` was transferred before or during it, comes at the 4th
rising ``clk_reg`` edge after ``rst_reg_n`` rises, or the 5th where the
synchronizer misses the rise. Where the reset began less than four
``clk_reg`` cycles after an earlier pulse, it comes up to three edges later,
and so may the pulse of a frame whose ``out_eof`` is transferred less than
five ``clk_reg`` cycles after ``rst_reg_n`` rises.

A register reset longer than a frame holds at most two pulses. The second
comes by the 11th rising ``clk_reg`` edge after ``rst_reg_n`` rises, and
further frames that end during the reset give no pulse of their own. After
a register reset during which a pulse was due, the pulse of a frame whose
``out_eof`` is transferred less than 8 ``clk_reg`` cycles after
``rst_reg_n`` rises may be lost, and one transferred less than 12 cycles
after it may come as late as the 11th rising ``clk_reg`` edge after its
transfer.

Apart from that, a pulse is lost only for a frame whose ``out_eof`` is
transferred before its pulse has risen and while, or just before, all three
resets are low together. For this each reset counts as low until the third
rising ``clk_stream`` edge after its pin rises.

8. Resets at the ports
======================

No port accepts a transfer while the logic behind it is in reset.

8.1 Each reset alone
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_core_n``
     - ``rst_stream_n``
     - ``rst_reg_n``
   * - ``in_ready``, ``out_valid``
     - low from the first or second ``clk_stream`` edge after the fall, before
       any core state is cleared. ``in_ready`` rises after the 6th rising
       ``clk_stream`` edge, counting as the first the edge that first samples
       ``rst_core_n`` high, one edge later where the synchronizer misses the
       rise. ``out_valid`` stays low until a new frame is read out.
     - low from the first or second ``clk_stream`` edge after the fall.
       ``in_ready`` rises after the 4th rising ``clk_stream`` edge, counting
       as the first the edge that first samples ``rst_stream_n`` high, one
       edge later where the synchronizer misses the rise. ``out_valid`` stays
       low until a new frame is read out.
     - not affected
   * - Frames in flight
     - dropped, both FIFOs emptied
     - dropped wherever they are, both FIFOs emptied
     - not affected
   * - Registers
     - all to their reset values, ENABLE = 0
     - kept
     - kept
   * - ``reg_ack``
     - not affected. A request performed before the reset is cleared with the
       other registers. One that arrives later waits until the core has left
       reset and is then performed on the reset values. Both are acknowledged.
       For a request first seen by ``clk_reg`` less than one ``clk_reg`` cycle
       before ``rst_core_n`` falls, either outcome may occur.
     - not affected
     - low from the first or second ``clk_reg`` edge after the fall. A pending
       request is not acknowledged. A write in flight is either performed whole
       or dropped.
   * - ``done``
     - no pulse for the dropped frame, a pulse due for an earlier frame still
       comes
     - no pulse for the dropped frame, a pulse due for an earlier frame still
       comes
     - held low from the second rising ``clk_reg`` edge after the fall. A
       pulse due during the reset comes after it (section 7). No pulse from
       the reset itself.

8.2 Cases
---------

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Commit written near a start event
     - Written before the start-event cycle, it applies to that frame. Written
       in that cycle or later, it applies to the next frame. At the port the
       order is free, and the frame uses one kernel or the other, never a mix.
   * - Shadow write in the start-event cycle, commit pending
     - Ignored, and sets LOCKED_WRITE.
   * - Register access during a frame
     - Every register can be read and written at any time. Shadow writes do not
       touch the running frame. CYCLES keeps the last iteration's figure until
       the current passes end.
   * - ENABLE written 0 during a load
     - The core stops taking beats, and the frame continues where it stopped
       when ENABLE returns to 1. Frames already loaded finish their passes and
       readout.
   * - Sticky event and its W1C in one cycle
     - The bit stays set.
   * - STATUS read as FRAME_COUNT counts
     - Either value. The order is free.
   * - ``out_ready`` low during the next load
     - The readout stalls and the next frame loads. Its passes start only when
       the last S word of the previous frame has been read, so both frames
       leave complete and correct, in order. ``in_ready`` then stays low after
       the next frame's last beat until its passes end.
   * - Beats offered while passes run
     - Up to 9 beats enter the input FIFO, then ``in_ready`` is low.
   * - Two partitions on one shared bank
     - Does not occur in the schedule. If it does, COLLISION is set and the
       lower-numbered partition is served.
   * - New request while the last one is finishing
     - Taken once the handshake is idle (section 5).
   * - Core reset mid-transfer
     - The ports close before the core clears. Beats taken before they closed
       are lost with the frame. The output frame stops without ``out_eof``.
   * - Stream reset mid-transfer
     - As for the core reset, and the registers are kept.
   * - Register reset mid-transfer
     - ``reg_ack`` goes low. A request still held on ``reg_req`` when the reset
       ends is taken as a new request, so a write that was performed before
       the reset can be performed a second time with the same data.

8.3 First cycle after a reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Outcome
   * - Beat offered as the stream side leaves reset
     - ``in_ready`` rises one ``clk_stream`` cycle after the input FIFO leaves
       reset, and the first beat is taken then. After a core reset ENABLE is 0,
       so up to 9 beats wait in the FIFO until software sets it.
   * - ``out_ready`` as the stream side leaves reset
     - No effect. ``out_valid`` stays low until a new frame is read out.
   * - Register request in the first ``clk_reg`` cycle after a register reset
     - Taken and performed normally. The core end leaves reset first, because
       ``clk_core`` is faster.
   * - Register request in the first core cycle after a core reset
     - Performed on the reset values and acknowledged.
