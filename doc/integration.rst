=============================
Oneonta-SDE integration notes
=============================

Oneonta-SDE is the scatter deconvolution engine of the depth SoC. It sits
between the phase-to-IQ stage and the ISP, takes each 320x240 complex frame
on a 600 MHz stream, and returns a 64x48 estimate of the lens scatter for the
ISP to subtract. We deliver it as one hard block on ASAP7: the top ``sde``
with four placed copies of the hardened partition ``sde_part``. Ports,
registers and protocols are given in Interface, and the design in
Specification. These notes give what the SoC needs to place, connect, time
and test the block.

Every figure below names the run that made it. P13 and T11 are the
partition and the routed top on which the hand-off views of section 9 were
built and read back, and T12 the top with T11's fixes, which reached global
route; its detailed route stalled at u_part2's port corner and was
stopped. The latest sign-off runs are P17 and T23 (section 10).
Figures that rest on the SRAMs' typical-only timing views or on their
locked powers are marked as estimates. Lines marked **Open** list what the next
routed top must supply before the block is released.

1. Outline and notch
====================

The block is an L: a bounding box of 516.840 x 323.040 um less the
northeast notch at x > 335.934 um and y > 177.660 um (180.906 x
145.380 um), which is left to the CSI-2 receiver and its PHY control. The
outline covers 140,660 um2. It is frozen with the RTL and is the same in
T11 and T12.

.. list-table::
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - southwest
     - 0
     - 0
   * - southeast
     - 516.840
     - 0
   * - notch, east edge
     - 516.840
     - 177.660
   * - notch, inner corner
     - 335.934
     - 177.660
   * - notch, north edge
     - 335.934
     - 323.040
   * - northwest
     - 0
     - 323.040

No shape of the block lies in the notch, on any layer. The ASAP7 technology
LEF defines no OVERLAP layer, so the abstract carries the L only as its
obstructions, and its SIZE is the bounding box. A placer that honours only
SIZE keeps cells out of the notch: the SoC floorplan must give the notch
back by hand, with the block's bounding box blocked except the notch.

The four copies stand at u_part0 (0, 10.56) R0, u_part1 (0, 171.84) R0,
u_part2 (145.872, 171.84) R0 and u_part3 (380.976, 10.56) MY, each
135.864 x 151.200 um (Specification, section 10.2). The channels between
them are 10.080 and 10.008 um (T11).

2. Pins
=======

Signal pins lie on the south edge (M5) and the west edge (M4) only. No pin
lies on the north or east edge, nor on the two edges that face the notch.
Each pin is a minimum-width stub 0.2 um deep, on its layer's track, and
every bus is in index order from bit 0. The positions are those of T11's
abstract: the x of a south pin's west side and the y of a west pin's south
side, from the block origin.

South edge, M5, pins 0.024 x 0.2 um at y = 0:

.. list-table::
   :header-rows: 1

   * - Pins
     - x (um)
   * - ``in_valid``, ``in_sof``, ``in_ready``
     - 140.544, 141.936, 143.328
   * - ``in_data[63:0]``
     - 144.720 to 232.416, 1.392 um apart
   * - ``clk_stream``, ``rst_stream_n``
     - 235.632, 237.456
   * - ``clk_core``, ``rst_core_n``
     - 239.280, 241.104
   * - ``test_mode``, ``scan_en``
     - 242.928, 244.752
   * - ``scan_in[9:0]``
     - 246.576 to 262.992
   * - ``scan_out[9:0]``
     - 264.816 to 281.232
   * - ``out_valid``, ``out_sof``, ``out_eof``, ``out_ready``
     - 282.816, 284.208, 285.600, 286.992
   * - ``out_data[63:0]``
     - 288.384 to 376.080, 1.392 um apart

West edge, M4, pins 0.2 x 0.024 um at x = 0, in the channel between
``u_part0`` and ``u_part1``:

