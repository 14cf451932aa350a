Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty, on the functional SDC.
Placement-stage timing uses ideal clocks and placement parasitics. Cells
are standard cells without taps. "not run" marks a figure of a later stage.

=====  ==========  ========  =========  =========  ========  ========  =====  =========  ===========================
Run    Level       Stage     WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Cells      Record
=====  ==========  ========  =========  =========  ========  ========  =====  =========  ===========================
P1     sde_part    place     -290       -126       not run   not run   not    53,634     part_place_1.rst
P2     sde_part    place     -70.7      -8.7       not run   not run   not    61,160     part_place_2.rst
P3     sde_part    place     -3.1       -0.01      not run   not run   not    61,298     part_place_2.rst
P4     sde_part    place     -41.1      -1.1       not run   not run   not    54,521     part_place_2.rst
P5     sde_part    place     -37.3      -0.50      not run   not run   not    55,137     part_place_2.rst
P6     sde_part    place     +19.9      0          not run   not run   not    49,142     part_place_3.rst
P7     sde_part    place     +40.7      0          not run   not run   not    49,172     part_place_3.rst
T1     sde         place     -836.5     -535       artifact  not run   not    41,390     top_place_1.rst
T2     sde         place     +3.1       0          +30.7     not run   not    44,239     top_place_1.rst
T3     sde         place     +11.3      0          +30.6     not run   not    43,723     top_place_2.rst
S1     sde         stitch    not run    not run    not run   not run   not    43,727     top_stitch_1.rst
C2     sde         cts       +10.4      0          -23.1     not run   not    failed     top_cts_1.rst
C3     sde         cts       +9.7       0          -5.1      not run   not    49,176     top_cts_1.rst
R1     sde         grt       not run    not run    not run   14,946    not    49,176     top_route_1.rst
T4     sde         place     -11.3      -0.10      not run   not run   not    43,712     top_route_1.rst
C4     sde         cts       +10.4      0          +0.9      not run   not    50,676     top_cts_1.rst
R2     sde         grt       -1018.4    -13.0      -91.8     0         not    50,676     top_route_1.rst
P8     sde_part    grt       -105.4     -3.6       not run   0         not    60,042     part_route_1.rst
P9     sde_part    place     +69.3      0          not run   not run   not    46,978     part_route_1.rst
P9     sde_part    cts       -5.6       -0.01      +0.2      not run   not    53,114     part_route_2.rst
P9     sde_part    grt       +0.2       0          -72.0     0         not    56,800     part_route_2.rst
P9     sde_part    route     +90.3      0          -34.5     0         0      56,800     part_route_2.rst
P9     sde_part    signoff   +16.2      0          -60.3     0         0      56,800     part_route_2.rst
P10    sde_part    cts       +1.1       0          -0.8      not run   not    53,872     part_route_3.rst
P10    sde_part    grt       -5.6       -0.03      +3.0      0         not    58,961     part_route_3.rst
P10    sde_part    route     +53.0      0          -33.3     0         0      58,961     part_route_3.rst
P10    sde_part    signoff   +10.2      0          -6.1      0         0      58,961     part_route_3.rst
T8     sde         grt       +5.0       0          +9.9      0         not    53,687     top_route_3.rst
P12    sde_part    cts       +1.1       0          -0.8      not run   not    53,880     part_eco_2.rst
P12    sde_part    grt       -5.6       -0.03      +3.0      0         not    not read   part_eco_2.rst
P12    sde_part    route     +10.2      0          -5.3      0         0      not read   part_eco_2.rst
P13    sde_part    eco       +12.7      0          -11.4     0         0      not read   part_eco_3.rst
P13    sde_part    signoff   +4.9       0          +0.6      0         0      59,099     part_eco_3.rst
P14    sde_part    grt       +7.1       0          +4.0      0         not    not run    part_route_4.rst
P14    sde_part    signoff   +15.1      0          +2.0      0         0      50,522     part_route_4.rst
T9     sde         place     -103.8     -0.19      not run   not run   not    not read   top_route_4.rst
T9     sde         cts       -19.0      -0.02      +2.1      not run   not    not read   top_route_4.rst
T9     sde         grt       -8.7       -0.01      +6.4      0         not    not read   top_route_4.rst
T10    sde         route     not read   not read   not read  0         6      not read   top_route_5.rst
T11    sde         route     -113.7     -2.54      -15.8     0         5      54,620     top_route_6.rst
T11    sde         signoff   -113.7     -2.54      -15.8     0         5      54,620     top_route_6.rst
S2     sde_part    cts       +2.1       0          +0.2      not run   not    not read   part_stitch_probe_1.rst
S2     sde_part    grt       +5.5       0          +4.7      0         not    not read   part_stitch_probe_1.rst
T12    sde         cts       +10.2      0          +2.5      not run   not    not read   top_route_7.rst
T12    sde         grt       +1.4       0          +2.2      0         not    52,244     top_route_7.rst
P15    sde_part    grt       +6.4       0          +3.2      0         not    not run    part_route_5.rst
P15    sde_part    signoff   +26.4      0          +3.7      0         0      51,409     part_route_5.rst
T13    sde         place     -46.1      -0.17      not run   not run   not    not read   top_route_9.rst
T13    sde         cts       +11.0      0          +4.0      not run   not    not read   top_route_9.rst
T13    sde         grt       -6.2       -0.01      -12.8     0         not    not read   top_route_9.rst
T13    sde         route     not read   not read   not read  0         6,827  not read   top_route_9.rst
P16    sde_part    grt       +6.5       0          +2.6      0         not    not run    part_route_6.rst
P16    sde_part    signoff   +8.1       0          +4.4      0         0      50,353     part_route_6.rst
T14    sde         grt       -6.5       -0.01      +9.9      0         not    not read   top_route_10.rst
T14    sde         route     -48.6      -0.91      -17.3     0         1      not read   top_route_10.rst
T14    sde         eco       -35.9      -0.22      +1.6      0         1      52,563     top_route_10.rst
T14    sde         signoff   -35.9      -0.22      -247.7    0         1      52,563     top_route_10.rst
E3     sde         eco       -199.8     -3.40      +3.2      0         1      not read   top_route_10.rst
E4     sde         eco       -39.0      -0.12      +5.8      0         0      not read   top_route_10.rst
E4     sde         signoff   -39.0      -0.12      -248.1    0         0      not read   top_route_10.rst
E5     sde         signoff   +20.4      0          -248.1    0         0      not read   top_route_10.rst
T15    sde         cts       +7.6       0          +2.2      not run   not    not read   top_route_11.rst
T15    sde         grt       -74.0      -0.92      -6.1      0         not    not read   top_route_11.rst
T15    sde         route     -156.1     -5.54      -13.1     0         0      not read   top_route_11.rst
T15    sde         eco       -58.8      -0.44      -0.2      0         1      not read   top_route_11.rst
T15    sde         signoff   -6.0       -0.02      -93.0     0         1      52,107     top_route_11.rst
T16    sde         cts       +7.6       0          +2.2      not run   not    not read   top_route_12.rst
T16    sde         grt       -47.1      -0.23      -29.5     0         not    not read   top_route_12.rst
T16    sde         route     -104.2     -3.50      -40.0     0         0      not read   top_route_12.rst
T16    sde         eco       not read   not read   not read  0         2      not read   top_route_12.rst
T16    sde         eco_fix   -82.3      -0.89      +5.7      0         0      not read   top_route_12.rst
T16    sde         signoff   -29.7      -0.46      -0.2      0         0      52,229     top_route_12.rst
P17    sde_part    signoff   +8.1       0          +4.4      0         0      50,353     part_route_7.rst
T17    sde         place     -250.3     not read   not run   not run   not    44,438     top_route_13.rst
T17    sde         cts       +3.8       0          +2.2      not run   not    59,107     top_route_13.rst
T17    sde         grt       -7.9       -0.02      +6.9      0         not    60,762     top_route_13.rst
T17    sde         route     not read   not read   not read  0         0      not read   top_route_13.rst
T17    sde         eco       -39.3      -0.10      +7.2      0         0      not read   top_route_13.rst
T17    sde         final     -10.9      -0.03      +7.2      0         0      not read   top_route_13.rst
T19    sde         grt       -24.7      -0.03      -22.0     0         not    not read   top_route_15.rst
T19    sde         route     not read   not read   not read  0         0      not read   top_route_15.rst
T19    sde         eco       -39.4      -0.08      +5.5      0         0      not read   top_route_15.rst
T19    sde         final     +12.3      0          +5.5      0         0      not read   top_route_15.rst
T19    sde         signoff   +12.3      0          -4.0      0         0      52,184     top_route_15.rst
T20    sde         final     +12.3      0          +8.1      0         0      not read   top_route_15.rst
T20    sde         signoff   +12.3      0          +3.6      0         0      52,184     top_route_15.rst
T21    sde         final     +12.3      0          +8.1      0         0      not read   top_route_16.rst
T21    sde         signoff   +12.3      0          +3.6      0         0      52,187     top_route_16.rst
T22    sde         signoff   +12.6      0          -8.3      0         0      52,187     top_route_17.rst
T23    sde         final     +12.2      0          +8.0      0         0      not read   top_route_17.rst
T23    sde         signoff   +12.2      0          +3.0      0         0      52,187     top_route_17.rst
=====  ==========  ========  =========  =========  ========  ========  =====  =========  ===========================

