T9: the top on the signed-off partition's views, to global route
===================================================================

T9 is ``make grt-sde`` at commit 12a07d7, from the top's placement, with
the views of P13's signed-off partition (``part_eco_3.rst``): its routed
timing models at SS and FF, written one corner a session, which carry the
partition's own clock tree as clock tree path arcs (337.5 to 351.2 ps
late at SS, 221.2 to 224.8 ps early at FF), and the LEF from its
placement. Four threads throughout. The synthesis, scan, floorplan and
grid stages were P12's, unchanged.

Placement
---------

The first attempt stopped in legalization with DPL-0036: global placement
had left ``u_cmd_pipe.g_shared.shared_word[8]_reg`` at (404.7, 135.8) um,
24 um inside ``u_part3``'s west edge and 26 um below its north edge,
beyond the legalizer's default reach of 500 sites and 100 rows (27 um
each way). A probe that saved the database ahead of legalization found
two more of these flops over a copy and over bank 7; with a reach of
80 um (``detailed_placement -max_displacement {80 80}``) the probe
legalized the saved database, and the stage then passed. Placement reads
-103.8 ps with ideal clocks (T8 -98.3 ps).

Clock tree
----------

After the tree and repair on placement parasitics: setup -19.0 ps at SS
(T8 +11.0 ps), hold +2.1 ps at FF, 4,804 hold buffers (T8 5,376). The
SRAM clock pins were balanced in two rounds to a target of 695.5 ps at
SS.

Global route
------------

No overflow; usage 14.6% (M2 19.8%, M3 18.2%, M4 16.2%, M5 10.4%, M6
18.9%, M7 4.4%).

=========================  ==========  ==========  ==========
Step                       Setup SS    Hold SS     Hold FF
=========================  ==========  ==========  ==========
before repair              -348.9 ps   -7.9 ps     -25.6 ps
first round                -46.4 ps    -49.7 ps    -48.9 ps
second round               -8.7 ps     +10.9 ps    +6.4 ps
=========================  ==========  ==========  ==========

T8 read -295.6 ps before repair and -41.1 ps after its first round, with
hold at FF at -1.7 ps; T9's first round leaves hold at -48.9 ps at FF
(-49.7 ps at SS), on SI pins of ``u_xbar.bank_wdata`` flops among others.

The first round's hold repair ended at +3.7 ps (41 buffers; margin
10 ps, RSZ-0064) on its own parasitics; after its legalization (up to
500 sites) and the reroute of the touched nets the round read -48.9 ps
at FF on 951 endpoints. The second round inserted 301 hold buffers and
closed hold at both corners. After the second round setup at SS
is -8.7 ps on one endpoint (TNS -8.7 ps): a read of
``u_xbar.u_bank4.u_macro`` into ``u_xbar.return_data[242]_reg``, the
crossbar's return path, timed on the SRAM's typical-only view (an
estimate). The stage's gate (within 100 ps) passed and ``grt.odb`` was
saved; the stage took 80 minutes. Design area 101,761 um2. T9 has no
detailed route yet; T8's global route, on P10's views, had ended at
+5.0 ps.

Which moves of the first round's legalization cost 50 ps of hold (T8's
first round lost none) was not looked into.
