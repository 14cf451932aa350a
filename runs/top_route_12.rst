T16: the copies balanced on their mean latency, a buffer on each copy's clock pin
==================================================================================

T16 is the top on P16's views with two changes to the tree stage (commit
845856b), built in a second checkout from T15's placement (the stages
before the tree are unchanged, so T15's ``stitch.odb`` was reused), with
``make cts-sde`` and ``make grt-sde`` at four threads beside T15's route
and ECO.

Diagnosis
---------

The skew across the hierarchy read 150.5 ps at SS on T14 (flat, own
check). Its groups, as mean register latency at SS from the flat check:

=================  ===========  ===========
Group              Mean         Range
=================  ===========  ===========
top registers      817.4 ps     772.2 to 861.4 ps
u_part0 registers  756.0 ps     734.7 to 808.4 ps
u_part1 registers  786.5 ps     765.2 to 839.0 ps
u_part2 registers  739.0 ps     717.8 to 791.5 ps
u_part3 registers  749.5 ps     728.2 to 801.9 ps
=================  ===========  ===========

Two causes were found by probes on T14's and T15's databases (OpenROAD,
the top with the copies' models, SS):

- The tree stage balanced each copy's pin against the top's registers
  with the model's ``max_clock_tree_path`` arc, which is the copy's latest
  register (363.3 ps in P15's model, 341.9 ps in P16's). The copies' mean
  from the pin on the routed P16 is 300.9 ps from an ideal edge and
  311.5 ps driven by a BUFx12f (its SPEF, ``flow/sde/part_insertion.tcl``).
  So the copies' means were set 30 to 50 ps ahead of the top's registers.
  The figure in ``part_insertion.txt`` was measured on the partition's tree
  stage (344.6 ps) and no longer used, since the views carry their own
  arcs.
- The tree builder drove the copies' pins from leaf buffers far away:
  on T15's tree one BUFx8 at (256.0, 19.7) um drove both u_part0's and
  u_part3's pins, 132 and 137 um away; u_part1's leaf sat 54 um away and
  u_part2's 22 um. On T14's routed top u_part0's pin had 255.6 ps of clock
  slew at SS (402.0 ps by the tree stage's estimate), and the wire to it
  read 75.0 ps routed against 119.2 ps estimated.

The tree-stage estimates of the copies' pins were later than the routed
ones by 13 to 60 ps on T15 (u_part3 60 ps, the pin at the end of the
shared leaf), and those of the top's registers by 11 ps:

=================  ==================  ==================
Sink (pin + 344.6  T15 tree stage      T15 routed (before
ps for a copy)     (estimate)          the ECO, SPEF)
=================  ==================  ==================
top registers      769.7 (731.6 to     758.5 (722.7 to
                   831.7)              816.5)
u_part0            788.9               766.7
u_part1            773.9               749.9
u_part2            767.7               754.7
u_part3            793.8               733.5
=================  ==================  ==================

With the copies' mean at 311.5 ps in place of 344.6 ps, T15's routed
copies sit 25 to 58 ps ahead of its top registers' mean. The top's own
registers spread over 93.8 ps routed (722.7 to 816.5 ps; 5% to 95%
734.7 to 785.3 ps): of the registers before 735 ps, 252 are
crossbar return-data and 163 bank write-data registers, and the 110
after 800 ps are spread over the crossbar grants, the
register file, the frame control and the partition load samples.

Changes (commit 845856b)
------------------------

- ``flow/sde/part_insertion.tcl`` measures the partition's mean register
  latency on the routed partition with its SPEF, driven by a BUFx12f, and
  the tree stage balances the copies with it.
- Each copy's clock pin gets a BUFx12f of its own 2 um outside the copy
  beside the pin, after the tree is built and before balancing; a copy's
  pin net is no longer offered to the SRAM and test clock hangers.

Tree stage
----------

::

    copy clock pin: u_part0/clk_core driven by clkcopy_u_part010865 at (132.8, 8.6) um
    copy clock pin: u_part1/clk_core driven by clkcopy_u_part110866 at (132.8, 169.8) um
    copy clock pin: u_part2/clk_core driven by clkcopy_u_part210867 at (278.7, 169.8) um
    copy clock pin: u_part3/clk_core driven by clkcopy_u_part310868 at (384.0, 8.6) um
    copies balanced on an insertion delay of 311.5 ps at SS (model's latest register 341.9 ps)
    clock balance round 3: sinks 753.7 to 803.6 ps at SS, target 775.6 ps

Estimates at the tree stage's end (copies as pin plus 311.5 ps):

=================  ==========
Sink               T16 tree
=================  ==========
top registers      770.8 (731.7 to 831.7)
u_part0            765.8
u_part1            803.4
u_part2            768.6
u_part3            767.4
=================  ==========

Setup +7.6 ps and hold +2.2 ps after the stage's repair (T15 the same),
8 min.

Global route
------------

The stage took 23 minutes (T15 121 minutes): before repair hold read
+5.2 ps at SS and -7.3 ps at FF (T15 -29.8 and -12.9 ps; hold tns at FF
-126.8 ps against -393.6 ps), so the hold repair had far less to do.

::

    timing global route SS: setup -272.4 ps, tns -13345.4 ps, hold 5.2 ps, hold tns 0.0 ps
    timing after first repair SS: setup -124.3 ps, tns -2369.8 ps, hold 9.7 ps, hold tns 0.0 ps
    timing after repair SS: setup -115.1 ps, tns -679.4 ps, hold 9.9 ps, hold tns 0.0 ps
    timing after repair FF: setup 223.4 ps, tns 0.0 ps, hold -21.7 ps, hold tns -21.7 ps
    Error: global_route.tcl, 154 setup at SS is -115.1 ps after global route, worse than -100 ps

No overflow (15.25% used). The stage's gate stopped it at -115.1 ps
setup (T15 -74.0 ps), the crossbar return select again:
``u_xbar.field_bank[76]_reg`` (SDFHx4) drives 67.2 fF with 289.2 ps of
slew into a BUFx3 with 18 loads (289.4 ps), which the second repair left
(RSZ-0062). Both T15 and T16 lost or kept little of their second round:
the whole route that ends the stage changes the wires the repairs were
judged on.

The stage now ends with a third, setup-only round on the whole route's
wires, legalized within 20 sites and 5 rows, routed incrementally, and
then the whole database once more (commit of this record). T16 again
with it (29 min):

::

    timing after whole route SS: setup -115.1 ps, tns -679.4 ps, hold 9.9 ps, hold tns 0.0 ps
    timing after whole route FF: setup 223.4 ps, tns 0.0 ps, hold -21.7 ps, hold tns -21.7 ps
    timing after repair SS: setup -47.1 ps, tns -233.9 ps, hold 10.1 ps, hold tns 0.0 ps
    timing after repair FF: setup 189.3 ps, tns 0.0 ps, hold -29.5 ps, hold tns -29.5 ps

No overflow after the final whole route, setup -47.1 ps at SS (T15
-74.0 ps, T14 -6.5 ps), inside the gate, and ``grt.odb`` is kept. The one
hold miss at FF is the func-mode path from ``hold_addr[8]_reg`` (clk_reg)
to the port ``scan_out[9]``, which the ECO's hold repair sees.

Detailed route
--------------

Started at 06:38 after T15's sign-off, at twelve threads beside T15's
own checks and CI, with the checkout brought to the ECO of commit 131973c
(shift-mode hold session) and the swap stage of commit c8c58f7, so that
its ECO, swaps and sign-off follow in one chain. Violations 24,139 /
5,328 / 4,533 / 812 / 483 / 419 / 303 / 201 / 181 ... 3 / 3 / 0: no
violation after 23 iterations, 58.6 minutes at 25.6 GB (T15 69 minutes,
31 iterations).

Clock arrivals on the routed wires (probe, OpenROAD with the copies'
models and the route's SPEF, SS, each copy as its pin plus the 311.5 ps
mean):

=================  ==========================  ==========================
Sink               T15 routed                  T16 routed
=================  ==========================  ==========================
top registers      758.5 (722.7 to 816.5)      750.4 (711.8 to 811.8)
top SRAMs          745.6 (710.6 to 766.6)      744.6 (706.4 to 765.5)
u_part0            733.6                       739.6
u_part1            716.8                       772.3
u_part2            721.6                       753.9
u_part3            700.4                       738.2
=================  ==========================  ==========================

(T15's copies are its probe figures less 33.1 ps, the difference between
the 344.6 ps it was read with and the 311.5 ps mean.) The copies now lie
from 12 ps before to 22 ps after the top's registers' mean, where they
lay 25 to 58 ps before it. With P16's own spread around each copy's mean
(21 ps before, 32 ps after, from T15's flat check) the whole spread would
be about 700 to 812 ps, still above 100 ps: the top's own registers now
span 100 ps by themselves and set the skew.

ECO
---

The shift-mode hold session (``flow/sde/eco_shift.tcl``), first run in
the flow:

::

    timing shift start SS: setup 2072.8 ps, tns 0.0 ps, hold -85.9 ps, hold tns -898.3 ps
    timing shift start FF: setup 2240.8 ps, tns 0.0 ps, hold -67.3 ps, hold tns -1014.6 ps
    timing shift repaired SS: setup 2072.8 ps, tns 0.0 ps, hold 12.0 ps, hold tns 0.0 ps
    timing shift repaired FF: setup 2240.8 ps, tns 0.0 ps, hold 10.0 ps, hold tns 0.0 ps
    eco shift: 204 cells added or resized

The functional ECO then starts from setup -104.2 ps at SS (T15
-156.1 ps) and hold -40.0 ps at FF on one endpoint:

::

    timing eco start SS: setup -104.2 ps, tns -3501.2 ps, hold 6.7 ps, hold tns 0.0 ps
    timing eco start FF: setup 178.1 ps, tns 0.0 ps, hold -40.0 ps, hold tns -40.0 ps

The functional ECO stopped in its hold repair:

::

    [INFO RSZ-0046] Found 2404 endpoints with hold violations.
        final |       0 |    3046 |            0 |    +0.2% |  -1.878 |  -3.182 | u_xbar.bank_addr[51]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3046 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: eco.tcl, 68 RSZ-0060

The repair counts endpoints below its 10 ps margin. On T15's route the
ECO found 359, and an OpenSTA probe with the same database, constraints
and SPEF finds the same 359 at FF. On T16's ``route_shift.odb`` the same
probe finds 201 at FF and 3 at SS, against the repair's 2,404. The same hold
repair (``repair_hold 10 5``) run directly after reading the SPEF, in a
session of its own, finds 203 endpoints on ``route_shift.odb`` and 228
on ``route.odb`` and completes with 218 and 106 buffers, hold +10.0 ps
at FF (probes). The ECO's own script cut after its hold repair and run
on ``route_shift.odb`` reproduces the 2,404 and the stop; without the
marking of clock trunk nets it still does; without the whole global route
and the incremental start that precede the repair it finds 203 endpoints
and completes with 218 buffers (probes, four to eight threads). T15's ECO
ran the same global routes and matched the probe at 359, so the global
route changes the repair's timing only on a database with nets that the
route's SPEF does not describe: the 204 nets the shift-mode session added
and the nets it split (708 STA-1651 warnings). Which parasitics the
repair then uses for them, or for the rest, was not traced. A way out is
to run the shift-mode repair after the functional ECO's repair, or to
start the incremental route before it; neither was tried.
``route.odb`` and ``route_shift.odb`` were kept for the second attempt.

ECO, second attempt (commits 419c699 and a8bde4f)
-------------------------------------------------

The ECO now repairs on the SPEF first and runs its whole global route
after the repair and its legalization. Run in the second checkout with
``make final-sde`` (shift session, ECO, marker repair, swaps, fill and
GDS), twelve threads for the ECO and the marker repair:

::

    [INFO RSZ-0046] Found 203 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 218 hold buffers.
    [INFO RSZ-0094] Found 265 endpoints with setup violations.
    [INFO RSZ-0051] Resized 508 instances: 186 up, 0 up match, 0 down, 322 VT
    timing eco repaired SS: setup 30.2 ps, tns 0.0 ps, hold 10.1 ps, hold tns 0.0 ps
    timing eco repaired FF: setup 198.6 ps, tns 0.0 ps, hold 10.0 ps, hold tns 0.0 ps
    timing eco legalized SS: setup 95.3 ps, tns 0.0 ps, hold -58.6 ps, hold tns -15282.4 ps
    timing eco legalized FF: setup 332.5 ps, tns 0.0 ps, hold -46.6 ps, hold tns -17816.9 ps
    eco: 646 cells new, moved or resized, 51451 nets to route again

The figures after the whole global route ("legalized") no longer
describe the routed wires: from there on the timer takes every net's
parasitics from the global route, the clock's included, which is also
why the first attempt's repair, placed after that route, counted 2,404
hold endpoints. T15's figures after the same route matched its SPEF;
why T16's do not was not traced.

The ECO's detailed route went from 26,470 markers to 2 by iteration 24
and held 2 shorts to iteration 40 (103 minutes for the whole ECO, 27.9
GB). A first run with 64 iterations allowed was stopped by hand during
its iteration 40, which had run over 8 minutes, and the limit went back
to 40. The two shorts lie beside bank 0's pins, where T15's one short
lay too:

::

    violation type: Short
        srcs: net:u_xbar.u_bank2.rdata\[58\] net:clknet_2_0_1_clk_core_regs
        bbox = (173.7360, 34.3570) - (173.7540, 34.4570) on Layer M3
    violation type: Short
        srcs: net:u_xbar.u_bank0.rdata\[30\] net:net9484
        bbox = (174.8640, 34.3570) - (174.8880, 34.5470) on Layer M5

The new stage ``eco_fix`` (``flow/sde/eco_fix.tcl``) destroyed the
wires of the three signal nets, gave them alone guides from a global
route and routed them among every other net's wires: 91, 3, 1 and 0
markers in four iterations, 19 minutes and 25.9 GB at twelve threads.
Its first iteration still walks the whole die.

The swaps then took setup from -82.3 ps to -29.7 ps at SS with 28 cells
(T15: -58.8 to -6.0 ps with 19), and stopped where no swap gains on
``u_xbar.return_data[482]_reg/D``. The ECO's reroute took back 112.5 ps
of its repaired +30.2 ps (T15 88.9 ps). Hold is +10.0 ps at SS and
+5.7 ps at FF; one pin stays over the slew limit.

Sign-off and own checks
-----------------------

``signoff run signoff/sde.toml --record -j 11`` in the second checkout
(47 minutes, beside the own checks):

::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _53148_/A2 0.3581 ns (at most 0.32)
    OPEN  slack        36 of 39 items passed
        fail setup/func/SS: -0.029695 ns (at least 0), u_xbar.field_bank[102]_reg/QN to u_xbar.return_data[482]_reg/D; 24 of 21070 endpoints miss
        fail hold/shift/SS: -0.000206 ns (at least 0), core_rdata[1]_reg/QN to port_rdata[1]_reg/D; 1 of 21076 endpoints miss
        fail hold/shift/FF: -8.2e-05 ns (at least 0), scan_in[8] to u_xbar.rdata[13]_reg/SI; 1 of 21076 endpoints miss
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL sde (not signed off): 26 passed; failed: electrical; open: slack

IR drop 1.37% on VDD (9.6 mV at u_part3) and 1.48% on VSS (10.4 mV at
the column-sum SRAM's pins), power 210.99 mW; both rest on the SRAMs'
locked powers and are estimates. In the flat check the worst setup path
launches at 807.7 ps and captures at 696.2 ps, so the capture flop
clocks 111.5 ps ahead of the launch flop.

=========================  =============  =============
Figure                     T15            T16
=========================  =============  =============
Setup at SS, sign-off      -6.0 ps        -29.7 ps
Func hold at FF            -0.16 ps       met (+5.7 ps)
Shift hold at SS           -93.0 ps       -0.21 ps
Router violations          1 short        0
LVS                        fail           pass
Pins over 320 ps slew      2              1
Skew at SS / FF (own)      130.2 / 81.0   113.2 / 62.9 ps
Flat func hold at FF       -7.9 ps        -0.5 ps
Clock-layer rules          1,395          1,265
Padding rules              0              20
IR VDD / VSS               1.37 / 1.48%   1.37 / 1.48%
=========================  =============  =============

Own checks on T16's final database (``make`` in the second checkout):
skew 113.2 ps at SS (FAIL, limit 100 ps) and 62.9 ps at FF (pass); the
copies' register means lie 729.3 to 762.5 ps and the top's registers
713.9 to 809.5 ps. Targets pass (SLVT 0%, channels 10.080 and 10.008 um).
The rule report has 1,265 clock-layer and 20 padding violations: the 20
are flops abutting hold buffers (HB2xp67, names hold16568 to hold16626)
that the shift-mode session legalized without the cell padding, which it
now sets (commit 2713512, not yet run). Flat timing: func setup -29.7 ps
at SS, func hold -0.5 ps at FF across the boundary (u_part3's
``xb_wdata[98]_reg`` at 392.4 ps into the crossbar's
``prior_wdata[476]_reg`` at 475.4 ps), shift hold -0.2 ps at SS and
+1.1 ps at FF. The scan-shift simulation flushes all 10 chains (PASS).

Next
----

- Setup: the ECO's reroute takes back more than its 30 ps margin (T16
  112.5 ps, T15 88.9 ps) and the worst paths are crossbar return paths
  that the tree clocks 111.5 ps early at capture. The top's own register
  spread (713.9 to 809.5 ps) is the lever for both setup and skew.
- Shift hold: the shift-mode session's margin of 10 ps at FF and 12 ps
  at SS was taken back by the ECO's reroute to -0.2 ps; a shift-mode
  hold check after the swaps, in the swap stage, would close it without
  a route.
- The one slew pin needs a driver change with a route; the marker repair
  stage can route the touched nets alone.
