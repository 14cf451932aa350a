=========================
Oneonta-SDE specification
=========================

Oneonta-SDE estimates the lens scatter in each depth frame of the indirect
time-of-flight SoC. The lens spreads part of every return over the whole
sensor, and the ISP subtracts our estimate of that stray light from the frame.
We box-sum the 320x240 complex input into a 64x48 coarse plane M, run two to
six passes of

   S(k) = K * (M - S(k-1)),   S(0) = 0

and stream the coarse scatter plane S back out. K is a symmetric, real,
rank-two separable kernel with 31 taps per axis (K = v1 h1' + v2 h2'). A pass
applies the row filters inside four partitions, writes the row results to
eight shared banks at the top, and reads them back through a crossbar for the
column filters.

The design has two levels and is built for ASAP7 at 1.1 GHz. The partition
``sde_part`` is hardened once and placed four times (``u_part0`` to
``u_part3``). The top ``sde`` holds the stream and register interfaces, the
decimator, the sequencer with the kernel registers, and the crossbar with its
eight banks. The ports, register map and protocols are given in Interface,
and this document refers to them rather than repeating them.

1. Data flow
============

A frame moves through the design in five steps.

#. Beats enter the input FIFO on the south edge and cross from ``clk_stream``
   to ``clk_core``. The frame parser checks the framing (Interface, section 3).
#. The decimator adds five pixels of a row in registers and accumulates the
   result into the column-sum SRAMs, one word per coarse column. On the fifth
   pixel row of a band it sends the 64 finished M samples of that coarse row
   to the partition that owns the row.
#. Each partition merges every M sample into its M plane and its R plane
   (R(0) = M) by read-modify-write.
#. The sequencer runs the passes once the frame is loaded (section 6).
#. The output unit reads S in raster order, scales each sample to pixel units,
   packs two samples into a beat and pushes the beats into the output FIFO.

Loading of the next frame overlaps the readout of S, because loading touches
only M and R. The input is back-pressured while the passes run, because M and
R are in use until the last R update of the last pass.

M, R, S and T are in the units of a sum of 25 pixels. The output divides by 25
to return to the units of an input pixel, which are the units that the ISP
subtracts in.

Frame timing at the nominal clocks follows from the rates and the measured
cycle counts:

==============================================  ==================================  ==============================================
Step                                            Time                                Source of the cycle count
==============================================  ==================================  ==============================================
Load, 38,400 beats at one per clk_stream        64.0 us                             the frame size
Four passes, 45,970 clk_core (LANES = 5)        41.8 us (limit 56,000, 50.9 us)     pass-engine simulation of run P7
Readout, 1,536 beats, about 3,750 clk_core      3.4 us, overlapped with next load   testbench run workload, seed 1 (readout line)
Frame period with a gapless source              about 106 us                        sum of the above
==============================================  ==================================  ==============================================

The readout runs at about 2.44 core cycles a beat. The output unit starts a
beat only against credit for the output FIFO's 8 storage entries, and that
credit returns through the FIFO's pointer crossing.

2. Arithmetic
=============

Every rule below is bit exact, and the reference model follows it. I and Q are
processed identically and independently. sat(x, n) clamps x to
[-2^(n-1), 2^(n-1)-1], and ``>>>`` is an arithmetic right shift (floor).

2.1 Formats
-----------

=====================  ===========================  ============================
Quantity               Format                       Note
=====================  ===========================  ============================
Input pixel I, Q       16-bit signed integer
M                      21-bit signed integer        exact 5x5 sum, abs(M) <= 819,200
R, S, T                21-bit signed integer        saturated
Coefficient f          16-bit signed, Q1.15         value f / 2^15
Pre-add a + b          22-bit signed
Product pre * f        38-bit signed, 2^-15 units
Truncated product P    32-bit signed, 2^-9 units    P = (pre * f) >>> 6
Accumulator            32-bit signed, 2^-9 units    one for I and one for Q per lane
Output sample          16-bit signed integer        input pixel units
=====================  ===========================  ============================

2.2 Decimation
--------------

M[r][c] is the sum of the pixels at y = 5r to 5r+4 and x = 5c to 5c+4. The sum
is exact and needs no saturation, since 25 x 32,768 = 819,200 < 2^20. Column
sums in the 64x28 SRAMs are sign-extended from 21 to 28 bits.

2.3 Filter stages
-----------------

Each of the four filters h1, h2, v1 and v2 has 31 symmetric taps, stored as 16
coefficients f[0] to f[15] with f[0] at the centre and f[i] = f(+i) = f(-i).
For tap i the lane pre-adds the two mirrored samples, a = X[centre - i] and
b = X[centre + i]. On the centre tap b is forced to zero, so the centre sample
counts once.

- In the row stage, for k = 1 and 2, acc sums P over i = 0..15 with the
  taps of h_k along row r of R, and T_k[r][c] = sat((acc + 2^8) >>> 9, 21).
  Columns outside 0 to 63 read as 0.
- In the column stage one accumulator sums the 16 products of v1 on T1 and
  then the 16 products of v2 on T2, and S[r][c] = sat((acc + 2^8) >>> 9, 21).
  Rows outside 0 to 47 read as 0.
- The residual is R = sat(M - S, 21).

Adding 2^8 before the shift rounds T and S to the nearest integer, with halves
rounded up.