.. list-table::
   :header-rows: 1

   * - Pins
     - y (um)
   * - ``clk_reg``, ``rst_reg_n``
     - 162.336, 162.432
   * - ``reg_req``, ``reg_write``, ``reg_ack``, ``done``
     - 162.528, 162.624, 162.720, 162.816
   * - ``reg_addr[15:0]``
     - 162.912 to 164.352, 0.096 um apart
   * - ``reg_wdata[31:0]``
     - 164.448 to 167.424
   * - ``reg_rdata[31:0]``
     - 167.520 to 170.496

The supply pins are described in section 7. The abstract keeps each signal
pin clear of its own layer's obstruction by that layer's minimum spacing.

**Open:** the pin positions from the next routed top's abstract
(``build/handoff/sde.lef`` after ``make handoff``). The floorplan
script and the ports are unchanged, so they are expected to repeat T11's.

3. Clocks
=========

The three clocks are asynchronous, and the block needs no phase relation
between them. The trees are built inside the block, and the SoC drives
each clock pin from its own tree.

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Pin load, SS
     - Model insertion, SS (min to max)
     - Model insertion, FF
     - Mean register latency, SS / FF
   * - ``clk_core``
     - 909 ps, 5 ns in shift
     - 22.7 fF
     - 247.0 to 675.0 ps
     - 155.3 to 415.3 ps
     - 696.7 / 404.0 ps, shift 828.3 / 488.8 ps
   * - ``clk_stream``
     - 1666.7 ps
     - 18.9 fF
     - 183.9 to 250.6 ps
     - 114.1 to 157.8 ps
     - 281.0 / 152.6 ps
   * - ``clk_reg``
     - 10 ns
     - 14.7 fF
     - 126.5 to 153.2 ps
     - 78.1 to 99.6 ps
     - 206.7 / 114.1 ps

All figures in this table are from T11's routed databases, read by the
hand-off build. The insertion columns are the clock tree path arcs (rising
edge) of the top's timing model, which the SoC's clock tree tool reads. The
latency column is the mean over the top's own registers, midway between the
late and early derates, which the hand-off constraints count their budgets
from (section 9). The model's minimum arc for ``clk_core`` lies well below
the registers' range that the own skew check reads, and we have not traced
which sink sets it. Paths through the SRAMs make the ``clk_core`` figures
estimates.

Core clock skew across both levels is limited to 100 ps from the
``clk_core`` pin. The own check on T11's routed netlists with every copy's
parasitics reads 172.8 ps at SS (registers from 572.6 to 745.4 ps: the
copies' registers 572.6 to 704.9 ps, the top's 654.4 to 745.4 ps, the top's
SRAMs 648.7 to 693.4 ps) and 109.5 ps at FF. The partition alone reads
98.4 ps, with a mean latency of 343.8 ps at SS (P13). The skew lies inside
the block and does not enter the SoC's clock balance, but it is a miss
(section 10).

In shift mode ``clk_core`` also clocks the stream and register domains
through the test clock muxes. In T11 those flops clocked 1,481 ps after the
pin against 628 ps for the core tree's launch. Since T12 the mux input is
hung from the core tree after the tree is built. In T14 one gate fed both
muxes, and the routed register-domain flops clocked at 654 ps against the
core registers' 811 ps at SS (shift hold -247.7 ps into the core). Each mux
now has its own gate, and each domain is hung 130 ps after the core
registers' mean, since every shift path between those domains and the core
runs into the core: at T15's tree stage the register flops came at 958 ps
and the stream flops at 909 ps against a target of 904 ps (placement
estimates, not yet routed).

**Open:** the model's insertion arcs and pin loads at SS and
FF, the mean register latencies in func and shift mode, and the own skew
check at SS and FF, all on the next routed top.

4. Resets
=========

Each domain has its own active-low reset pin. A reset asserts
asynchronously and releases through a synchronizer in every domain that it
reaches, so the resets may assert and release in any order and overlap.
Every clock must run while a reset is low.

=================  ==============  ==============================================
Pin                Minimum low     Clears
=================  ==============  ==============================================
``rst_core_n``     20 ns           all core state, registers and kernel included
``rst_stream_n``   12 ns           the frame in flight, registers kept
``rst_reg_n``      40 ns           the register handshake, ``done`` held low
=================  ==============  ==============================================