From C2 on, clocks are propagated and hold is at FF. The cts rows time
placement parasitics, and their hold is after repair with a 5 ps margin.
R1's overflow is from a probe of three iterations. R2's timing is before
the repair that follows global routing. P9's route row is the flow's own
timing on extracted parasitics; its signoff row is the sign-off run, whose
figures are in ``signoff.csv``. DRC for P9 is the router's marker count.

T5 to T7, the top's first global and detailed routes: ``top_route_2.rst``.
T8's detailed route was stopped at its sixteenth iteration (198
violations). P11, the partition's ECO, has no finished round:
``part_eco_1.rst``. P12 is the partition rebuilt from committed files on
a new machine; every stage repeated P10's figures. Its route row is the
ECO session's reading of the routed database's SPEF (setup at SS, hold
at FF), not a sign-off run. Its ECO: ``part_eco_2.rst``.
P13 is the ECO on P12's routed database, each round routing the whole
partition again from guides; its eco row is the second round's start
(round 1's SPEF, before hold repair), its signoff row the sign-off run
on the final database: ``part_eco_3.rst``.
T9 is the top on P13's views, to global route: ``top_route_4.rst``.
T10 is T9's detailed route, stopped at its 46th iteration with 6
violations at ``u_part2``'s east edge and no database saved; its DRC
figure is the router's marker count: ``top_route_5.rst``.

T11 is T9's detailed route ended after 40 iterations with 5 violations,
then fill, GDS and the top's first sign-off run (SIGNOFF FAIL); its route
row is the final stage's extraction, its DRC figure the router's count,
its cells the routed targets check's count: ``top_route_6.rst``.
S2 is a probe of the scan order by clock branch on P13's placement, at
three threads, through the first global-route round:
``part_stitch_probe_1.rst``.

S3 is a probe of the partition's second repair round with chains by
clock branch, through global routing and repair, on S2's and P13's
databases: ``part_stitch_probe_2.rst``.

T12 is the top with the crossbar's nine select copies a port, the
denser grid and the test clock mux hung after the tree, to global route
on P13's views: ``top_route_7.rst``. Its cells are the global-route
stage's count less taps and macros.

T12's detailed route was stopped in iteration 15 with 482 violations,
almost all at u_part2's port corner: ``top_route_8.rst``, which also
compares T11's routed slews with its global-route estimates.

Probes of clock skew across the hierarchy (T9's global-route netlist with
P13's routed copies: 178.8 ps at SS) and of padding the partition's gated
branches: ``part_cts_probe_1.rst``.

K1 is a probe of the clock nets' routing layers on P13's and T11's
databases through global routing, and of why an ECO's detailed route
covers the whole die: ``part_clock_layer_probe_1.rst``. On P13's tree,
the tree's rule off and no adjustment on M5 and M6 kept every trunk on
M5 and M6 and read -10.0 / -5.5 ps before repair, against -261.6 /
-60.5 ps as the flow runs.

M1, mutants at both levels: ``mutants_1.rst``.

B1, the bench's reset runs at the clocks' own periods, the rounding case
that catches the surviving top mutant, and the bench's run times:
``bench_resets_1.rst``.

E1 and E2, the partition's first ECO round repeated on P14's routed
database with the clock's wires kept, with and without moving the clock
leaf buffers: ``part_eco_probe_1.rst``. Moving 226 leaf buffers onto their
registers took the spread from 84.5 to 99.6 ps at SS; without the moves it
read 80.7 ps.

P15 is the partition with its gated branches balanced at the tree stage
and an ECO that keeps the clock's wires: clock skew 73.7 ps in sign-off
against P14's 100.4 ps. T13 is the top on P14's views; its first two
global routes ended with overflow at the notch's corner and in the neck
between u_part2 and the notch, and its third had none. Its detailed route
was stopped in the fifth iteration with 6,827 violations, 6,387 of them
in that neck: ``top_route_9.rst``.

P16 is P15's tree with hold repaired by the kit's hold buffers HB1xp67 and
HB2xp67 and without margin at the tree stage: 1,441 hold instances against
2,498, padded utilization 55.8% against 56.3%, SIGNOFF PASS:
``part_route_6.rst``.

T14 is the top on P15's views with only the sequencer fenced into the strip:
its detailed route converged in 47 minutes to one short at u_part2's east
edge, and the new ECO stage took setup to -35.9 ps and func-mode hold to
+1.6 ps; its sign-off (SIGNOFF FAIL, 18 checks pass) now passes drc, lvs,
clocks, constrained and ir. The signoff row's hold is shift mode's at SS;
func mode's is met. E3 repeated T14's ECO with a 40 ps setup margin and
read -199.8 ps (a gate clone left with a 615.8 ps input slew); not taken:
``top_route_10.rst``.

E4 is the ECO of commit a6ae85e (30 ps margin, no gate cloning, slew
again after legalization, M7 strips along the copies' edges) on T14's
routed database: no router violation, setup -39.0 ps, and its sign-off
(SIGNOFF FAIL, 20 checks pass) now passes routing, gatesim and levels.
The signoff row's hold is shift mode's; func mode's is met. E5 swapped
33 cells on E4's result from RVT to LVT with no new route: setup and slew
pass in its sign-off, and LVS found one open net at a swapped buffer.
T15 is the
top on P16's views with a test gate for each clock mux; its global route
stopped with overflow after the second repair and, started again with a
final whole global route, ended with no overflow at -74.0 ps. Its ECO
row is after the reroute and before the flavour swaps (19 cells), which
took setup to -6.0 ps; the ECO's route left one short. Its sign-off
(SIGNOFF FAIL, 23 checks pass) has shift-mode hold in the hold column
(-93.0 ps at SS, now core registers into the register domain's
synchronizers) and func hold -0.16 ps at FF: ``top_route_11.rst``. T16
is the top on P16's views with the copies balanced on their mean latency
and a buffer on each copy's clock pin; its grt row is after the stage's
new third repair, and its hold is the func-mode port path to
``scan_out[9]`` at FF; its route row is the ECO's start, after the
shift-mode hold session (204 cells); its first functional ECO stopped in
the hold repair (RSZ-0060), and the second, which repairs before its
whole global route, left 2 shorts that the new marker repair stage
removed; the eco_fix row is on that stage's extraction before the
flavour swaps (28 cells), and the sign-off row has shift-mode hold at SS
in the hold column (func hold met): ``top_route_12.rst``.

P17 is P16's flow built again from an empty build folder, the first
partition sign-off with the drop and power at SS: ``part_route_7.rst``.
T17 is the top with the four-phase done crossing, the reset
synchronizers' retiming flops on the chains, the column-sum SRAMs' M5
pairs every 0.54 um and a 25 ps shift-mode hold margin, built from an
empty build folder on P17's views; its grt row is after the stage's third
repair, hold at FF; its eco row is the swap stage's start on the ECO's
extraction, and its final row the flow's final report after two swaps:
``top_route_13.rst``.
T19 is T17's placement stitched again with each synchronizer's first
stage ahead of its own second stage, and the shift-mode hold session
before the ECO timing the registers behind clock gates; its grt row is
after the stage's third repair, hold at FF; its eco row is the swap
stage's start on the ECO's extraction, its final row the flow's final
report after 14 swaps, and its sign-off row has shift-mode hold at FF in
the hold column (func hold met): ``top_route_15.rst``.
T20 is T19 with the swap stage's new shift-mode step, 28 LVT-to-RVT swaps
on shift hold paths; its sign-off row has shift-mode hold at FF in the
hold column: ``top_route_15.rst``.
T21 is T20 with three flat-view hold buffers in front of crossbar
request-stage flops fed by u_part3; its sign-off row has shift-mode hold
at FF in the hold column: ``top_route_16.rst``.
T22 is T21 with the trunks' M5 jogs and M5 drops past a pin's window moved
to M7 after the flat-view hold buffers; its sign-off failed shift hold at
FF and the parasitics of two edited nets. T23 moves only pieces of 2 um
and less, before the flat-view hold step, on T21's swapped database; its
sign-off row has shift-mode hold at FF in the hold column:
``top_route_17.rst``.