2.4 Passes
----------

S(0) = 0 and R(0) = M. Pass k computes T from R(k-1), then S(k) from T, then
R(k) = sat(M - S(k), 21). The working pass count P is 2 to 6 (4 after reset),
and the output is S(P).

2.5 Output scaling
------------------

   out = sat((S * 41943 + 2^19) >>> 20, 16)

41943 / 2^20 is 1/25 to within 1 part in 10^6, so out is S/25 rounded to the
nearest integer (halves up), in input pixel units. The formula is the rule. It
differs from exact rounding by one step only where S/25 lies within 0.02 of a
half, which happens for abs(S) >= 2^19 with S mod 25 = 12 or 13. The output
saturates for S >= 819,189 and for S <= -819,214.

2.6 Accumulator range
---------------------

A kernel is in range when every filter has an absolute tap sum of at most one
over its 31 taps, that is abs(f[0]) + 2 (abs(f[1]) + ... + abs(f[15])) <= 2^15.
For such a kernel no accumulator overflows:

- X is a 21-bit value, so abs(X) <= 2^20. The centre pre-add is X itself and
  the other pre-adds are at most 2^21.
- Flooring changes each product by less than one unit, so
  abs(P_i) <= abs(pre_i) abs(f[i]) / 2^6 + 1.
- Summed over 16 taps, abs(acc) <= 2^20 x 2^15 / 2^6 + 16 = 2^29 + 16 in the
  row stage.
- The column stage adds two such sums, so abs(acc) <= 2^30 + 32.

Both bounds are below 2^31. For a kernel out of range the accumulator can wrap,
and the result is not specified. The 38-bit product holds 2^21 x 2^15 = 2^36
with room, and P fits 32 bits because abs(P) <= 2^30 + 1.

3. Memory maps
==============

3.1 Partition planes
--------------------

Partition p owns coarse rows 12p to 12p+11. Within it, local row lr = r - 12p
falls in group g = lr / 3 (0 to 3) at field f = lr mod 3. M, R and S each take
one 256x128 SRAM in the partition, addressed by {g[1:0], c[5:0]}, so 4 groups x
64 columns fill the 256 words exactly.

===========  =========================================
Word bits    Content
===========  =========================================
41:0         field 0, row 3g
83:42        field 1, row 3g+1
125:84       field 2, row 3g+2
127:126      zero
===========  =========================================

A field is {Q[20:0], I[20:0]}, with I in the low 21 bits. The SRAMs have no
write mask, so a load merges its field by read-modify-write. A load is
complete within LD_LATENCY = 6 cycles of ``ld_valid`` at the partition port.
A readout word returns RD_LATENCY = 3 cycles after ``rd_valid``.

3.2 Shared banks
----------------

Bank b (0 to 7) holds T rows 6b to 6b+5, that is the global row groups
G = r / 3 = 2b and 2b+1. The address is {k, G[0], c[5:0]}, with k = 0 for T1
and 1 for T2, and the word layout is that of the planes. Partition p writes its
row-stage results to bank 2p (its groups 0 and 1) and bank 2p+1 (groups 2
and 3).

3.3 Column sums
---------------

The decimator's two 64x28 SRAMs hold the I and the Q column sums, addressed by
coarse column c. One event reads the old sum and writes the new one through the
single port, so events are taken at least three cycles apart. That also keeps
``ld_valid`` within the partition's load rate of one sample every three cycles.

4. Pass schedule
================

All four partitions run one schedule in lock step. The sequencer ``sde_seq``
issues one command per cycle. The command and its coefficient pass through
CMD_PIPE_DEPTH = 2 register stages in ``sde_cmd_pipe``, the last of them one
copy per partition placed near it. ``cmd_coef`` is not qualified by
``cmd_valid`` and trails its tap command by COEF_LAG = 2 cycles, because the
sequencer selects it through two 8:1 register stages. The command layout
(CMD_W = 37) is the packed structure ``cmd_t`` of the package.

LANES = 5 is built. Of the accepted values 5 to 8 it is the one nearest the
26,000-cell estimate in the first synthesis of the partition, which was run
before the placement runs and has no run record (41,012 cells, or 38,868 with
Booth multipliers, against 46,021 at LANES = 6). The partition stays well
above its estimate (section 12), and nothing was added or removed to reach a
size. LANES is set only in the package, and neither ``sde_seq`` nor
``sde_part`` is overridden.

4.1 Pipeline depths
-------------------

A command reaches the partition port CMD_PIPE_DEPTH cycles after it leaves
the sequencer. Inside the partition, local cycle c is the port cycle plus 2
(port register and decode register).

.. list-table::
   :header-rows: 1

   * - Command or port
     - Timing
   * - Tap command
     - pre-add c+1, Booth rows reduced to sum and carry vectors c+2,
       carry-propagate add c+3, accumulate c+4, result capture c+5
   * - Row window fill (R read)
     - R read in c, word in the window chains at the end of c+1
   * - Column request
     - request register at the end of c, staging word at the end of c+9,
       first chain shift in c+10 (FILL_LEAD = 10)
   * - T write
     - request register at the end of c, from the T buffer
   * - S write-back
     - M read and S word latched in c, S written in c+1, R written in c+2
   * - ``ld_valid`` in port cycle 0
     - M read in 1, merge in 2, M and R written at the end of 3
       (LD_LATENCY = 6 is the bound)
   * - ``rd_valid`` in port cycle 0
     - ``rd_data`` and ``rd_data_valid`` in cycle 3 (RD_LATENCY = 3)
   * - Crossbar read
     - request at the port in cycle 0, data at the port in cycle 7
       (section 5)

