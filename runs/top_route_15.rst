T19 and T20: first stages paired with their second stage, and shift hold timed and met behind the clock gates
=============================================================================================================

T19 is the top built again from T17's placement (the stitch's inputs
changed, so every stage from the stitch on ran) with ``make final-sde``
at the pinned thread counts, on P17's views. Against T18 it carries:

- the stitch puts each synchronizer's first stage directly ahead of its
  own second stage, at a clock-tree change too, and checks the result
  (commit 6694bc7);
- the shift-mode hold session before the ECO reads the sequential
  libraries with the clock gate condition blanked, as sign-off does, and
  reads the SDC after the wires (commits 6694bc7, d4ce913), at its 10 ps
  margin (commit 349a357);
- the swap stage's slew step accepts a swap that leaves the worst setup
  within 0.01 ps (commit 4d35107).

Stitch
------

T17 and T18 failed crossings: ``u_done.u_ack_sync.meta_reg`` was the
last flop of a clock tree's run inside chain 9, so the lockup latch
``scan_lockup_9_4638`` took its QN besides its second stage. The stitch
only kept a first stage from ending a chain. It now takes each first
stage (an ``sde_sync`` meta register) out of the scan order together
with its second stage, found by the data path from its QN, and puts the
pair back where the first stage stood. A chain boundary never falls
between them. After stitching, ``check_first_stages``
(``flow/common/first_stages.tcl``) stops the stage unless every first
stage drives exactly its own second stage's scan input. On T18's stitched
database it fails::

    Error: bad.tcl, 4 first stages: u_done.u_ack_sync.meta_reg drives scan_lockup_9_4638/D on its chain, not u_done.ack_seen_reg/SI alone

On T19::

    stitch: 20 synchronizer first stages paired with their second stage
    stitch: branches, scan order 46698 um end to end
    stitch: 9424 flops in 2 chains of 4712, 4712
    stitch: 2 lockup latches
    stitch: 20 first stages drive their own second stage's scan input