The lengths are three cycles of the slowest clock that each pin reaches
plus its longest path to the state, rounded up (Specification, section 8.6).
At power-up we expect all three low together for at least 40 ns with the
clocks running. A bring-up sequence is then:

#. Write the 64 coefficients and PASSES.
#. Write CTRL with COMMIT and ENABLE set.
#. Start the input stream.

ENABLE is 0 after a core reset, and up to 9 beats sent before it is set
wait in the input FIFO. The stream reset alone drops a frame and
resynchronizes the streams without touching the kernel. What each reset
does at the ports is given in Interface, section 8. The reset pins are
timed as crossings: 900 ps from the pin to the synchronizers' first
flops, with no removal check.

5. Streams
==========

- The source must accept ``in_ready`` low for long stretches. After the
  last beat of a frame the block takes no input until the passes of that
  frame end: 45,970 core cycles (41.8 us) at four passes in the pass-engine
  simulation of run P7, against a limit of 56,000. A frame takes 64.0 us to
  load, so the frame period with a gapless source is about 106 us.
- The consumer must accept ``out_valid`` dropping within a frame and should
  resynchronize on ``out_sof``. A frame cut short by a reset ends without
  ``out_eof``.
- ``done`` pulses once per output frame in ``clk_reg``, for the CPU.

Port budgets are those of Interface, section 2. Both input and output
budgets count from the clock edge at the block's mean register, which comes
the latency of section 3 after the edge at the pin. At SS an input that
Interface gives 700 ps thus has 700 + 281.0 ps after the ``clk_stream``
edge at the pin, and an output is valid 281.0 ps later against the pin's
edge than its budget alone says (T11).

6. Scan
=======

.. list-table::
   :header-rows: 1

   * - Chain
     - Input, output
     - Flops
     - Run
   * - partition p, chain 0
     - ``scan_in[2p]``, ``scan_out[2p]``
     - 5,125
     - P13
   * - partition p, chain 1
     - ``scan_in[2p+1]``, ``scan_out[2p+1]``
     - 5,125
     - P13
   * - top chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 4,712
     - T17
   * - top chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 4,712 and two lockup latches
     - T17

- Shift mode has ``test_mode`` = 1 and ``scan_en`` = 1, with ``clk_core``
  at 200 MHz (5 ns) driving every domain. The longest chain takes 5,125
  cycles, 25.6 us, to load.
- ``scan_in`` and ``scan_out`` have 2 ns budgets against ``clk_core`` in
  shift mode. The constraints hold ``scan_en`` and ``test_mode`` constant in
  each mode (1 in shift, 0 in functional mode, with ``scan_in`` at 0 too), so
  no constraint times ``scan_en`` against ``clk_core``. The tester must
  settle it before the clock edge that follows a change, although Interface
  gives it a 2 ns input budget.
- While ``scan_en`` is 1 every functional output is held at 0, and the
  tester must hold the functional inputs low.
- Every flop except the first two stages of the reset synchronizers is on a
  chain. Chain 9 passes from one functional clock to the next through two
  lockup latches.
- The scan shift simulation of the routed netlists flushes all ten chains
  (T21).

7. Power
========

The block has one supply pair, VDD and VSS, at 0.7 V nominal, and no level
shifters, isolation or retention. Its supply pins are the M9 straps:
1.6 um wide, vertical, VSS centred at x = 3.125 + 12.5k um and VDD at
x = 9.375 + 12.5k um in T11 (straps in the east arm stop below the notch). The
abstract lists only these as supply pins, and the SoC connects to none of
the block's lower layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid of the top
   * - M7
     - 0.544 um straps every 5.44 um a net, stitched to the copies' M6 supply
       pins
   * - M8
     - 1.6 um straps every 6.25 um a net
   * - M9
     - 1.6 um straps every 12.5 um a net, the supply pins

This is T12's grid. T11's grid, from which the views of section 9 were
first built, had M7 every 10.88 um and M8 every 12.5 um and one wire in each
M6 group instead of four.