4.2 Row stage
-------------

For each row group g the partition loads a window of N = LANES+30 words of R
(columns c0-15 to c0+LANES+14) into three sample chains, one word a cycle. The
lanes start one cycle after the window is full and compute LANES adjacent
columns of one row. Each lane pre-adds its mirrored pair, multiplies by the
broadcast coefficient and accumulates, so a block takes 16 cycles. A window
position runs the three rows of h1 and then the three rows of h2 (k outer, row
inner), so a k's three rows finish together. The next position's LANES words
are read during the last block, so positions run back to back, and the next
group's fill starts at the last position's last operand load. Each finished
T word goes to bank 2p + g[1] at {k, g[0], c}.

4.3 Column stage
----------------

For column c, partition p needs global groups G = 4p + d for d = -5 to 8, that
is rows 12p-15 to 12p+26. That is 14 groups for each of T1 and T2, 28 bank
reads a column. Groups outside 0 to 15 are not requested and read as zero.

- Chain k takes rows one per cycle from a staging word. The sequencer runs a
  row stream per chain 10 cycles ahead of the shifts, so each T word is
  requested just in time. Stream 1 runs 16 cycles behind stream 0, and the
  two streams never request in the same cycle for LANES 5 to 8.
- The lanes compute LANES adjacent output rows in ceil(12/LANES) blocks of 32
  cycles (16 taps of v1 on T1, then 16 taps of v2 on T2, one accumulator).
- The next column's fill overlaps the current column's last block, so the
  column period is 32 (ceil(12/LANES) - 1) + N cycles.
- After the column's last block, the partition writes the S words of its four
  groups and the matching R = sat(M - S) words. These writes and the T writes
  take free command slots and finish before the next block capture.

4.4 Plane edges
---------------

When 64 columns or 12 rows are not a multiple of LANES, the last block of a
line computes outputs beyond the plane. Each block command carries a
lane-valid mask. A masked lane does not run and never captures, T writes for
columns above 63 are not issued, and the S buffer holds only rows 0 to 11.
Without this, results would wrap onto columns 0 and 1 or rows 0 and 1.

4.5 Barriers
------------

The column stage starts only after the last T write has reached its bank, and
the next row stage only after the last R write of the column stage. Neither
costs a wait. Every request takes the same fixed-latency path, so a read
issued after the last T write reaches its bank after that write in any
partition. The first column request leaves the cycle after the last T write,
and the first R read of the next row stage 3 cycles after the last S
write-back. ``finish`` follows CMD_PIPE_DEPTH + 6 cycles after the last S
write-back leaves the sequencer, when the last R write is done.

4.6 Cycle budget
----------------

A pass may take at most 14,000 core cycles and four passes at most 56,000
(Requirements, section 1). With the window fills overlapped, a pass takes

   pass = 384 ceil(64/LANES) + 2048 ceil(12/LANES) + 69 LANES + 10

cycles, and P passes take P x pass + 6 cycles from the start event to
``finish``. The row stage is 4 groups x ceil(64/LANES) positions x 96 cycles,
the column stage 64 column periods, and the rest is fills, barriers and the
write-back tail.

.. list-table::
   :header-rows: 1

   * - LANES
     - N
     - Row stage
     - Column period
     - Column stage
     - Rest
     - Pass
     - Four passes
     - Margin
   * - 5 (built)
     - 35
     - 4,992
     - 99
     - 6,336
     - 163
     - 11,491
     - 45,970
     - 17.9 %
   * - 6
     - 36
     - 4,224
     - 68
     - 4,352
     - 168
     - 8,744
     - 34,982
     - 37.5 %
   * - 7
     - 37
     - 3,840
     - 69
     - 4,416
     - 173
     - 8,429
     - 33,722
     - 39.8 %
   * - 8
     - 38
     - 3,072
     - 70
     - 4,480
     - 178
     - 7,730
     - 30,926
     - 44.8 %

The pass and four-pass figures were measured in the pass-engine simulation
(sequencer, command pipe, crossbar and four partitions, cases with 2 to 6
passes), and the formula matches it exactly at every LANES. The carry-save
lane of runs P6 and P7 keeps the pipeline depth. With the lane of run P7 the
simulation again gave 45,970 cycles for four passes at LANES = 5 and 34,982
at LANES = 6. The figures for LANES 7 and 8 come from the earlier lane and
were not measured again.

CYCLES counts from the start pulse to the finish pulse, so it reads 45,970
at four passes. The bench run ``+test=workload`` measures the frame from its
last input beat to its first output beat and reports 46,009 core cycles as
``iteration_cycles``. That interval also counts the cycles before the start
event and after the finish pulse.

5. Crossbar
===========

A bank read leaves the partition's request port in cycle 0 and its data is at
the partition's return port with ``xb_rvalid`` = 1 in cycle 7 (XB_LATENCY = 7),
for every partition and bank. The latency is the same for every path, since
unused stages are kept as plain registers.

