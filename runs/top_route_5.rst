T10: the top's detailed route on T9's global route
===================================================

T10 is ``make route-sde`` at commit c693850, from T9's ``grt.odb``
(``top_route_4.rst``: the top on the views of P13's signed-off partition,
-8.7 ps at SS and +6.4 ps hold at FF after two repair rounds on
global-route parasitics, no overflow). Twelve threads, nothing else
routing beside it; probes of three threads ran beside it
(``part_cts_probe_1.rst``) and, for 20 minutes, the CI command.

Detailed route
--------------

Violations after each iteration (iteration 0 is the first pass):

==========  ==========================================================
Iterations  Violations
==========  ==========================================================
0 to 4      23,762, 5,321, 4,421, 1,024, 680
5 to 14     582, 514, 462, 375, 372, 288, 245, 193, 171, 158
15 to 24    148, 137, 122, 78, 55, 34, 30, 30, 30, 30
25 to 34    32, 32, 16, 16, 14, 14, 14, 7, 11, 11
35 to 45    8, 8, 8, 8, 5, 5, 6, 6, 6, 6, 6
==========  ==========================================================

The first pass took 32 minutes; iterations 5 to 40 took between 2 and 13
minutes each; iteration 46 (a stubborn-tiles iteration) had reached 40%
after 10 minutes with 6 violations. At that pace the remaining 18
iterations would have taken several hours, past the end of the session,
so the run was stopped at 4 h 14 min (peak memory 28.1 GB). No database
was written: the script saves only at the end.

The 6 violations of the marker report after iteration 44, all within
(281.7, 171.7) to (282.6, 178.2) um, at ``u_part2``'s east edge:

- a short on M6 between ``u_part2`` and the top net
  ``u_xbar.g_request_stage[1].prior_wdata[364]`` at x = 281.717 to
  281.736 um, and end-of-line keep-out on M6 between ``u_part2`` and
  ``u_regfile.g_shadow[62].value[6]`` at x = 281.736 to 281.781 um: top
  wires on M6 that end against the copy's edge;
- two shorts on M3 between top nets at (282.1, 171.7) and (282.6,
  171.7) um, in the crossbar's read-data wiring just outside the same
  edge.

At iteration 24 the 32 violations had been in the same place, with more
M3 to M5 shorts and spacing faults among ``u_xbar.rdata`` nets and one M5
and M6 short between ``u_part1`` and a top net at (135.7, 193.5) um. T8's
detailed route, stopped at its sixteenth iteration with 198 violations,
had its hot spots on M3 too (``top_route_3.rst``).

Cause, as read from the markers: the M6 faults are top wires whose ends
stop inside the end-of-line keep-out of the copy's M6 obstruction at its
east edge, which the router cannot move off while the crossbar's
read-data wires crowd M3 to M5 beside it. Not tried yet: a top-level M6
routing blockage of a few tracks along each copy's edge (so that top M6
wires end clear of the keep-out), and a lower end iteration with the
dirty database carried on to fill and sign-off. The make recipe now
carries a route left with violations on to fill, GDS and sign-off
(``route_violations.txt``); the route script itself is unchanged.

What T10 did not give
---------------------

No routed top, so no fill, SPEF, GDS, flat timing, skew across the
hierarchy on routed top wires, IR drop at the top, rule report or routed
targets at the top, scan shift on the routed top netlist, or sign-off
run of the top.
