T12: the top's detailed route stalls at u_part2's port corner
==============================================================

T12's global route (``top_route_7.rst``) was taken into detailed routing
with ``make final-sde`` at twelve threads, on the flow of commit 4812a20 and
P13's views. The route ran twice: the first stopped with the session during
iteration 15, and the second repeated it exactly, iteration by
iteration, and was stopped by hand 40 minutes into iteration 15 at 20% of
the die. T12 therefore has no routed database, fill, GDS or
sign-off run, and none of its fixes has been signed off.

=========  ============  ============  =================
Iteration  T12           T11           T12 elapsed, cpu
=========  ============  ============  =================
0          26,971        23,762        12:53, 2:14:40
1          7,733         5,321         14:07, 2:26:09
2          6,337         4,421         6:23, 1:05:43
3          2,021         not recorded  5:47, 0:41:58
7          1,018         not recorded  2:34, 0:07:56
11         672           not recorded  12:30, 0:16:08
13         539           not recorded  13:50, 0:16:16
14         482           not recorded  not recorded
25         not reached   32
40         not reached   5
=========  ============  ============  =================

Iterations are counted as the router's log counts them, from 0; T11's
last two rows are as its record gives them.

From the eleventh iteration on, each iteration took about as long as its
slowest region: 16 minutes of processor time in 14 minutes on twelve
threads at the thirteenth.

Cause
-----

In the report written at the twelfth iteration, 492 of the 527 markers lay
within 20 by 10 um at u_part2's southeast corner (x 280 to 300 um, y 170 to
180 um), the same place as T11's 5 that were left after 40 iterations. By
rule they were end-of-line keep-out (227), shorts (194), end-of-line spacing
(51) and cut spacing (47), on M3 (207), M5 (105), M4 (91) and M2 (47).

u_part2 (R0 at 145.872, 171.840 um) has its 515 signal ports on every M4
track of its east edge from y = 174.9 to 225.8 um. u_part1's ports face the
10 um channel between the copies, which a soft blockage keeps free (0% cell
area at T12's placement); u_part2's face the sequencer strip, whose fence
started 1 um east of them, and T12's placement filled the first 10 um
beside the ports to 31% (1,183 cells, 181 um2), while the rest of the strip
above the hub was at 13%. The ports' wires therefore leave through placed
cells and turn south into the hub's dense north band at the corner, where
the router's markers pile up (``sde_t12_route_corner.png``, drawn by
``flow/sde/picture.py`` from T12's global-route database and that report:
u_part2 hatched, the strip's sequencer and register-file cells in red and
purple, the markers as red squares).

Slew after routing
------------------

T11's routed slews were compared with its global-route estimates, pin by
pin, at SS (both read in OpenROAD on the functional SDC):

- of the pins over 200 ps at global route, the routed slew was 1.05 times
  the estimate at the median, 1.18 at the 90th percentile, 1.30 at the
  99th and 1.50 at most;
- of the 128 top pins over the 320 ps limit after routing (sign-off counted
  127), 48 were already over it at global route after repair, 74 lay
  between 246 and 320 ps there, and 6 below 246 ps;
- T12's global route left 11 pins over the limit, the worst three (545 ps)
  on a two-load INVx1 net spanning 118 by 84 um that carries test_mode; the
  resizer skips nets that case analysis holds constant, and the functional
  SDC holds test_mode at 0. A repair at 30% margin on T12's database
  repaired 461 other violations with 595 buffers and left exactly that net;
- the copies' inputs reach up to 850 ps at T12's global route (777 ps in
  T11's routed top, 63 pins over 320 ps), unseen by repair and by
  sign-off, since the partition's timing model gives its pins no limit.

Fixes carried to T13
--------------------

- The sequencer strip starts one channel (10 um) east of u_part2, and a soft
  blockage keeps that channel free along u_part2's east edge.
- Global-route repair uses a 30% slew margin, frees test_mode and scan_in
  for design repair as placement does, and repairs again after hold repair.
- The partition's timing model carries the kit's 320 ps slew limit.
- Trunk nets are checked CLOCK before routing, and a leaf net's tree loads
  move to a copy of its driver (run K1, ``part_clock_layer_probe_1.rst``).

Not run: fill, GDS, the top's sign-off and own checks on T12. Whether the
channel clears the corner can only be shown by a detailed route.

Probe of T13's flow on P13's views
----------------------------------

The flow at commit 17d7d20 was run from top synthesis to global route in a
separate checkout, on P13's routed partition (its views rewritten by the
new abstract script), at four threads and low priority beside P14's ECO.
It is not T13, which must read P14's views.

- Placement: -251.6 ps at SS with ideal clocks (T12: -57.6 ps), on
  sequencer paths: in the narrower strip the sequencer and register-file
  cells spread up the strip instead of staying in a block at its foot.
- Tree stage after repair: +8.1 ps setup at SS, +1.6 ps hold at FF (T12:
  +10.2 / +2.5). The test clock mux input was hung 12 ps before the core
  registers (T12: 58 ps after), and 16 leaf nets gave their tree loads to
  a copy of the driver.
- Global route: 913 trunk nets, 2 made CLOCK (``clk_stream`` and one net
  of the test clock path), 4 still mixed; 34 extra congestion iterations
  against T12's 5, then no overflow; -222.5 ps setup at SS and -24.6 ps
  hold at FF before repair (T12: -199.8 / -95.5). The probe was stopped
  in its first repair round, to leave the machine to the tests.

Whether the extra congestion comes from the port channel pushing u_part2's
port stages into the hub's north band was not looked into.