=====  =====================================================
Cycle  Stage
=====  =====================================================
0      partition output register (request at the port)
1      request wire stage 1
2      request wire stage 2
3      bank register, after the 4:1 request mux
4      SRAM read data (a write takes effect at the edge that ends cycle 3)
5      return mux register, 8:1 per partition
6      return wire stage 1
7      return wire stage 2 (data at the partition port)
=====  =====================================================

Writes use the same request path. The partition's own input register takes
the return one cycle after cycle 7.

No two partitions address one bank in the same cycle. Every partition takes
the same command in the same cycle, and every request path has the same
number of stages, so requests that leave the partitions together reach the
banks together. In the column stage, when partition p reads global group
4p + d, the bank is (4p + d) >> 1 = 2p + floor(d/2). The offset d is the same
for every partition in a given cycle, so the four banks differ by multiples of
two. Row-stage writes of partition p go to bank 2p + g[1], and g is also
common to all partitions. The crossbar still checks every bank. Two requests
to one bank set STATUS.COLLISION, and the lowest-numbered partition wins. A
read that lost returns with ``xb_rvalid`` low, and the partition loads a zero
word in its place.

6. Frame control
================

- The frame parser takes beats from the input FIFO while ENABLE = 1 and the
  planes are free. It stops from the last beat of a frame until the passes of
  that frame have ended.
- A frame is loaded when its last M sample has been merged in its partition.
  The top waits LD_LATENCY + 2 cycles after the decimator sends that sample.
- The start event is the core cycle in which the frame is loaded, the
  sequencer is idle and the output unit has read the last S word of the
  previous frame. The working kernel and pass count take a pending commit in
  that cycle (Interface, section 6.3), and the sequencer runs P passes.
- After the passes, the output unit reads S and the parser may load the next
  frame.
- A stream reset drops the frame in flight wherever it is (section 8.3).

The start event waits for the readout of the previous frame, because every
column stage writes S. A stalled output would otherwise mix S(1) of the new
frame into the rest of the old one.

7. Clocks and crossings
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 909 ps (5 ns in shift)
     - decimator, sequencer, kernel and register file, crossbar and banks,
       partitions, FIFO core sides
   * - ``clk_stream``
     - 1666.7 ps
     - FIFO stream sides, stream ports, done request
   * - ``clk_reg``
     - 10 ns
     - register front end, done acknowledge, ``done``

The three clocks are asynchronous. Every crossing uses one of the schemes
below. Every crossing path is bounded to 0.9 ns (within one core period),
clock latency ignored, and has no hold check.

=====================  ==================  ==============================================
Crossing               Direction           Scheme
=====================  ==================  ==============================================
Input FIFO             stream to core      8 entries and a registered head (9 beats),
                                           Gray pointers, two-flop synchronizers
Output FIFO            core to stream      the same
Register request       reg to core         four-phase, request level through two flops,
                                           held address, data and write captured with it
Register acknowledge   core to reg         acknowledge level through two flops, held read
                                           data captured with it
Done                   stream to reg       four-phase, request level through two flops
                                           that are never cleared, acknowledge level
                                           back through two flops
Resets                 pin to each domain  ``sde_reset_sync`` per pin and domain
=====================  ==================  ==============================================

The done request rises in ``clk_stream`` at the transfer of a beat with
``out_eof`` while the handshake is idle, and falls when the acknowledge is
seen back. A frame that ends while the handshake is busy sets a pending flag
and raises the request once it is idle again. In ``clk_reg`` the acknowledge
follows the synchronized request except while the register domain is in
reset, when it holds, and ``done`` is registered as the synchronized request
with neither the acknowledge nor ``reg_rst`` set. The round trip takes about
six ``clk_reg`` cycles, far less than the microseconds between output frames,
so each frame has its own handshake.

8. Resets
=========

8.1 Synchronizers
-----------------

Each reset pin feeds one ``sde_reset_sync`` in every domain that it reaches.
Its first two flops clear asynchronously and release through the two flops.
They are the only flops with an asynchronous clear, and map to the kit's
DFFASRHQNx1, which has no scan twin. A plain flop follows them, and its output
is the domain's synchronous reset. Assertion therefore reaches the logic at a
clock edge on a timed path. No domain's state is cleared asynchronously, and
in ``test_mode`` every synchronized reset is held inactive.

============  ===================================  ============================
Domain        Synchronized reset                   Source pin
============  ===================================  ============================
clk_core      ``core_rst``                         ``rst_core_n``
clk_core      ``stream_abort``                     ``rst_stream_n``
clk_core      handshake core end clear             ``rst_reg_n``
clk_stream    ``stream_rst``                       ``rst_stream_n``
clk_stream    ``core_rst_s``, released 2 cycles    ``rst_core_n``
              late
clk_stream    done handshake clear, only together  ``rst_reg_n``
              with the two above
clk_reg       ``reg_rst``                          ``rst_reg_n``
============  ===================================  ============================

Each side of each FIFO is flushed while any reset seen in its domain is active
(core side ``core_clear`` or ``stream_abort``, stream side ``stream_rst`` or
``core_rst_s``). A flushed side holds its pointers and synchronizer flops at
zero and reads as both empty and full. ``in_ready``, ``out_valid`` and
``reg_ack`` come from registers and are low in every cycle in which the logic
behind them is in reset.

