T5 to T7: the top's first detailed route
========================================

The top's runs of this round read the partition's LEF of run P10 (the M6
supply wires without the five floating ones). T5 and T6 read the timing
views of P9, T7 those of P10. All top stages run at four threads, its
detailed route at six.

Constraint fixes before T5
--------------------------

- In functional mode ``scan_out`` had a 2,000 ps output delay (the shift
  mode's budget) in a 909 ps period: about -1.1 ns of setup that no repair
  could mend. It now has 364 ps, the 40% share that every partition port
  leaves outside, and ``signoff/sde.toml`` gives that budget for the
  functional mode.
- The SRAM clock buffers aim 20 ps ahead of the flops' mean arrival, not
  40: with the flops at 772 to 846 ps after balancing (C4), the spread
  over the hierarchy was 124 ps.

T5: placement, tree, global route
---------------------------------

Placement +15.5 ps (ideal clocks). After the tree and repair on placement
parasitics: setup +5.8 ps, hold +1.7 ps at FF, 6,294 hold buffers; flops
785 to 855 ps at SS, SRAM clock pins 772 to 810 ps (83 ps together).

The global route, with 10% of every layer kept back, ended its 50 extra
iterations with 227 overflowing edges (M7 161, M6 25, M5 20, M3 19), each
over by one or two. All 53 congestion markers lie at x = 130 to 150 um,
y = 170 to 180 um: the south mouth of the 10 um channel between
``u_part1`` and ``u_part2``, where ``u_part1``'s port nets turn north
along its east edge. 12 markers have no capacity at all, on two nets
(``cmd_valid[1]``, ``cmd_word[66]``) forced over the copy's edge.

T6: global route with M5 to M7 at full capacity
-----------------------------------------------

Same tree. M2 to M4 keep 90% of their capacity for pin access, M5 to M7
all of it: the route ended with no overflow (usage 15.0%).

On global-route parasitics before repair: SS setup -1,098.8 ps, FF hold
-93.5 ps (28.1 ns in all). The setup figure is a path from the lockup
latch ``scan_lockup_9_3977`` (clk_core) to the scan input of a clk_stream
flop, timed on a 0.6 ps edge pair: it exists only in shift, where one test
clock drives both, and is now false in the functional SDC. The worst
functional path was the crossbar return select, -538.8 ps from
``u_xbar.field_bank[33]`` to ``u_xbar.return_data[499]``, through a
39-load buffer whose far loads stood 370 ps of wire away. Setup repair
left -99.5 ps (``u_xbar.u_bank3`` SRAM to ``u_xbar.return_data[364]``);
hold repair added 259 buffers and left -37.7 ps at FF.

The stage's gate (then -30 ps) refused detailed routing. To give the top a
first layout, the refused database was routed by hand.

Its detailed route stopped in the first iteration: the router found no
path to the clock pins of the two column-sum SRAMs (DRT-0255). The
floorplan had put those SRAMs on the row grid alone, so every one of
their M4 pins stood 18 nm off an M4 track; the banks, on a 2.16 um grid,
were aligned. The floorplan now puts the column-sum SRAMs on the banks'
grid (T7). For T6, a scratch step moved both SRAMs up one row (0.27 um)
with the V4 vias on their M4 supply bars, and routed the result.

T7: the committed flow with the aligned SRAMs and the partition's P10 views
---------------------------------------------------------------------------

T7 ran ``make final-sde`` from the floorplan with the column-sum SRAMs on
the 2.16 um grid, the lockup-latch paths false in functional mode, SI
setup out of the repair sessions, and the partition's P10 timing views
(insertion 310.2 ps at SS, 206.6 ps at FF).

- Placement: -98.3 ps with ideal clocks (T5, on P9's views: +15.5 ps).
- Tree and repair on placement parasitics: setup +11.0 ps, hold +1.8 ps
  at FF, 5,376 hold buffers; flops 750.8 to 819.9 ps at SS after
  balancing, SRAM clock pins 732.5 to 769.3 ps, 87 ps together.
- Global route: no overflow after 11 extra iterations. Before repair SS
  setup -246.7 ps and FF hold -13.5 ps (0.75 ns in all); after repair
  -69.9 ps (TNS -0.79 ns) and +1.8 ps, with 38 hold buffers. The worst
  paths are the crossbar return select again: SRAM ``u_xbar.u_bank7`` to
  ``u_xbar.return_data[246]`` (-69.9 ps) and ``u_xbar.field_bank`` to
  ``return_data`` (-34.8 to -55.7 ps). The gate (-100 ps) let it through
  to detailed routing.

The scratch route of T6 (moved SRAMs) reached its third iteration (27,022
and then 7,235 violations) and was stopped at 80 minutes when it and T7's
route together left 3 GB of the machine's 47 GB free. T6 therefore has no
detailed route.

T7's detailed route ran all 64 iterations at six threads (about three
hours): 22,775 violations after the first, 4,399 after the second, 135
after the fourteenth, 9 after the twenty-first and 3 from the
twenty-seventh to the end. The stage failed on them, so T7 has no fill,
views, SPEF, GDS or sign-off run; the figures above are from global route.

The three markers (``build/sde/route_drc.rpt``) are M6 shorts between top
signal nets (``u_xbar.rdata[368]``, two ``prior_wdata`` bits) and VDD or
VSS at x = 280.9 to 281.2 um, y = 178 to 192 um: where the M6 supply wires
of ``u_part2``, which are its supply pins, end 0.54 um inside the copy's
east edge (its core edge, x = 281.196 um). The top's M6 wires reach past
the copy's edge onto those pin ends. The abstract should block M6 between
the core edge and the die edge, or the supply wires should run to the
edge; not done yet.
