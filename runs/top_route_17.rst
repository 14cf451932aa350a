T22 and T23: the clock trunks' M5 jogs and pin drops moved to M7
=================================================================

T22 is T21's routed layout (``runs/top_route_16.rst``) taken on by
``make final-sde`` through a new stage after the flat-view hold buffers,
on P17's views (commit 2b94cad). T23 runs the same stage earlier, after
the flavour swaps and before the flat-view hold step, on T21's swapped
database, with two fixes that T22's sign-off called for (below). Nothing
before the flavour swaps ran again.

Where the violations were
-------------------------

T21's rule report gives 1,434 clock-layer violations on 255 of the 925
trunk nets. Decoding the trunks' wires shows where they come from: the
detailed router keeps a trunk on M6 for its horizontal runs and takes M5
for the vertical ones. Of the 256 M5 jogs between two M6 tracks, 196 lie
away from every pin and give 573 of the 1,434 (the M5 piece and its two
VIA56). Most of the rest are M5 pieces from an M6 wire down to a pin's
via stack that run on past the pin's 1 um access window (253 pieces,
236 VIA56), and M2 to M4 pieces and vias of pin access longer than the
window (330).

The stage
---------

On T22 ``flow/sde/clock_jogs.py`` (openroad -python, 35 s) rebuilt both kinds
of M5 piece on M7, the trunk layer that runs the same way as M5: a jog
becomes VIA67, an M7 piece and VIA67 on the nearest free M7 track; a
drop to a pin's stack becomes VIA67 and an M7 piece down to an M6 track
inside the pin's window, where a short M6 piece and a VIA56 meet what is
left of the M5 piece. A piece is moved only where the new metal and cuts
keep the technology LEF's spacings (and the sign-off deck's 45 nm between
cuts) to every other shape, and only where no other wire of the net
joins it. Every edited net is decoded again and compared with what was
written. T22's counts::

    clock jogs: 925 trunk nets
    clock jogs: M5 jogs: 256
    clock jogs: M5 jogs within pin access: 17
    clock jogs: M5 jogs that carry other wires of the net: 69
    clock jogs: M5 jogs without a free M7 track: 35
    clock jogs: M5 jogs moved to M7: 135
    clock jogs: M5 stack pieces: 2541
    clock jogs: M5 stack pieces within pin access: 2289
    clock jogs: M5 stack pieces that carry other wires of the net: 64
    clock jogs: M5 stack pieces without an M6 track in the pin's window: 74
    clock jogs: M5 stack pieces without a free M7 track: 28
    clock jogs: M5 stack pieces moved to M7: 86
    clock jogs: nets edited: 108

The M7 track lies 4 to 252 nm from the M5 piece, 28 nm or less for 124
of the 221.

``flow/sde/clock_jogs_check.tcl`` then ran the detailed router's own
checker (``drt::check_drc``) on the database before and after the edit.
The checker reports 682 markers on T21's routed database, where the
router's last iteration reported none (line-end and spacing rules on M2
to M4 at pin access, which sign-off's deck passes), so the stage fails
on any marker that the edit adds, not on the count::

    clock jogs check: 682 markers on build/sde/flat_hold.odb
    clock jogs check: 682 markers on build/sde/clock_jogs_edit.odb
    clock jogs check: 682 markers before the edit, 0 added by it

Four earlier versions of the edit, run as probes on T21's database,
added 64, 22, 12 and 1 markers: cuts of two moved pieces of one net on
neighbouring M7 tracks, pieces joined by a via between their ends,
a patch left behind by a removed via, and an M6 line end exposed by
removing a via's enclosure. Each is now checked or kept, as above.
The stage took about 8 minutes at four threads, most of it in the two
checker runs.

T22's sign-off
--------------