The core sides of both FIFOs also stop, reading as empty or full with their
pointers kept, from the cycle in which ``core_rst`` or ``stream_abort``
asserts. They are flushed only later. The stream side may clear its pointer
first, and a running core side would take that backward step of the pointer
for new data.

8.2 Core reset
--------------

``core_clear`` is what clears core state. It is registered from
``core_rst`` having been high for 8 consecutive core cycles, so it asserts
9 core cycles (8.2 ns) after ``core_rst``. The stream side has closed
``in_ready`` and ``out_valid`` by then, since its own synchronized view of
``rst_core_n`` acts within two stream cycles (3.3 ns) of the pin falling.
``core_clear`` releases in the cycle after ``core_rst`` releases. The stream
side holds its view 2 stream cycles longer, so the core is running before the
ports reopen.

It clears the decimator, sequencer, partitions, output unit, register file
(shadow and working kernel to zero, passes to 4, ENABLE to 0, status and
counters) and both sides of both FIFOs. It keeps the register front end in
``clk_reg``, the core end of the register handshake and the done handshake.

8.3 Stream reset
----------------

It flushes the stream sides of both FIFOs. In the core it acts as a frame
abort and clears the frame parser, decimator, sequencer, partition
controllers, output unit and the core sides of both FIFOs. The register file
and the done handshake are kept. An aborted frame gives no done pulse, because
its ``out_eof`` is never transferred.

8.4 Register reset
------------------

It clears the ``clk_reg`` front end (a pending request is dropped and
``reg_ack`` is low) and the core end of the request handshake. It clears
nothing in the done handshake and only holds ``done`` low, so a pulse due
during the reset comes after it (Interface, section 7). The done handshake is
cleared only while the ``clk_stream`` views of all three resets are low
together, as at power-up. A request in flight is either performed whole in
the core or dropped, and is not acknowledged. It is never executed with
partial address or data, because the held address and data registers are not
reset and the core captures them together with the request.

8.5 Partition reset
-------------------

The top registers ``core_clear`` or ``stream_abort`` into one core flush,
registers it once more per partition into the synchronous active-low
``rst_core_n``, and the partition registers it again. The sequencer,
decimator and output unit send no command, load or readout in the 4 cycles
after it releases.

8.6 Minimum lengths
-------------------

A reset pin must stay low for three cycles of the slowest clock that it
reaches, plus the longest delay from the pin to the point where its reset acts
on all the state of a domain. That delay is one cycle of the domain for the
retiming flop, plus the closing delay and the partition reset stages where
they apply. Every clock must be running.

.. list-table::
   :header-rows: 1

   * - Pin
     - Slowest clock reached
     - 3 cycles of it
     - Longest delay to the state
     - Sum
     - Minimum
   * - ``rst_core_n``
     - ``clk_stream``
     - 5.0 ns
     - core: 1 retiming + 9 closing + 2 partition stages = 12 cycles, 10.9 ns
     - 15.9 ns
     - 20 ns
   * - ``rst_stream_n``
     - ``clk_stream``
     - 5.0 ns
     - core: 1 retiming + 1 flush + 2 partition stages = 4 cycles, 3.6 ns
     - 8.6 ns
     - 12 ns
   * - ``rst_reg_n``
     - ``clk_reg``
     - 30 ns
     - ``clk_reg``: 1 retiming cycle, 10 ns
     - 40 ns
     - 40 ns

The minimum lengths of the first two round their sums up to leave margin for
clock jitter and pin skew. Resets may assert in any order and overlap.

9. Modes, scan and clock gating
===============================

There are two modes, ``func`` and ``shift``.

- In ``shift``, ``test_mode`` and ``scan_en`` are 1 and ``clk_core`` runs at
  200 MHz. ``sde_clock_mux`` instances drive the stream and register domains
  from ``clk_core``, so every chain shifts on one clock.
- Every flop except the first two stages of the reset synchronizers is on a
  chain. A synchronizer's first stage is followed in its chain by its own
  second stage.
- Each partition has two chains and the top has two of its own, ten in all
  (Interface, section 2). Chains are stitched in the flow after placement.
- Clock gates are the kit's ICGx1 behind ``sde_clock_gate``, with SE on
  ``scan_en``. They gate the kernel shadow and working registers, the crossbar
  stages and bank registers, and the partitions' wide registers.

10. Floorplan
=============

The floorplan scripts derive every size below from the synthesized netlist
and the rules in this section. We give the first cut from the planned cell
area next to the figures of the partition's placement run P7. The top
figures come from a trial floorplan that has no run record yet.

10.1 Partition outline and utilization
--------------------------------------

Utilization is the standard-cell area, padding and tap cells included, over
the core area less the SRAMs and their halos. The target is 54%
(Requirements, section 7).

- The three SRAMs stand side by side on the north edge, mirrored about y so
  that their pins face east. The two gaps between them are 12 um wide and
  hold rows, so that the read data, write data and clock buffers of the two
  western SRAMs sit next to their pins. Each SRAM has a 1 um halo at its
  sides and 2 um below, so the keep-out is (3 x 16.72 + 5 x 1) x (84 + 2) =
  4,744 um2.
- M sits west, then S, then R nearest the logic, because R feeds the operand
  window in every cycle of a row stage.
- Placement adds repair buffers, the ``scan_en`` tree and port buffers and
  upsizes cells. The padded cell area is therefore multiplied by a growth
  allowance of 1.055 before the outline is sized. The allowance is the
  placed padded area (taps excluded) over the synthesized figure in run P4,
  8,652 over 8,202 um2.
