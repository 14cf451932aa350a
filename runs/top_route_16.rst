T21: flat-view hold buffers across the copies' boundary, and three misses on the clock layers
=============================================================================================

T21 is T20's layout (``runs/top_route_15.rst``) taken on by
``make final-sde`` through the new flat-view hold stage, on P17's views.
Nothing before the flavour swaps ran again.

Flat hold across the boundary
-----------------------------

On T20 the flat check read hold -0.9 ps at SS in both modes on
``u_part3/xb_wdata[20]_reg`` into
``u_xbar.g_request_stage[2].prior_wdata[398]_reg``, where sign-off, which
times the copies through their Liberty views, read +26.0 ps on the same
endpoint. Timed both ways on T20's wires, the copy's output changes at
778.1 ps through the view and at 751.2 ps early (876.1 ps late) through
the copy's netlist and extraction. A view has one delay table an arc, so
it cannot carry both, and every hold repair of the flow timed the path
through the view.

The new stage (commit 3e24678) runs the flat check's link in four STA
sessions, both modes at SS and FF, and lists every top pin that ends a
boundary hold path below 5 ps (``flow/sde/flat_hold.tcl``). A second
session puts one BUFx2 (RVT) in front of each, legalizes the buffers
alone and routes the changed nets among the kept wires
(``flow/sde/eco_flat_hold.tcl``)::

    flat_hold: func SS, 3 endpoints below 5 ps
    flat_hold: func FF, 3 endpoints below 5 ps
    eco flat hold: flat_hold_0 in front of u_xbar.g_request_stage[2].prior_wdata[379]_reg/D (3.5 ps)
    eco flat hold: flat_hold_1 in front of u_xbar.g_request_stage[2].prior_wdata[390]_reg/D (2.7 ps)
    eco flat hold: flat_hold_2 in front of u_xbar.g_request_stage[2].prior_wdata[398]_reg/D (-0.9 ps)
    [ERROR DRT-1231] Pin u_regfile.g_shadow\[29\].value\[15\]_reg/SE does not have access point
    eco flat hold: net10595 routed again, its pin ... had no access point in attempt 1
    eco flat hold: 0 router violations left

The first route stopped on a pin of a scan-enable net that it was not
given; the retry takes that net's wires off too. The stage took 18
minutes and 27 GB at twelve threads. The shift lists name the same
three pins.

=====================  =============  =============
Flat timing (own)      T20            T21
=====================  =============  =============
func hold at SS        -0.9 ps        +8.4 ps
func hold at FF        +1.0 ps        +4.4 ps
shift hold at SS       -0.9 ps        +8.4 ps
shift hold at FF       +1.0 ps        +3.6 ps
func setup at SS       +8.2 ps        +8.2 ps
=====================  =============  =============

The worst flat hold at FF is now inside the top (beat_data[40] in shift,
the path that sign-off also reads at +3.6 ps); across the boundary it
is +5.3 ps.

Sign-off
--------

``signoff run signoff/sde.toml -j 10 --record`` on T21, with a new
``[frozen]`` table from the ECO's marker-repaired database (ports, logic,
placement, pins, outline)::

    PASS  frozen       5 of 5 items passed, 172 s
    PASS  crossings    12 of 12 items passed, 98 s
    PASS  slack        39 of 39 items passed, 1284 s
    OPEN  ir           0 of 2 items passed, 1441 s
            fail drop/VDD: 1.5959 % (at most 1.5), 10.1 mV at u_part3 (448.908, 87.448)
            fail drop/VSS: 1.6541 % (at most 1.5), 10.4 mV at u_decim.u_colsum_i.u_macro (162.781, 20.016)
    PASS  drc, lvs, routing, gatesim (24 of 24), equiv, rtl, mutants, electrical, power, clocks,
          placement, grid, macros, constrained, sdc, exceptions, levels, goals and the rest
    SIGNOFF OPEN sde (not signed off): 29 passed; open: ir

=====  ======  =========  =========
Mode   Corner  Setup      Hold
=====  ======  =========  =========
func   SS      +12.3 ps   +12.2 ps
func   TT      +140.3 ps  +15.6 ps
func   FF      +208.5 ps  +8.1 ps
shift  SS      met        +12.2 ps
shift  TT      met        +15.6 ps
shift  FF      met        +3.6 ps
=====  ======  =========  =========

The figures are T20's: the three buffers sit on paths that sign-off
read at +26 ps and more. The run took 47 minutes.

Own checks on T21: flat timing as above, PASS in all four runs; skew 80.1
ps at SS and 51.0 ps at FF, PASS; targets PASS (52,187 cells, 13,720 LVT,
SLVT 0%, channels 10.080 and 10.008 um); scan shift PASS on 10 chains;
rule report 1,434 clock-layer, 0 padding and 0 reserved-track
violations, FAIL.

Clock layers
------------

The rule report's 1,434 shapes lie on 255 of the 925 trunk nets: 612
M5-M6 vias, 492 M5 pieces (244 of them under 1 um, 62 over 5 um) and
330 pieces and vias on M2 to M4. T16's database, which read 1,265, is no
longer kept. T18's report reads 1,484 in the same regions,
with 225 of its 255 nets in common with T21's, so the count comes with
the tree and placement of T17 on and not with T19's stitch, the shift
swaps or this stage.

The global route gives the trunks M5 guides for their vertical runs
(``clknet_0_u_xbar.g_bank[3].bank_clk``: 18 on M5, one 19 um long, 6 on
M6, none on M7), though the database's clock layers read 6 to 7. The
first row below routes the trunks alone as they are, and the other rows
are the three attempts, all on T20's databases:

=================================================  ==========  ==========
Attempt                                            Violations  Markers
=================================================  ==========  ==========
Trunks alone on T20's global route, own guides     1,432       0
Same, every guide below M6 lifted to M6 or M7      1,238       0
Same, detailed route's clock range held to M6-M7   1,432       0
Same, signal range held to M6-M7                   stopped     DRT-0255
Lifted guides, 255 nets among T20's routed wires   1,302       313
=================================================  ==========  ==========

Routed before any other net, with no signal wire in their way, the
trunks still drop to M5 and below to reach the tree cells'
pins and for short jogs, so neither routing them first nor their guides
hold them to their layers. The clock range leaves the detailed route
unchanged (the same 18,025.2 um of trunk wire), and without M2 to M5 the
router finds no path to the cells' M1 pins. Among T20's routed wires the
lifted trunks shorted against signal wires on M6 and M7 (205 of the 313
markers are shorts). The last attempt is kept outside the build as
``flow/sde/eco_clock_layers.tcl`` (commit 71f0d4c). The count stays
pending at 1,434.

Not run on T21: the hand-off views.
