T13: the top on P14's views, stopped in detailed route at the neck
==================================================================

T13 rebuilds the top from its floorplan on P14's views (LEF with every
unreserved M6 track blocked, timing models with the kit's 320 ps slew
limit), with T12's fixes: the sequencer strip one 10 um channel east of
u_part2 with a soft blockage over the channel, global-route repair with a
30% slew margin and test_mode free, repair again after hold repair, trunk
nets held CLOCK, and leaf nets' tree loads moved to a copy of their
driver. It was built with ``make grt-sde`` and then ``make route-sde``,
four threads up to global route and twelve in detailed route. Two global
routes failed with overflow and were fixed at their cause before the
third.

First global route: the notch's corner
--------------------------------------

::

    M7             1260853         76576            6.07%             0 /  4 / 643
    Total          8958123       1575053           17.58%             7 / 10 / 691
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named 12 gcells, all between x = 334.6 and 336.9 um
and y = 176.1 and 179.0 um, at the notch's inner corner (335.934,
177.660), four of them with no capacity where the notch cuts them. The
strip's fence was a box from u_part2's bottom edge to the die's northeast
corner, so it took a 6 um sliver of rows under the notch as well as the
strip beside it, and the placer spread 559 fence members east along that
sliver. All their wiring to the strip turned the notch's corner. The
narrower strip of T13 also read -246.0 ps at placement, where the paths
from ``u_seq.stream_step`` to ``seq_cmd_word`` crossed it.

Fix (commit 0a72cec): the fence starts at the notch's south edge. The
placement then read -46.1 ps (tns -171.2 ps).

Second global route: the neck between u_part2 and the notch
-----------------------------------------------------------

::

    M7             1260853         90292            7.16%             1 /  3 / 710
    Total          8958082       1594843           17.80%             2 /  6 / 743

Now 23 gcells were over, each by one vertical track, all on a line at
y = 176.7 to 179.6 um from x = 282.7 to 333.5 um. That is the 54 um neck
between u_part2's southeast corner and the notch: every wire between the
strip and the hub, and u_part2's port wiring beside it, runs vertically
through it. P14's views block M6 above the copies except the reserved
tracks (P13's left some tracks open), so no route leaves the strip west
over u_part2 any more. The global route kept 10% of M2 to M4 for pin
access; 10% of M3 is about 1.5 tracks a gcell.

Fix (commit c18d6fa): M3 keeps its whole capacity, M2 and M4 keep the 10%.

Third global route
------------------

No overflow after 6 extra iterations (usage 16.9%, M3 19.6%).

===========================  ==================  ==================
Stage                        T13                 T12
===========================  ==================  ==================
placement                    -46.1 ps            -57.6 ps
tree, after repair           +11.0 / +4.0 ps     not recorded
global route, before repair  -171.9 / -32.1 ps   not recorded
after first repair           -32.8 / -7.8 ps     not recorded
after second repair          -6.2 / -12.8 ps     +1.4 / +2.2 ps
  hold tns at FF             -429.4 ps           not recorded
design area                  101,808 um2, 61%    not recorded
stage time                   94 min              not recorded
===========================  ==================  ==================

Setup at SS / hold at FF, estimated parasitics. The worst hold path at FF
runs from ``u_xbar.copy_grant[51]_reg`` on the register tree (clock at
392.8 ps) to ``u_xbar.bank_wdata[460]_reg`` behind the bank gate
``u_xbar.g_bank[3]`` (clock at 492.9 ps), whose branch passes a BUFx2 of
the flow's own balancing with 81.3 ps on a long wire: the top's gated
branches come 100 ps after its register tree there, and hold repair left
those paths. The global-route stage took 94 minutes, most of it in repair.

Detailed route
--------------

``make route-sde`` started at twelve threads with nothing else routing
(P15's sign-off ran beside it for its first half hour at three threads).
It was stopped by hand in its fifth iteration, about 65 minutes in:

=========  ============  ============  ============
Iteration  T13           T12           T11
=========  ============  ============  ============
0          31,655        26,971        23,762
1          13,551        7,733         5,321
2          13,219        6,337         4,421
3          7,899         2,021         not recorded
4          6,827         not recorded  not recorded
=========  ============  ============  ============

The report written after the fourth iteration holds 6,827 markers, 6,387
of them inside x = 280 to 340 um, y = 160 to 200 um: the neck between
u_part2's southeast corner and the notch. By layer they are M3 2,987,
M5 1,129, M4 985 and M2 782; by rule end-of-line keep-out 2,483, shorts
2,350 and spacing 783. At T12's rate such a region takes tens of minutes
an iteration, so the route could not have ended, let alone been signed
off, within the session, and it is not converging where the demand is.

The global route's guides show why. 2,481 nets cross the line y = 176.5 to
178.0 um between u_part2 and the notch, on M3 (1,081 guides), M5 (890)
and M7 (511). 402 of them connect u_part2's ports to the hub and 2,078
connect the strip to the hub; by driver, 728 come from the kernel
coefficient registers ``coef[*]``, 320 from ``u_regfile``, and 673 from
the resizer's wire and placement buffers. That is about 46 wires a micron
through a gap of 54 um. With 10% of M3 held back the global router
overflowed there; with all of M3 it fitted, but the detailed router
cannot use the last tracks of a layer between dense pins. In T11, on P13's
views, some M6 tracks above u_part2 were still open, and the strip's
wiring to the west could leave over the copy instead.

Open
----

The neck's demand has to come down, or the top has to get wiring over
the copies again. Two ways, neither tried yet:

- the partition keeps a second M6 track in five free (as it keeps the
  reserved one) and its view leaves it open for the top, so that the
  strip's wiring to the west and to u_part0 and u_part1 crosses above
  u_part2;
- the coefficient registers and the register file leave the strip for
  the hub, beside the copies' inputs, so that only the sequencer's own
  command wiring crosses the neck.

T13 has no routed database, fill, GDS or sign-off run.

Probe T14 at placement
----------------------

The second way was tried at placement, in a second checkout of commit
97e62a2 with P15's views: the fence takes only ``u_seq`` and the
``seq_cmd_`` registers, so that the coefficient registers and the
register file are placed in the hub. The nets that have pins both in the
strip (u_part2's east ports above the notch's edge included) and south of
y = 176 um, counted on the placed database, stand for the neck's demand;
on T13 they were 2,562 at placement and 2,580 at global route, against
2,481 nets in the global route's guides across the neck.

=====================================  ==================  ==================
Figure (placement)                     T14 probe           T13
=====================================  ==================  ==================
fence members                          3,724               7,667
nets across the neck                   1,525               2,562
  of them on u_part2's ports           346                 475
setup at SS (ideal clocks)             -46.6 ps            -46.1 ps
setup tns                              -1.16 ns            -0.17 ns
design area                            100,580 um2, 60%    100,750 um2, 60%
=====================================  ==================  ==================

``sde_t14_place.png`` shows the placement: the sequencer in red in the
strip, the register file and coefficient registers in purple along the
hub's north band. The change is in the flow (commit eea2e09) for
the next top run, T14 on P15's views. It has been judged at placement
only. Its global route (tree +7.2 / +2.6 ps after repair) ended without
overflow after 6 extra iterations, with M5 at 8.2% and M7 at 2.9% of
their capacity against T13's 12.6% and 7.3%, and read -221.6 ps setup at
SS and -21.8 ps hold at FF before repair (T13: -171.9 and -32.1 ps). The
repair rounds had not ended when the round closed, so T14 has no saved
global-route database and the guides across the neck were not counted.