- Tap cells (0.108 um every 25 um of row) take 0.43% of the free area, so
  the free area is the grown padded cell area over 0.54 - 0.0043.
- The height keeps the plan's aspect of 135 to 117 and is rounded to
  4.32 + 8.64j um. The width is the core area over the core height, rounded
  up to 0.216 + 0.432j um. A 0.54 um margin surrounds the core.
- Ports leave at the southeast corner. The crossbar, readout, load and
  command buses are on the east edge (M4), and clock, reset, ``part_id`` and
  test pins on the south edge (M5).

.. list-table::
   :header-rows: 1

   * - Item
     - First cut (plan)
     - Run P9
   * - Cells after synthesis
     - 26,000
     - 46,701
   * - Padded cell area
     - 4,500 um2
     - 7,849 um2
   * - Free area, padded area x growth / 0.5357
     - 8,400 um2 (no growth)
     - 15,458 um2
   * - SRAM row with halos
     - 4,744 um2
     - 4,744 um2
   * - Core area
     - 13,144 um2
     - 20,202 um2
   * - Partition outline
     - 108 x 124 um
     - 135.864 x 151.200 um
   * - Utilization after placement
     -
     - 52.4%

The floorplan check accepts 52% to 56%, and run P9 passes it at placement.
The clock tree, about 7,000 hold buffers (most of them on scan paths
between neighbouring flops) and repair at global route raise the routed
figure above the band (the README gives the figure
of the last run). The outline is kept, since it is the one that 54% implies
for the cells that the logic needs.

10.2 Top outline
----------------

The outline is an L with width to height 1.6:1, notched at the northeast
corner by 35% of the width and 45% of the height (Requirements, section 5).

- The height is two partition heights and one 10 um channel, plus 10.56 um
  for the copies that stand above the south edge (section 10.3). The copies
  move to the nearest track-aligned positions (section 10.5).
- The width is 1.6 times the height, rounded to the site grid. The notch
  starts at 0.65 of the width and 0.55 of the height, snapped to sites and
  rows.

With the partition outline of run P9 (135.864 x 151.200 um) the die is
516.840 x 323.040 um, with the notch at x > 335.934 um and y > 177.660 um.
The height is 2 x 151.2 um of partitions, a 10.08 um channel and the
10.56 um lift of the south copies. The die area is 516.840 x 323.040 less
the notch of 180.906 x 145.380 um, that is 140,660 um2. This is the outline
that the partition utilization of 54% implies, and it is frozen with the
RTL.

========  ===========  ======================  ==============================
Copy      Orientation  Origin (um)             Position
========  ===========  ======================  ==============================
u_part0   R0           (0, 10.56)              southwest
u_part1   R0           (0, 171.84)             northwest
u_part2   R0           (145.872, 171.84)       north of the hub
u_part3   MY           (380.976, 10.56)        east arm, east edge at 516.84
========  ===========  ======================  ==============================

10.3 Placement
--------------

- ``u_part0`` is southwest, ``u_part1`` northwest, ``u_part2`` north of the hub
  beside ``u_part1``, and ``u_part3`` in the east arm.
- Each copy is mirrored, never rotated, so that its port sides face the hub
  or a channel. No port side may lie on the west, north or east die edge.
  With the port corner at the southeast, ``u_part1`` and ``u_part2`` are
  unmirrored, ``u_part0`` is unmirrored and ``u_part3`` mirrored about y.
  These two have a port side facing south, so they stand 10.56 um above
  the south edge, the nearest track-aligned position above a 10 um channel.
- No copy is mirrored about x. Such a copy cannot keep both its M6 tracks
  (top edge at 0.032 mod 0.064 um) and the M4 tracks of its east pins (top
  edge at 0.024 mod 0.048 um) on the top's grid.
- The hub fills the south middle between ``u_part0`` and ``u_part3`` and under
  ``u_part2``. The eight banks stand in one row, back to back in pairs with
  11 um pin channels between pairs, ordered west to east so that banks 2p
  and 2p+1 are nearest partition p. The crossbar, decimator, FIFOs and output
  unit sit above and below the banks.
- The sequencer and kernel registers sit in the strip between ``u_part2`` and
  the notch.
- Stream, clock and test pins are on the south edge. Register pins are on the
  west edge, where they leave through the channel between ``u_part0`` and
  ``u_part1``. No pin lies on the two edges that face the notch.

Plain channels between partitions are 10 um, within the 12 um limit
(Requirements, section 7). A channel carries only routing and the buffers of
the nets that cross it.

**Open: south pins of the partition.** Moving the partition's clock, reset,
``part_id`` and test pins to its east edge would let ``u_part0`` and
``u_part3`` sit on the south edge and save 10 um of height.

10.4 Layers and padding
-----------------------

- Partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9
  carry only power.
- Clock nets above the leaf level use M5 and M6 in the partitions and M6 and
  M7 at the top.
- Cells with five or more signal pins get one site of padding on each side.
  They are found by query from the library, and padding counts as cell area.

10.5 Reserved tracks
--------------------

M6 is horizontal with a 0.064 um pitch, and its tracks lie at
y = 0.016 + 0.064n um from the die origin. The tracks with n mod 5 equal to
the reserved phase are blocked over the whole outline, partitions included,
for the SoC's feedthroughs. The reserved set therefore repeats every 0.32 um.