The old name pattern also took the FIFO write pointers' source registers
(``u_wr_ptr_sync.d[*]``, in the write clock's domain) for first stages.
They are now ordered like any flop. The partition has no synchronizer:
the new stitch writes a stitched partition database identical to P17's
(same md5), so P17 stands and its back end was not run again.

Stages
------

::

    timing after whole route SS: setup -6.4 ps, tns -26.5 ps, hold 7.1 ps, hold tns 0.0 ps
    timing after repair SS: setup -24.7 ps, tns -27.7 ps, hold 14.5 ps, hold tns 0.0 ps
    timing after repair FF: setup 204.6 ps, tns 0.0 ps, hold -22.0 ps, hold tns -22.0 ps

The global route ended with no overflow (45 minutes). Its last,
setup-only repair took the worst setup from -6.4 to -24.7 ps (a crossbar
return path, ``u_xbar.field_bank[18]_reg`` to
``u_xbar.return_data[96]_reg``) and left one hold path at FF at -22.0 ps,
into bank 6's SRAM write data. Not traced; the ECO repairs both. Detailed route: 0 violations, 59
minutes, 25.6 GB.

Shift-mode hold session
-----------------------

With the gated registers timed, the session on T19's route found 490
endpoints (T17: 138 cells changed)::

    timing shift start SS: setup 2073.1 ps, tns 0.0 ps, hold -96.9 ps, hold tns -1228.3 ps
    timing shift start FF: setup 2337.1 ps, tns 0.0 ps, hold -58.8 ps, hold tns -982.1 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    timing shift repaired SS: setup 2073.1 ps, tns 0.0 ps, hold 10.3 ps, hold tns 0.0 ps
    timing shift repaired FF: setup 2337.1 ps, tns 0.0 ps, hold 4.8 ps, hold tns 0.0 ps
    eco shift: 572 cells added or resized

A probe of the session on T17's route at a 20 ps margin, meant to cover
what the ECO's reroute takes back, found 6,862 endpoints, changed 6,126
cells and still ended at -2.0 ps at FF; the margin stays at 10 ps. At
10 ps the repair stops short at FF (+4.8 ps here, RSZ-0064).

ECO and swaps
-------------

The ECO repaired setup from -63.3 to +17.3 ps and hold at FF to +10.0
ps, with 285 cells new, moved or resized. Its reroute of every signal net
ended with 0 violations after 8 iterations (77 minutes, 27.6 GB), so the
marker repair had nothing to do. The swap stage then made 13 RVT-to-LVT
swaps on crossbar return paths and one for slew::

    timing swaps start SS: setup -39.4 ps, tns -77.4 ps, hold 12.2 ps, hold tns 0.0 ps
    swaps: 1 endpoints set aside: {u_xbar.return_data[222]_reg/D}
    swaps: _70844_ to AND2x2_ASAP7_75t_L for the slew at _70846_/B
    swaps: 14 cells swapped between RVT and LVT
    timing final SS: setup 12.3 ps, tns 0.0 ps, hold 12.2 ps, hold tns 0.0 ps
    timing final FF: setup 207.9 ps, tns 0.0 ps, hold 5.5 ps, hold tns 0.0 ps

Its first pass refused the slew swap, whose worst setup compared a hair
below the unchanged figure, and left 349.8 ps at ``_70846_/B``; the step
now accepts a swap within 0.01 ps, and make ran the swaps, fill and GDS
again (7 minutes). A shift-mode session on the swap stage's first result
read shift hold +12.2 ps at SS and +3.1 ps at FF.

=======================  ==========  ==========
Figure                   T18         T19
=======================  ==========  ==========
Shift session endpoints  (gated
                         untimed)    490
ECO repaired (SS)        +2.3 ps     +17.3 ps
After the reroute (SS)   -39.3 ps    -39.4 ps
Swaps                    19          14
Final report setup (SS)  +2.9 ps     +12.3 ps
Hold at FF (func)        +7.2 ps     +5.5 ps
=======================  ==========  ==========

``make final-sde`` took about 3 hours 20 minutes from the stitch to the
GDS.

Sign-off
--------

``signoff run signoff/sde.toml -j 11 --record`` on T19, 64 minutes
(figures in ``runs/signoff.csv``)::

    FAIL  crossings    12 of 13 items passed, 163 s
            fail pending/*: nothing fails under the pending row sde:crossings: remove the row
    OPEN  slack        38 of 39 items passed, 1868 s
            fail hold/shift/FF: -0.004002 ns (at least 0), u_in_fifo.storage[0][40]_reg/QN to beat_data[40]_reg/D; 10 of 21089 endpoints miss, by 0.02356 ns in all
    OPEN  ir           0 of 2 items passed, 2688 s
            fail drop/VDD: 1.5959 % (at most 1.5), 10.1 mV at u_part3 (448.908, 87.448)
            fail drop/VSS: 1.6541 % (at most 1.5), 10.4 mV at u_decim.u_colsum_i.u_macro (162.781, 20.016)
    PASS  lvs, drc, routing, gatesim (24 of 24), equiv, mutants, rtl, electrical, power,
          clocks, constrained, exceptions, sdc, grid, placement, macros, levels and the rest
    SIGNOFF FAIL sde (not signed off): 26 passed; failed: crossings; open: ir, slack

Crossings finds no miss on the layout: it fails only because T18's row
``sde:crossings`` still stood in ``signoff/pending``, and the row is now
removed. The worst paths by mode and corner, from sign-off's timing
tables:

=====  ======  ===================================================  ==============================================
Mode   Corner  Setup                                                Hold
=====  ======  ===================================================  ==============================================
func   SS      +12.3 ps, bank 4 read to return_data[222]            +12.2 ps
func   TT      +140.3 ps                                            +15.1 ps
func   FF      +208.5 ps                                            +5.5 ps
shift  SS      met                                                  +12.2 ps
shift  TT      met                                                  +9.8 ps
shift  FF      met                                                  -4.0 ps, storage[0][40] to beat_data[40]
=====  ======  ===================================================  ==============================================

The shift miss at FF was not in the flow's view before the swap stage's
slew step: a shift session on its first result read +3.1 ps at FF, and
the same session on the second result, after ``_70844_`` went to LVT,
reads sign-off's -4.0 ps (23.6 ps in all). ``_70844_`` gates the core
clock into the stream clock's test mux, so the LVT cell brings the
stream domain's shift clock earlier, and the paths from the input FIFO's
storage (stream domain) into ``beat_data`` (core) lose hold. The swap
stage checks functional hold only. T18 made the same swap.

Against T16's shift hold (-0.21 ps at SS, -0.08 ps at FF), T19 is better
at SS and worse at FF; against T18's (-22.1, -11.0, -3.3 ps at SS, TT,
FF) it is met at SS and TT and 0.7 ps worse at FF.

Own checks
----------

- Targets: PASS (52,184 cells, 13,748 LVT, SLVT 0%; channels 10.080 and
  10.008 um).
- Scan shift: PASS, 10 chains, chains 8 and 9 of 4,712 flops with 2 lockup
  latches.
- Skew: 80.1 ps at SS and 51.0 ps at FF, PASS (T17 83.1 and 51.9 ps).
- Flat timing, with the copies' netlists and extraction: func setup +8.2
  ps at SS; hold -0.9 ps at SS in both modes on
  ``u_part3/xb_wdata[20]_reg`` to
  ``u_xbar.g_request_stage[2].prior_wdata[398]_reg``, across the copies'
  boundary (sign-off with the copies' views: +12.2 ps); func hold +1.0 ps
  at FF; shift hold -4.0 ps at FF, as in sign-off. The shift runs now time
  the registers behind clock gates (commit d4ce913); on T18 the shift run
  at SS read -32.2 ps on ``scan_in[8]`` to ``u_xbar.rdata[4]_reg``.
- Rule report: 1,434 clock-layer violations (T16 1,265), 0 padding (T16
  20), 0 reserved-track. FAIL, as listed.

T20: shift-mode hold by swaps
-----------------------------

T20 is T19's marker repair result taken on by ``make final-sde`` with the
swap stage's new shift-mode step (``flow/sde/eco_shift_vt.tcl``, commit
d833bcb): a shift session on the ECO result's extraction, with the clock
gates timed as in sign-off, swaps LVT cells on the worst shift hold paths
below 8 ps to their RVT twins, and a functional session keeps each swap
only where setup and hold stay met and the total negative setup slack
gets no worse::

    timing shift swaps shift start FF: setup 2353.0 ps, tns 0.0 ps, hold -4.0 ps, hold tns -23.6 ps
    shift swaps: u_in_fifo.storage[0][40]_reg to SDFHx1_ASAP7_75t_R for beat_data[40]_reg/D, 7.7 ps gained (fast)
    ... 27 more, launch flops of the input FIFO's storage, core_rdata, coef and crossbar stages
    timing shift swaps shift end FF: setup 2353.0 ps, tns 0.0 ps, hold 3.6 ps, hold tns 0.0 ps
    shift swaps: 28 picked, 10 endpoints set aside
    timing shift swaps func end SS: setup 12.3 ps, tns 0.0 ps, hold 12.2 ps, hold tns 0.0 ps
    timing shift swaps func end FF: setup 207.9 ps, tns 0.0 ps, hold 8.1 ps, hold tns 0.0 ps
    shift swaps: 28 of 28 kept

The ten endpoints set aside are the ones whose launch flop was already
swapped; they ended between +3.6 and +7.0 ps at FF. Swaps, fill and GDS
took about 7 minutes.

``signoff run signoff/sde.toml -j 11 --record`` on T20 passed crossings
(12 of 12) and timing at every mode and corner; slack reported FAIL only
because T19's row ``sde:slack`` still stood, and the row was removed. The
worst paths, from sign-off's timing tables:

=====  ======  ================  ================================================
Mode   Corner  Setup             Hold
=====  ======  ================  ================================================
func   SS      +12.3 ps          +12.2 ps
func   TT      +140.3 ps         +15.6 ps
func   FF      +208.5 ps         +8.1 ps
shift  SS      met               +12.2 ps
shift  TT      met               +15.6 ps
shift  FF      met               +3.6 ps, storage[0][40] to beat_data[40]
=====  ======  ================  ================================================

::

    PASS  crossings    12 of 12 items passed, 118 s
    FAIL  slack        39 of 40 items passed, 1599 s
            fail pending/*: nothing fails under the pending row sde:slack: remove the row
    OPEN  ir           0 of 2 items passed, 1835 s
            fail drop/VDD: 1.5959 % (at most 1.5), 10.1 mV at u_part3 (448.908, 87.448)
            fail drop/VSS: 1.6541 % (at most 1.5), 10.4 mV at u_decim.u_colsum_i.u_macro (162.781, 20.016)
    PASS  lvs, drc, routing, gatesim (24 of 24), equiv, mutants, rtl, electrical, power,
          clocks, constrained, exceptions, sdc, grid, placement, macros, levels and the rest
    SIGNOFF FAIL sde (not signed off): 27 passed; failed: slack; open: ir

With the row removed, ``signoff run signoff/sde.toml --only slack -j 4
--out build/signoff/sde_slack`` on T20::

    PASS  slack        39 of 39 items passed, 497 s

The full run took 63 minutes; the slack run ran beside its last half.

Own checks on T20: targets PASS; scan shift PASS on 10 chains; skew 80.1
ps at SS and 51.0 ps at FF, PASS; flat timing func setup +8.2 ps at SS,
hold -0.9 ps at SS in both modes on the boundary path of T19, shift hold
+1.0 ps at FF (T19 -4.0 ps); rule report 1,434 clock-layer, 0 padding
and 0 reserved-track violations, as T19.