The SoC feeds the block through bumps on the M9 straps. The feed points of
the top's sign-off IR check are the bump sites of the block: VDD and VSS bumps
alternate every 25 um in x, in rows 50 um apart in y, so each rail has a
bump every 50 um, 48 bumps a rail. Each 16 um pad moves to the nearest
point midway between two M9 straps of its net, so that it lands on both,
and the check feeds each rail at three points on each of those straps. A
pad must lie inside the outline and clear of the notch. The SoC's bump plan
must give at least these sites.

The static IR limit of 2.5% a rail is shared between the levels, 1.0% for
the partition and 1.5% for the top (6.3 and 9.45 mV at 0.63 V, the SS
corner), with an ideal supply at the bump sites, so the SoC grid's drop to
the bumps adds to it. Every figure below is an estimate on the SRAMs' locked
powers (4 mW for each 256x128 SRAM, 1 mW for each 64x28 SRAM).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop
     - Run
   * - partition
     - 1.0%
     - 0.628% in sign-off
     - P13
   * - top
     - 1.5%
     - 7.38% VDD, 8.94% VSS in sign-off, at the column-sum SRAMs
     - T11
   * - top, new grid
     - 1.5%
     - 1.38% VDD, 1.48% VSS by OpenROAD's own estimate on T11's placement
     - T12

The block draws 211.1 mW in the sign-off power check, each copy 33.16 mW
(T11, an estimate).

**Open:** the sign-off IR drop of both rails on the next routed
top, and its power.

8. Reserved M6 tracks and feedthroughs
======================================

M6 is horizontal with a 0.064 um pitch, its tracks at y = 0.016 + 0.064n um
from the block origin. The tracks with n mod 5 = 1, at y = 0.080 + 0.32i um,
are reserved for the SoC's feedthroughs over the whole outline, the four
copies included: 1,010 tracks (i = 0 to 1009). The block puts no wire, pin
or obstruction within 0.048 um of a reserved track's centre line, that is
half a minimum-width wire plus the minimum spacing (Specification, section
10.5).
The rule report counts 0 reserved-track violations on T11 and P13.

- A feedthrough is one minimum-width (0.032 um) M6 wire on a reserved
  track, straight across the block. Wider wires need 0.072 um to their
  neighbours and do not fit.
- M5 and M7 are blocked over the whole outline, so a feedthrough has no via
  inside the block. It enters and leaves at the outline's edges.
- The 555 tracks with y below 177.660 um (i = 0 to 554) cross the full
  width, x = 0 to 516.840 um. The 455 tracks above (i = 555 to 1009) run
  from the west edge to the notch at x = 335.934 um.
- A feedthrough runs beside the block's own M6 signal and supply wires on
  the neighbouring tracks, 0.064 um away. Coupling to them is not in the
  block's own timing, so the SoC should time its feedthroughs with the
  block's SPEF.

9. Hand-off views
=================

``make handoff`` builds the views from the final databases of both levels
into ``build/handoff`` and reads each one back with the tool that consumes
it. ``MANIFEST.txt`` there names every view, the database it came from, the
command that wrote it, its SHA-256 and the read-back verdicts. The views are
built, never committed. The corners are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C). ASAP7 has one set of extraction rules, so one
RC extraction serves every corner.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read back
   * - ``sde.gds``
     - the top as streamed by its final stage, with the partition's cells
     - outline and pins against ``sde.lef`` and ``sde_part.lef`` (KLayout)
   * - ``sde.lef``
     - the top's abstract: the signal pins of section 2, the M9 supply pins,
       M1 to M8 blocked over the L, the reserved M6 tracks open
     - outline, pins, notch, pin edges, reserved tracks and blockage
   * - ``sde_SS.lib``, ``sde_TT.lib``, ``sde_FF.lib``
     - the top's timing model, one corner a file, clocks propagated, derates
       in the arcs, ``test_mode`` at 0 and ``scan_en`` free
     - links a netlist of one ``sde`` instance, SS above TT above FF
   * - ``sde_part.lef``
     - the partition's abstract from its routed database
     - outline and pins against the partition's cell in ``sde.gds``
   * - ``sde_part_SS.lib``, ``_TT``, ``_FF``
     - the partition's timing model, one corner a file
     - links the top's netlist with its four copies, SS above TT above FF
   * - ``sde.v``, ``sde_part.v``
     - the routed netlists, scan chains and every repair and ECO included,
       without fill and tap cells
     - read by every check that links
   * - ``sde_SS.spef``, ``sde_FF.spef``, ``sde_part.spef``
     - the extracted parasitics, the top's two files with the same content
     - every driver with a load annotated (OpenSTA)
   * - ``sde.func.sdc``, ``sde.shift.sdc``, ``sde_part.func.sdc``,
       ``sde_part.shift.sdc``
     - the constraints of each level and mode, stand-alone
     - read against the netlist by OpenSTA with no warning and no source
   * - ``rules/``
     - the project's rule-report script and the two files it sources
     - not run by the hand-off