``signoff run signoff/sde.toml -j 10 --record`` on T22::

    PASS  frozen       5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  slack        38 of 39 items passed
            fail hold/shift/FF: -0.008289 ns, u_in_fifo.u_wr_ptr_sync.d[3]_reg/QN
                 to u_in_fifo.u_wr_ptr_sync.meta[3]_reg/D; 20 of 21089 endpoints miss
    FAIL  parasitics   0 of 3 items passed
            fail SS: 2 of 54423 loaded nets have no or partial parasitics (unrouted or open?):
                 clknet_6_8_0_clk_core_regs, clknet_0_u_xbar.g_return\[1\].g_stage\[1\].stage_clk
    ERROR mutants      0 of 1 items passed
            error run: mutant 22 was stopped from outside: the bench exited with -15
    OPEN  ir           0 of 2 items passed (T21's figures)
    SIGNOFF FAIL sde (not signed off): 26 passed; failed: mutants, parasitics, slack; open: ir

Three findings:

- Hold. The moved pieces change the trunks' wire delays after the last
  hold repair. Shift hold at FF went from +3.6 ps (T21) to -8.3 ps on a
  write-pointer synchronizer of the input FIFO, launched from the stream
  tree through the test clock's gates and captured on the core register
  tree. The launch passes ``_37499_``, the net from the gate ``_70844_``
  to ``_70846_`` (33.7 fF, 103.8 ps of slew at ``_70846_`` in shift at FF on
  T22), whose 104 um M5 jog T22 put on M7. See T23 below.
- Parasitics. OpenRCX joins a net's wires only where a segment ends or a
  via lands: an M6 piece laid over part of an existing M6 segment, with
  the new VIA67 inside that segment, left two nets in two parts each in
  the SPEF, although the metal is connected (lvs and routing pass). In
  T23 the edited nets' M6 segments are cut at every such point and
  repeated pieces dropped, and a new step, ``flow/sde/clock_jogs_rc.py``,
  reads the stage's own extraction and fails on any edited net in more
  than one part. On T22's SPEF it fails, naming the same two nets.
- Mutants. A process kill sent during the run to stop the own checks
  (a pattern on "verilator") also matched the mutant bench's command
  line; the check was stopped from outside, not failed by the design.

drc passes on T22, so the moved pieces pass the sign-off deck as the
router's checker said. T22's own checks of skew, flat timing and scan
shift were stopped by the same kill and not repeated; its rule report
(872 clock-layer, 0 padding, 0 reserved-track violations) and targets
(PASS) had ended before it.

T23
---

T23 takes the stage earlier and keeps it to short pieces:

- It runs on the swapped database (after ``flow/sde/eco_shift_vt.tcl``)
  and is extracted in a session of its own; the flat-view hold step that
  follows reads that extraction, so the three boundary buffers are
  chosen on the final clock wires.
- It moves only M5 pieces of 2 um and less. A trial that moved all 221
  as T22 did, and let the flat step list the top's own hold endpoints
  below 5 ps too, gave 42 cells (39 of them in front of the output beat's
  flops and the FIFO synchronizers, HB2xp67 where more than 8 ps was
  missing). Their route held 31 to 36 markers, M2 shorts among the new
  cells and an M6 short over bank 0's SRAM, from its 3rd iteration on,
  and two repair rounds that freed the 21 nets named ended with the same
  32 markers; the trial was stopped and the flat step lists boundary
  paths only, as in T21. Its listed pins had 457.7 ps or more of func
  setup slack at SS.
- The edited nets' M6 segments are cut at every point where another
  segment ends or a via lands, and ``flow/sde/clock_jogs_rc.py`` checks
  the stage's extraction (above).

The stage on T21's swapped database::

    clock jogs: M5 jogs: 256
    clock jogs: M5 jogs within pin access: 17
    clock jogs: M5 jogs that carry other wires of the net: 69
    clock jogs: M5 jogs longer than 2 um left: 11
    clock jogs: M5 jogs without a free M7 track: 29
    clock jogs: M5 jogs moved to M7: 130
    clock jogs: M5 stack pieces: 2541
    clock jogs: M5 stack pieces within pin access: 2289
    clock jogs: M5 stack pieces that carry other wires of the net: 64
    clock jogs: M5 stack pieces longer than 2 um left: 73
    clock jogs: M5 stack pieces without an M6 track in the pin's window: 69
    clock jogs: M5 stack pieces without a free M7 track: 8
    clock jogs: M5 stack pieces moved to M7: 38
    clock jogs: nets edited: 93
    clock jogs check: 682 markers before the edit, 0 added by it
    clock jogs rc: 93 edited nets read from build/sde/clock_jogs_edit.spef, 0 in more than one part
    flat_hold: func SS, 3 endpoints below 5 ps      (func FF, shift SS and FF: the same 3)
    eco flat hold: flat_hold_0 (BUFx2_ASAP7_75t_R) in front of u_xbar.g_request_stage[2].prior_wdata[379]_reg/D (3.5 ps)
    eco flat hold: flat_hold_1 (BUFx2_ASAP7_75t_R) in front of u_xbar.g_request_stage[2].prior_wdata[390]_reg/D (2.7 ps)
    eco flat hold: flat_hold_2 (BUFx2_ASAP7_75t_R) in front of u_xbar.g_request_stage[2].prior_wdata[398]_reg/D (-0.9 ps)
    eco flat hold: net10595 routed again, its pin ... had no access point in attempt 1
    eco flat hold: 0 router violations left

The three boundary pins and their slacks are T21's, so the moved pieces
did not change those paths by a tenth of a picosecond. The clock-jog
stage took 11 minutes at four threads (each checker run 5 minutes and
26 GB), the flat-view hold step 17 minutes and 27 GB at twelve threads
(five route iterations, 49, 7, 2, 2, 0 violations), fill and GDS 2
minutes.

T23's sign-off
--------------

``signoff run signoff/sde.toml -j 10 --record`` on T23::

    PASS  frozen       5 of 5 items passed
    PASS  crossings    12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  equiv, gatesim (24 of 24), electrical, power, clocks, rtl, placement, grid,
          macros, constrained, sdc, exceptions, levels, goals and the rest
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.5959 % (at most 1.5), 10.1 mV at u_part3 (448.908, 87.448)
            fail drop/VSS: 1.6541 % (at most 1.5), 10.4 mV at u_decim.u_colsum_i.u_macro (162.781, 20.016)
    SIGNOFF OPEN sde (not signed off): 29 passed; open: ir

The run took 46 minutes.

=====  ======  =========  =========
Mode   Corner  Setup      Hold
=====  ======  =========  =========
func   SS      +12.2 ps   +12.2 ps
func   TT      +140.3 ps  +15.6 ps
func   FF      +209.1 ps  +8.0 ps
shift  SS      met        +12.2 ps
shift  TT      met        +15.6 ps
shift  FF      met        +3.0 ps
=====  ======  =========  =========

Against T21, func setup at SS lost 0.1 ps, func hold at FF 0.1 ps and
shift hold at FF 0.6 ps.

Own checks on T23:

- Rule report: 973 clock-layer, 0 padding and 0 reserved-track
  violations, FAIL (T21 1,434, 0, 0). The 973 lie on 219 of the 925
  trunk nets: 324 M5 pieces, 319 M5-M6 vias, 105 M4-M5 vias and 225
  pieces and vias on M2 to M4.
- Flat timing, PASS in all four runs: func setup +8.2 ps at SS (+18.4 ps
  across the boundary); hold +8.4 ps at SS and +4.4 ps at FF in func,
  +8.4 ps and +3.0 ps in shift.
- Skew 80.0 ps at SS and 51.0 ps at FF, PASS.
- Targets PASS: 52,187 cells, 13,720 LVT, SLVT 0%.
- Scan shift PASS on 10 chains.

What is left on M5 and below, by the stage's counts: 84 pieces over 2 um,
which move only before the ECO's hold repair, that is with a new route
of the top; 133 pieces that another wire of the net joins; 106 with no
free M7 track within four pitches or no free M6 track in the pin's
window; and the pin access on M2 to M4 that runs past the rule's 1 um.

Not run on T23: the hand-off views.

