T15: the top on P16's views, a test gate for each clock mux
============================================================

T15 rebuilds the top from its floorplan on P16's views, in a second
checkout (commit 299e8c5 with the tree stage of commit ff129c2 and the
route and ECO stages of commit a6ae85e), with ``make place-sde`` and
``make grt-sde`` at four threads.

Shift-mode clocks
-----------------

T14's sign-off missed hold in shift mode by 247.7 ps at SS on 85
endpoints, all from ``hold_addr[*]_reg`` (clk_reg) into
``u_regfile.access_addr[*]_reg``. On T14's routed database with one
corner loaded (OpenSTA, shift SDC):

=================  ============  ============  ===================  ============
Domain             Flops         Mean clock    Worst hold into the  Paths from the
                                 at SS         core (SS / FF)       core within 2 ns
=================  ============  ============  ===================  ============
clk_reg            76            654.8 ps      -247.3 / -201.3 ps   none
clk_stream         631           805.4 ps      -110.3 / -123.8 ps   none
=================  ============  ============  ===================  ============

The core registers' mean is 811.3 ps in shift mode at SS. Synthesis
shares one AND gate between the two test clock muxes, so the tree stage
could hang both domains from a single tap: it aimed the mean of both
domains' flops at the core mean, and the register domain, whose tree is
shorter, came 157 ps early. No shift path runs from the core into either
domain, so the only cost of clocking them late is the scan port skew
that the specification allows, 250 ps around the core mean (T14's worst
port register, ``hold_wdata[6]_reg``, sat 198.9 ps early).

The tree stage (``flow/sde/cts.tcl``) now gives each mux a gate of its
own and hangs each domain's gate from the core tree net within 60 um that
brings that domain's mean nearest 130 ps after the core registers' mean:

::

    clock: 1 test clock gates added
    clock: 2 test clock mux inputs detached
    clock round 2: test_clock_gate_0/B on clkdelay_77_net10942 at 790.2 ps, clk_reg flops 958.2 ps, target 903.5 ps
    clock round 2: _70819_/B on delaynet_93_clk_core at 449.1 ps, clk_stream flops 908.6 ps, target 903.5 ps

These are placement estimates; T14's register flops read 634 ps at its
tree stage and 570 ps routed.

Placement and tree
------------------

Placement: -48.7 ps setup at SS with ideal clocks, 60% utilization
(T14 -46.6 ps). The tree stage split 75 leaf nets wider than 24 um and
ended at +7.6 ps setup and +2.2 ps hold after repair (T14 +7.2 / +2.6 ps).

Global route
------------

The first attempt stopped after 110 minutes:

::

    timing global route SS: setup -266.0 ps, tns -11268.0 ps, hold -29.8 ps
    timing after first repair SS: setup -124.2 ps, tns -2238.4 ps, hold -12.0 ps
    timing after first repair FF: setup 212.2 ps, hold -5.8 ps
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: global_route.tcl, 118 GRT-0116

The first round inserted 1,015 hold buffers (T14 1,030). The error came
from the incremental route that follows the second repair, which has no
congestion iterations of its own. The stage now lets both incremental
routes end with overflow and then routes the whole database again with
the congestion iterations, failing if overflow is left (commit b10c74c).

The second attempt, with that change, took 121 minutes (beside E4's and
E5's sign-offs and CI). Its final whole global route took 2 minutes and
left no overflow (15.24% of the capacity used), and the stage's report
reads setup -74.0 ps at SS (tns -0.92 ns), hold -5.8 ps at SS and
-6.1 ps at FF, within the stage's -100 ps gate but worse than T14's
-6.5 ps at the same stage: the repairs were judged on the incremental
routes, and the whole route changed the wires they were judged on.
``grt.odb`` is kept; the detailed route was not started in this round.

Detailed route
--------------

The second checkout was brought to the flow of commit 3915d23 (the
flavour-swap stage with its pin check) without changing any input of
the route stage, and ``make eco-sde`` ran the route from the kept
``grt.odb`` at twelve threads: 24,260 / 5,607 / 4,439 / 627 / 386 ...
violations, 1 from iteration 20 to 29 and 0 after 31 iterations, in
69 minutes at 25.1 GB (T14 47 minutes, 40 iterations).

ECO
---

On the route's extracted wires (``route.spef``, own session):

::

    timing eco start SS: setup -156.1 ps, tns -5543.4 ps, hold -14.1 ps, hold tns -273.2 ps
    timing eco start FF: setup 213.4 ps, tns 0.0 ps, hold -13.1 ps, hold tns -740.1 ps
    timing eco repaired SS: setup 30.1 ps, tns 0.0 ps, hold 18.5 ps, hold tns 0.0 ps
    timing eco repaired FF: setup 249.4 ps, tns 0.0 ps, hold 7.8 ps, hold tns 0.0 ps
    eco: 2363 clock nets keep their wires
    eco: 855 cells new, moved or resized, 50252 nets to route again

Setup lost 82 ps from the global route's estimate (-74.0 ps) to the
routed wires (-156.1 ps); T14 lost 42 ps (-6.5 to -48.6 ps). The ECO's
reroute converged more slowly than E4's on T14: 26,407 / 3,266 / 1,995 /
398 / 263 ... 70 to 87 violations from iteration 13 to 18, at the south
edge's port pins on M5 beside the power stripes (``in_data``,
``out_data``, ``scan_out``), at u_part2's southeast corner (crossbar
request and return nets, M2 to M7) and beside bank 0's west edge.
