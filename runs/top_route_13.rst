T17: the top with the new done crossing, the retiming flops on the chains and a denser column-sum grid
======================================================================================================

T17 is the first top built from an empty build folder, on P17's views,
with ``make final-sde`` at the pinned thread counts (four, the detailed
route and ECO twelve). Against T16 it carries every change of this round
to RTL, constraints and flow:

- the done crossing as a four-phase handshake that the register reset
  does not clear (commit 29f96b2), with its two synchronizers in the
  constraints and the sign-off configuration;
- the seven retiming flops of the reset synchronizers on the scan chains
  (commit 70a8a01);
- the column-sum SRAMs' own M5 pairs every 0.54 um in place of 1.08 um
  (commit 9a684c6);
- the shift-mode hold session repairing to a 25 ps margin in place of
  10 ps (commit 5aba0b4).

Column-sum grid
---------------

T16's worst VSS node was at the column-sum SRAMs' pins, 10.4 mV at the
typical corner, where the top's share at 0.63 V is 9.45 mV. The SRAM is
14.63 x 6.00 um with eight 96 nm M4 supply lines a net, each crossed by
the M5 pairs of its own grid. A probe with OpenROAD's drop analysis on
T17's unplaced grid (sign-off's 288 feed points a rail, 1 mW a column-sum
SRAM, 4 mW a bank and 33 mW a copy) did not reproduce sign-off's figure
at those pins: it read 335 mV there, with the copies at 5.3 to 9.6 mV, close
to T16's sign-off, so it maps an SRAM's current differently. It responded
to the grid (335 mV; 305 mV with M5 pairs every 0.54 um; 274 mV with M6
groups on every free period over the SRAMs, which would put groups of
both nets on neighbouring periods). The M5 change was taken, the lower
risk of the two; its effect is known only from T17's sign-off.

Stages
------

::

    stitch: 9424 flops in 2 chains of at most 4712
    stitch: 2 lockup latches
    timing global route SS: setup -233.0 ps, tns -6332.6 ps, hold 5.6 ps, hold tns 0.0 ps
    timing after first repair SS: setup -76.6 ps, tns -647.5 ps, hold 6.1 ps, hold tns 0.0 ps
    timing after whole route SS: setup -69.6 ps, tns -234.7 ps, hold 21.0 ps, hold tns 0.0 ps
    timing after repair SS: setup -7.9 ps, tns -24.1 ps, hold 21.0 ps, hold tns 0.0 ps
    timing after repair FF: setup 214.5 ps, tns 0.0 ps, hold 6.9 ps, hold tns 0.0 ps

=======================  ==========  ==========  ===========
Stage                    T16         T17         T17 time
=======================  ==========  ==========  ===========
Placement (ideal)        not read    -250.3 ps   15 min
Tree, after repair       +7.6 ps     +3.8 ps     10 min
Global route, final      -47.1 ps    -7.9 ps     50 min
=======================  ==========  ==========  ===========

The chains 8 and 9 hold 4,712 flops each, the seven retiming flops
included (T16 left them off). The global route ended with no overflow
(15.81% used) and 60,762 cells. Its stage took 50 minutes beside the
partition's sign-off and CI (T16 29 minutes alone). Why the third repair
ended 39 ps better than T16's was not traced; the netlist, the chains
and the placement all differ.

Detailed route: 0 violations after 71 minutes at twelve threads (T16 59
minutes alone; here beside CI), 26.4 GB.

Shift-mode hold session
-----------------------

The session first ran with a 25 ps margin (commit 5aba0b4), meant to
cover the 12 ps that T16's ECO reroute took back. It added 2,902 cells,
hit the resizer's buffer cap and left +24.4 ps at SS but only +6.7 ps at
FF. A probe on the same route (shift constraints, route SPEF) counts 33
shift hold endpoints below 0 at SS and 76 below 30 ps; at FF 53 below 0
and 3,453 below 30 ps, nearly all scan-in hops, which a margin above
about 10 ps buffers. (The message of commit 39a310c reads the probe's
bins wrongly as 3,453 endpoints between 0 and 5 ps at FF; they lie below
30 ps.) The session and the ECO were stopped and restarted from the
routed database with T16's 10 ps margin:

::

    timing shift start SS: setup 2096.2 ps, tns 0.0 ps, hold -82.9 ps, hold tns -985.9 ps
    timing shift start FF: setup 2349.8 ps, tns 0.0 ps, hold -71.8 ps, hold tns -861.1 ps
    timing shift repaired SS: setup 2096.2 ps, tns 0.0 ps, hold 10.9 ps, hold tns 0.0 ps
    timing shift repaired FF: setup 2349.8 ps, tns 0.0 ps, hold 10.0 ps, hold tns 0.0 ps
    eco shift: 138 cells added or resized

ECO, marker repair, swaps and GDS
---------------------------------

The functional ECO (77 minutes at twelve threads, 28.7 GB) repaired
setup from -44.2 to +2.3 ps at SS and hold to +10.0 ps at FF with 569
cells new, moved or resized, short of its 30 ps setup margin. Its reroute
of every signal net ended with 0 violations after 19 iterations (T16
held 2 shorts), so the marker repair stage had nothing to do. The
reroute took setup to -39.3 ps (T16: +30.2 to -82.3 ps). The swap stage
made one RVT-to-LVT swap on the worst path and one for the only slew pin
over the limit; after fill the final report reads:

::

    timing swaps start SS: setup -39.3 ps, tns -96.1 ps, hold 18.9 ps, hold tns 0.0 ps
    swaps: u_xbar.field_bank[18]_reg to SDFHx4_ASAP7_75t_L, worst setup -16.9 ps
    swaps: nothing gains on scan_out[3] at -16.9 ps
    swaps: _70844_ to AND2x2_ASAP7_75t_L for the slew at _70846_/B
    swaps: 0 pins over the slew limit at SS left
    timing final SS: setup -10.9 ps, tns -26.4 ps, hold 18.9 ps, hold tns 0.0 ps
    timing final FF: setup 184.2 ps, tns 0.0 ps, hold 7.2 ps, hold tns 0.0 ps

The worst paths are again crossbar return paths:
``u_xbar.field_bank[19]_reg`` to ``u_xbar.return_data[90]_reg`` (-10.9
ps) and bank 4's SRAM read into ``u_xbar.return_data[203]_reg`` (-10.3
ps). ``make final-sde`` took 4 hours 6 minutes from the top's placement to
its GDS, the stopped first ECO attempt (about 8 minutes) included.

=======================  ==========  ==========
Figure                   T16         T17
=======================  ==========  ==========
ECO repaired (SS)        +30.2 ps    +2.3 ps
After the reroute (SS)   -82.3 ps    -39.3 ps
Router violations        2, then 0   0
Swaps                    28          2
Final report setup (SS)  -29.7 ps    -10.9 ps
Hold at FF (func)        +5.7 ps     +7.2 ps
Slew pins over limit     1           0
=======================  ==========  ==========

Sign-off, in part, and own checks
---------------------------------

``signoff run signoff/sde.toml --only power,ir,slack,electrical,clocks,routing``
on T17, in its own output folder, beside the own checks:

