T8: the top with the abstract's M6 end strips blocked
=====================================================

T8 is ``make final-sde`` from the top's scan stage, with the partition's
P10 timing views and a LEF that now blocks M6 between each supply pin's
end and the die edge (both ends; 0.54 um strips on the supply tracks),
where T7's route had shorted three top wires to ``u_part2``'s pin ends.
The global-route stage gained a second repair round
(``flow/sde/global_route.tcl``). Stages before the detailed route run at
four threads, the detailed route at ten.

Placement and tree
------------------

The same as T7: placement -98.3 ps (ideal clocks); after the tree and
repair on placement parasitics setup +11.0 ps, hold +1.8 ps at FF, 5,376
hold buffers, the SRAM clock pins at 732.5 to 769.3 ps at SS.

Global route
------------

No overflow. With the end strips blocked the routes around the copies
differ from T7's, and the timing before repair with them: SS setup
-295.6 ps (T7 -246.7 ps), FF hold -18.1 ps.

=========================  ==========  ==========  =====================
Step                       Setup SS    Hold FF     Changes
=========================  ==========  ==========  =====================
before repair              -295.6 ps   -18.1 ps
first round                -41.1 ps    -1.7 ps     164 buffers, 95 resized,
                                                   4 hold buffers
second round               +5.0 ps     +9.9 ps     26 buffers, 30 resized,
                                                   216 hold buffers
=========================  ==========  ==========  =====================

The first round's legalization may move a cell by 500 sites; the second's
by at most 20 sites and 5 rows. T7, with one round, ended at -69.9 ps on
the crossbar return select. FF setup after both rounds is +234.3 ps. The
stage took 47 minutes.

Detailed route
--------------

Ten threads, from 16:06. Violations after each iteration: 21,768, 4,497,
4,116, then 813, 766, 737, 680, 689, 680, 475, 408, 317, 284 and 264
after the fifteenth (T7: 104 after its fifteenth). From about the
thirteenth iteration a few heavy regions hold each iteration to about
1.3 busy threads (15 minutes of CPU in 12 minutes). The last marker
breakdown: 37 eolKeepOut, 35 shorts, 33 spacing and 12 end-of-line on
M3; the rest on M2 and M4 to M7.

The sixteenth iteration stood at 198 violations halfway through when the
route was stopped at 18:47, after 2 h 41 min, to give the machine to the
partition's ECO (whose route does not fit beside it). At that pace (12 to
15 minutes an iteration, about 10% fewer violations each) the route had
more than two hours left. T8 therefore has no detailed route, and none of
the stages after it. ``grt.odb`` is kept.

``sde_grt.png`` is the top after global route (cells by unit, the copies
and SRAMs as blocks; wires not drawn), from ``make build/sde/grt.png``.