The timing models keep the 5% cell and net derates and the SRAMs' 10%, so
the SoC must not derate the block's cell again. Their arcs through the
SRAMs rest on the SRAMs' typical-only views and are estimates at SS and
FF. Both models list VDD and VSS as input pins with no load, which the
SoC's netlist leaves open.

The constraints are the flow's own, with one change. The flow counts each
port budget from the register nearest its clock's mean latency through a
procedure of the sign-off tool. The hand-off SDC carries that procedure's
result as plain commands: ``set_propagated_clock [all_clocks]`` and
``-reference_pin`` on the register's clock pin, with the mean latency
stated in a comment. Read against the flow's own, the hand-off SDC gives
the same three worst slacks from the inputs and to the outputs in every path
group, setup and hold at SS and FF, for the top in both modes (T11) and the
partition in functional mode (P13). The reference pins name cells of the hand-off netlist, so the SDC
belongs to that netlist.

``make handoff-planted`` makes bad views from good ones and passes only when
each read-back check fails on them for the planted reason:

- abstracts with a changed SIZE, a pin moved to the north edge, an
  obstruction on a reserved track, one in the notch and one M3 obstruction
  taken out
- a model with a pin renamed, and a fast view that carries the slow delays
- a SPEF with one net's parasitics removed
- an SDC with a port that does not exist, and one that sources the sign-off
  tool's file
- each kind of view missing

The views were built and read back on T11's top and P13's partition. 16 of
the 17 read-back checks pass there. The partition's abstract fails its
check: three M6 tracks that are not reserved are neither obstructed nor
supply pins (y = 0.016, 150.416 and 151.184 um in the partition, the two
edge tracks and one track of the top supply group that has no wire).
P13 has no M6 wire on them, and T11's top routes two short M6 wires on the
lowest of them over ``u_part1`` and ``u_part2`` (y = 171.856 um), which
meet nothing in the copies. A later partition run that routes there would
short against the top. A correction of the partition's abstract script
that blocks every such track passes the check on P13's database. It changes
the partition's LEF, which the top's stages hash, so it is not in the flow
and waits for the next partition run. That hand-off is for trial integration only, since
T11 is not signed off.

**Open:** ``make handoff`` on the next routed top and its
read-back verdicts. The figures of sections 2, 3, 6 and 7 are then read
from those views.

10. Misses that stand
=====================

The partition is signed off: P17 ends SIGNOFF PASS with 28 checks at SS.
The top is not: T23's sign-off ends SIGNOFF OPEN with 29 checks passing,
timing met in both modes at SS, TT and FF, and the static drop open.

- Static IR drop at SS at the top: 1.596% on VDD (10.1 mV at u_part3) and
  1.654% on VSS (10.4 mV at the column-sum SRAM ``u_decim.u_colsum_i``)
  against the top's 1.5% (9.45 mV), estimates on the SRAMs' locked powers
  (T17 to T23, on T17's grid).
- Rule report: 340 clock-layer violations in the partition (P16) and
  973 at the top (T23; T21 1,434), where the detailed router takes
  M5 and lower for clock trunks' vertical runs and pin access. No padding
  or reserved-track violations at either level.
**Open:** the top's static drop and the clock-layer counts above, and the
hand-off views of section 9 built again on a signed-off top.