::

    PASS  power        5 of 5 items passed, 661 s
    PASS  clocks       16 of 16 items passed, 794 s
    FAIL  electrical   13 of 14 items passed, 493 s
            fail pending/*: nothing fails under the pending row sde:electrical: remove the row
    OPEN  slack        35 of 39 items passed, 494 s
            fail setup/func/SS: -0.010932 ns (at least 0), u_xbar.field_bank[19]_reg/QN to u_xbar.return_data[90]_reg/D; 3 of 21083 endpoints miss
            fail hold/shift/SS: -0.022059 ns (at least 0), scan_in[8] to u_xbar.rdata[4]_reg/SI; 1 of 21089 endpoints miss
            fail hold/shift/FF: -0.00331 ns (at least 0), scan_in[8] to u_xbar.rdata[4]_reg/SI; 3 of 21089 endpoints miss

Electrical passes, so its pending row is removed. Func hold is met. The
shift-mode miss is on a scan input port into a crossbar flop's scan pin:
the session before the ECO left +10.9 ps at SS, and the reroute took 33
ps of it (T16 12 ps).

Own checks on T17:

- targets: PASS (SLVT 0%, 13,787 LVT of 52,260 cells, channels 10.080 and
  10.008 um);
- scan shift: PASS, 10 chains; the top's two hold 4,712 flops each, and
  the netlist has 14 flops without scan, the first two stages of the seven
  reset synchronizers;
- skew across the hierarchy: 83.1 ps at SS and 51.9 ps at FF, PASS (T16
  113.2 and 62.9 ps); not traced to one change;
- flat timing, func at SS: setup -10.9 ps, hold -0.1 ps across the copies'
  boundary.

Not run on T17: the rule report, flat timing at FF and in shift mode.

The ir check at SS, the first at the top at 0.63 V, fails:

::

    FAIL  ir           0 of 2 items passed, 1550 s
            fail drop/VDD: 1.5959 % (at most 1.5), 10.1 mV at u_part3 (448.908, 87.448)
            fail drop/VSS: 1.6543 % (at most 1.5), 10.4 mV at u_decim.u_colsum_i.u_macro (162.781, 20.016)

The VSS node at the column-sum SRAM reads the same 10.4 mV that T16 read
at 0.7 V with M5 pairs every 1.08 um, so the denser pairs did not lower
it, and the drop there comes from another part of the path. VDD at
u_part3 rose from T16's 9.6 mV. Both miss the top's 9.45 mV share and
stand in signoff/pending as sde:ir.

Full sign-off
-------------

``signoff run signoff/sde.toml -j 11 --record`` on T17, 67 minutes
(figures in ``runs/signoff.csv``)::

    FAIL  crossings    11 of 12 items passed, 158 s
            fail synchroniser/u_done.req_reg: u_done.ack_reg to u_done.u_ack_sync.meta_reg: stage 1 of 2
            (u_done.u_ack_sync.meta_reg) must feed one flip-flop of its own clock and nothing else, and
            feeds scan_lockup_9_4638, u_done.ack_seen_reg
    OPEN  slack        35 of 39 items passed, 1434 s   (the misses above)
    OPEN  ir           0 of 2 items passed, 2394 s     (the misses above)
    PASS  lvs, drc, routing, gatesim (24 of 24), equiv, mutants, rtl, bench, coverage,
          electrical, power, clocks, constrained, exceptions, sdc, grid, placement, macros,
          levels and the rest
    SIGNOFF FAIL sde (not signed off): 26 passed; failed: crossings; open: ir, slack

The crossings failure is a layout fault of the stitch: chain 9 runs
``u_done.pending_reg``, ``u_done.u_ack_sync.meta_reg`` and then the lockup
latch where the chain changes clock tree, so the first stage of the new
ack synchronizer feeds a latch besides its second stage. The stitch keeps
a first stage from ending a chain but not from ending a clock tree's run
inside one. T16 had no ack synchronizer; this is the first sign-off of
the repaired done crossing in a layout.

Where the top's drop lies
-------------------------

Read from T17's ir reports (``ir/VDD.current.csv``, ``ir/VSS.current.csv``
and the voltage files; no new run):

- VDD, 10.1 mV at u_part3 (448.908, 87.448): that point is the centre of
  the copy, and of each of its 156 M6 VDD pin lines (32 nm wide, 0.54 to
  135.324 um across the copy). The current file shows each pin line
  carrying 0.15 to 0.19 mA each way from x = 448.908 along M6 to the
  top's nearest V6, at 451.26 um to the east and 445.90 to 446.29 um to
  the west. So the check
  takes each copy's current (31.1 mW at SS) into the centre of each pin
  line, and 2.4 to 3.0 um of 32 nm M6 (about 28 ohm for 2.36 um at the extraction's 0.38
  ohm a square) lies between that point and the top's grid on either
  side: about 5 mV of the 10.1 mV by that estimate.
- VSS, 10.4 mV at the column-sum SRAM u_decim.u_colsum_i (162.781,
  20.016): the SRAM's eight M4 VSS lines take its current at their
  centre, x = 162.781. Standard cells around the SRAM read at most 5.5
  mV, so about 5 mV lies between the SRAM's pin centres and the grid
  around it. The V4 cut at the centre of one line carries 0.18 mA (2.2
  mV at 11.8 ohm a cut); the rest was not resolved (an export
  of the grid as a SPICE netlist stopped with an error).

A grid that takes the copies' pin lines at their centre, an M7 strap pair
on each copy's centre line, is the next attempt for VDD; it needs a new
layout of the top from its power grid on.