A partition copy must put its M6 tracks and its reserved set onto the top's.

- An unmirrored copy needs its origin on a multiple of 0.064 um whose track
  index matches the reserved phase.
- A copy mirrored about the x axis maps local y to (origin + height - y). Its
  tracks fall on the top's when origin + height - 0.032 is a multiple of
  0.064 um. The partition height of 4.32 + 8.64j um satisfies this on its own
  grid, and it is also a whole number of rows (0.27 um).
- The partition takes the phase whose reserved set is symmetric about its
  mid-height, so a mirrored copy keeps the same set. The top uses that phase.
- In x, the partition width of 0.216 + 0.432j um does the same for the M5
  tracks (0.048 um pitch) of a copy mirrored about the y axis.

The partition's reserved phase is 1 (tracks y = 0.080 + 0.32i um). A copy
placed in R0 or MY therefore has its origin at y = 0.064J um with
J = r - 1 (mod 5), where r is the top's reserved phase, and J a multiple of 3
so that its M4 pins also fall on the top's M4 tracks. Its origin x is a
multiple of 0.048 um. The floorplan script computes the copy positions from
these rules and the floorplan check asserts them.

10.6 Power grid and IR shares
-----------------------------

The static IR limit of 2.5% per rail is shared between the levels, since their
drops add: 1.0% for the partition and 1.5% for the top. They are judged at the
SS corner, so the shares are 6.3 mV and 9.45 mV at 0.63 V. Each 256x128 SRAM
counts as 4 mW and each 64x28 SRAM as 1 mW.

M6 power wires must stay off the reserved tracks. The width table of M6 allows
0.032, 0.16, 0.288 um and wider, and a wire wider than 0.032 um needs
0.072 um to its neighbours. A 0.16 um strap would need 0.304 um between
reserved wires, and only 0.288 um is free. Every M6 strap and pin is therefore
a group of four minimum-width wires on the free tracks of one period, with the
V5 cuts of neighbouring wires staggered to keep the cut spacing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - 0.018 um rails on every row
     - the same
   * - M5
     - 0.12 um VDD and VSS straps, a pair every 4.32 um
     - a pair every 5.4 um
   * - M6
     - groups of four, VDD and VSS each every 3.84 um, and the supply pins
     - groups of four, each every 5.44 um
   * - M7
     -
     - 0.544 um straps every 5.44 um, with vias onto the partition pins
   * - M8
     -
     - 1.6 um straps every 6.25 um
   * - M9
     -
     - 1.6 um straps every 12.5 um, fed at the bump sites
   * - SRAM
     - M4 supply bars fed from the M5 straps
     - the same; the column-sum SRAMs add an M5 pair every 1.08 um and M6
       groups over the SRAM and 10.88 um beyond it

M7 and M8 are twice as dense as M9 because the copies read 17 to 20 mV at
the top with M7 every 10.88 um and M8 every 12.5 um (run T11). The column-sum SRAMs draw
about ten times the banks' current per um2, so they have a grid of their own
and stand across the first row of bump sites, 25 um above the south edge,
rather than at the edge below every feed point.

The drop is estimated from the current density J, taken everywhere at the
SRAM's 4 mW over 1,404 um2 at 0.7 V, which is 4.1 uA/um2. The planned logic
power of about 15 mW per partition over 8,400 um2 gives less. A uniformly
loaded line fed at both ends drops i r L^2 / 8, with i the current per um, r
the resistance per um and L the feed spacing, and the layer resistances are
the kit's.

.. list-table::
   :header-rows: 1

   * - Segment
     - First-cut figures
     - Drop
   * - M1 and M2 rails in parallel
     - i = 2.2 uA/um, r = 27.9 ohm/um, L = 4.32 um
     - 0.14 mV
   * - M5 straps
     - i = 17.7 uA/um, r = 3.86 ohm/um, L = 3.84 um
     - 0.13 mV
   * - Via stacks M2 to M6
     - single cuts, 9.6 uA at each rail crossing
     - about 0.5 mV
   * - Partition (limit 6.3 mV)
     -
     - about 1 mV
   * - M6 groups inside the partition, between M7 straps
     - i = 15.7 uA/um, r = 2.97 ohm/um, L = 10.88 um
     - 0.7 mV
   * - M7 straps
     - i = 44.6 uA/um, r = 0.74 ohm/um, L = 12.5 um
     - 0.6 mV
   * - M8 and M9 to the bumps
     - depends on the bump sites
     - open
   * - Top (limit 9.45 mV)
     -
     - open

The partition's ``ir`` check feeds it over its M6 pins, and the top's check
stops at those pins, so the drop along the M6 groups between M7 straps is in
neither figure. We carry it in the top's share. The real figures come from
the ``ir`` check at the workload's power, which has not been run at either
level. The SRAM powers above are assumptions, and the kit's SRAM models are
typical only, so every IR figure is an estimate.

11. Timing budgets
==================

All timing holds at SS, 0.63 V, 100 C with 5% OCV for setup, and at SS and FF
for hold, with 30 ps setup and 8 ps hold uncertainty (Requirements, section 7).
Core skew is limited to 100 ps across both levels.

- A core stage has 909 - 30 = 879 ps. A flop's clock-to-output at SS is about
  70 to 110 ps and its setup about 30 ps, which leaves about 700 ps of logic
  and wire in a stage after derating. That allows the three hops of about
  75 um that each direction of the crossbar needs between the farthest
  partition and bank.
- SRAM read data leaves 218 ps after the clock in the kit's model. That model
  is typical only, so the constraints derate SRAM cells by 10% instead of 5%,
  and every path through an SRAM remains an estimate at SS and FF.
- Port budgets: the stream input has 1,666.7 - 700 - 30 = 937 ps to the first
  flop, and the stream output 1,666.7 - 750 - 30 = 887 ps from the clock to
  the pin. The register port has 10 - 5 = 5 ns each way.
- Every partition port is registered inside the partition. Its constraints
  give 40% of the period (364 ps) to the top side of each port, and the rest
  to the partition side.
- A lane's accumulate loop is one 32-bit add behind a clear mux in one cycle
  (Requirements, section 8). The multiply takes two stages. The first
  reduces a radix-4 Booth multiply to sum and carry vectors, and the second
  does one 38-bit carry-propagate add.
- SLVT cells are at most 35% of each level's cells.

Run P7 places the partition at WNS +40.7 ps and TNS 0 (SS, ideal clocks,
placement parasitics). The worst lane stages are the multiply at +95.7 ps,
the accumulate at +103.4 ps and the final add at +248.6 ps. The worst path
of the partition starts at the M plane's read data and ends in
R = sat(M - S), so this figure rests on the typical-only SRAM model and is
an estimate.

Run P13 signs the partition off at +4.9 ps of setup at SS and +0.6 ps of
hold at FF. Those margins are thin, and flat timing has shown hold inside a
copy a few picoseconds worse than the partition alone, so every change that
touches the partition must pass its sign-off again before the top is rebuilt
on its views.

11.1 Clock skew budget
----------------------

Core skew is the spread of clk_core latency, midway between early and late,
over every register, lockup latch and SRAM of both levels, at SS and at FF on
routed parasitics. The spread across the hierarchy is the union of the copies'
windows and the top's own, so the budget is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - T11 at SS
     - T11 at FF
   * - Spread of a copy's sinks, from its clk_core pin
     - 60 ps
     - 98.5 ps
     - 82.4 ps
   * - Spread of the four copies' windows (earliest sink of each copy)
     - 10 ps
     - 33.9 ps
     - 15.1 ps
   * - Top's sinks outside the copies' joint window
     - 0 ps
     - 40.5 ps late
     - 12.0 ps late
   * - Margin for corner tracking and routing drift
     - 30 ps
     -
     -
   * - Total
     - 100 ps
     - 172.8 ps
     - 109.5 ps

The top's own sinks must therefore spread over at most 70 ps and be centred on
the copies' mean register latency. In T11 they spread over 91.0 ps at SS (75.8
ps at FF), with their mean 70 ps after the copies'. The margin covers two
effects seen in the runs. One tree is balanced for both corners, and the
copies' SRAMs and registers track differently between SS and FF. Global
routing also moved a gated branch by up to 164 ps against the register tree at
the top (run T12 before repair).

Each part has its own lever. Inside the partition, the gated branches are
balanced at the tree, where the tree builder balances only their number of
levels; loads per gate, gate placement beside its sinks and latency padding
act there. The copies' windows follow from the top's tree to the four
clk_core pins, which it balances with the copies' mean register latency from
the pin, measured on the routed partition with its extracted wires. Before run
T16 it read the latest register's latency from the clock tree path arcs of
the timing views (341.9 ps at SS for P16, whose mean is 311.5 ps), so the
copies' register means landed about 35 ps ahead of the top's registers. Each
copy's pin is driven by a buffer of its own beside the pin, since one leaf
buffer up to 145 um away gave a copy's pin 255.6 ps of clock slew at SS on
T14's routed top. The top's registers and SRAMs are brought to the copies'
mean register latency at the tree stage.

12. Size
========

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (plan)
     - Ceiling
     - Cells now
     - SRAMs
   * - Partition, each
     - 26,000
     - 52,000
     - 46,701 synthesized, 49,172 placed (run P7)
     - 3 (256x128)
   * - Top, own logic
     - 18,000
     - 36,000
     - about 43,000 synthesized, placement not yet measured
     - 8 (256x128), 2 (64x28)
   * - Whole design
     - 122,000
     -
     - about 230,000 synthesized
     - 22

The ceilings are twice the plan. The whole-design figure is four partitions
of run P7 plus the top. The top figure comes from a synthesis with the
mapping script of runs P2 to P7 (43,148 cells) and has no run record.

At LANES = 6 the first synthesis gave 46,021 partition cells, of which each
lane takes about 4,600 (two 22x16 multipliers) and the 36-entry operand
window about 15,300. No LANES from 5 to 8 comes near 26,000.

**Open: partition size.** The partition is about 1.8 times its estimate. Its
padded cell area in run P7 is 7,849 um2 against the 4,500 um2 planned in
section 10.1. The floorplan script sizes the outline from the netlist, so
the partition and the top outline grow accordingly.

**Open: top size.** The top is above its 36,000-cell ceiling and about 2.4
times its 18,000-cell estimate. The delay mapping of runs P2 to P7 costs it
about 4,600 cells, and the top may not need it everywhere.
