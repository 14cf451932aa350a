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

The route ended at iteration 40 with one violation left (``eco: 1 router
violations left``, 103 minutes for the stage at 28.2 GB): an M5 short at (173.724,
34.088) um beside bank 0's west edge between the clock trunk net
``clknet_4_3_0_clk_core_regs``, whose wires the ECO keeps, and the signal
net ``net14342``.

Flavour swaps
-------------

``make eco-vt-sde`` (``flow/sde/eco_vt.tcl`` of commit 3915d23, with its
pin check) on the ECO's extracted wires:

::

    timing swaps start SS: setup -58.8 ps, tns -443.7 ps, hold 17.6 ps, hold tns 0.0 ps
    timing swaps start FF: setup 259.3 ps, tns 0.0 ps, hold -0.2 ps, hold tns -0.2 ps
    swaps: nothing gains on u_xbar.return_data[477]_reg/D at -6.0 ps
    timing swaps end SS: setup -6.0 ps, tns -18.8 ps, hold 17.6 ps, hold tns 0.0 ps
    swaps: 19 cells from RVT to LVT

The stage took 1.7 minutes.

The reroute took the ECO's repaired +30.1 ps back to -58.8 ps (E4 on T14:
-39.0 ps), the ECO's own buffers being timed with no wire before it. The
pin check refused no swap. The last path, ``u_xbar.field_bank[102]_reg``
to ``u_xbar.return_data[477]_reg``, had only its RVT launch flop left
(SDFHx4), with the capture flop 88.3 ps earlier on the clock (723.0
against 811.3 ps).

Sign-off
--------

``signoff run signoff/sde.toml --record -j 12`` in the second checkout
(40 minutes): **SIGNOFF FAIL, 23 checks passing**; failed crossings,
routing, lvs, electrical; open slack.

- slack: setup -6.0 ps at SS on 4 endpoints (E5 met, E4 -39.0 ps); func
  hold -0.16 ps at FF on 1 endpoint (``u_xbar.field_bank[101]_reg`` to
  ``u_xbar.return_data[467]_reg``); shift hold -93.0 ps at SS, -72.2 ps
  at TT and -63.6 ps at FF on 36, 32 and 57 endpoints, from
  ``u_done.toggle_reg`` into ``u_done.u_toggle_sync.meta_reg`` and other
  core registers into the register domain's synchronizers (T14 -248.1 ps
  on 84 endpoints the other way, ``hold_addr`` into
  ``u_regfile.access_addr``, which now pass).
- routing and lvs: the one short of the ECO's route; drc passes.
- electrical: ``cmd_word[113]_reg/SI`` 376.9 ps and ``place10130/A``
  320.8 ps of slew at SS against 320 ps.
- crossings: chain 9 now ends at ``hold_addr[8]_reg`` (clk_reg), which the
  scan-output entry did not name (it named ``hold_wdata[*]_reg``, T14's
  tail). The entry names ``hold_addr[*]_reg`` now (commit c2b45dd); with
  it ``--only crossings`` passes on T15's netlist, 12 of 12.
- Passing: size, structure, design, bench, coverage, gatesim (16 of 16),
  placement, grid, equiv, mutants, parasitics, corners, power (210.96 mW,
  of which 197.08 mW are the SRAMs' locked powers: an estimate), exceptions,
  constrained, clocks, sdc, macros, ir (1.37% VDD, 1.48% VSS, estimates;
  T14 1.19% and 1.46%), rtl, drc, levels, goals.

``runs/signoff.csv`` holds this run's figures for ``sde``.

Own checks
----------

On T15's final database with P16's (``make`` targets of
``flow/checks_signoff.mk``, in the second checkout, 06:38 to 07:28):

::

    clock_skew: SS func, 49752 sinks, latency 680.0 to 810.2 ps, skew 130.2 ps (limit 100 ps)
    clock_skew: FF func, 49752 sinks, latency 401.4 to 482.4 ps, skew 81.0 ps (limit 100 ps)
    rule_report: 1395 clock-layer violations
    routed_targets: 52107 cells in the database, LVT 13762, RVT 38345, SLVT 0 (0.0%, limit 35%)
    routed_targets: channel u_part0 to u_part1 10.080 um (limit 12.0 um)
    routed_targets: channel u_part1 to u_part2 10.008 um (limit 12.0 um)
    flat_timing: func SS hold WNS 15.6 ps TNS 0.0 ps, worst across the boundary 23.7 ps
    flat_timing: func FF hold WNS -7.9 ps TNS -12.1 ps, worst across the boundary 2.3 ps
    flat_timing: shift SS hold WNS -93.0 ps TNS -994.3 ps, worst across the boundary 44.6 ps
    scan_shift: PASS, 10 chains

- Skew: 130.2 ps at SS (T14 150.5 ps), 81.0 ps at FF (T14 110.7 ps).
  Copies' register means 744.4 (u_part0), 716.2, 714.7 and 713.0 ps;
  the top's registers 755.5 ps (719.3 to 810.2 ps); see run T16 for the
  causes.
- Flat func hold at FF: -7.9 ps inside u_part0 (``t_word[50]_reg`` to
  ``last_reg``) and -4.1 ps inside u_part3, the two copies whose clock
  pins hung from one leaf buffer 132 and 137 um away; P16 alone passes
  +4.4 ps. Across the boundary hold passes (T14 -10.5 ps at SS).
- Rule report: 1,395 clock-layer violations (T14 1,459), 0 padding,
  0 reserved-track. On the route (before the ECO) 1,389 shapes on 905
  trunk nets: 553 vias from M5 to M6, 492 M5 wires (1,455 um, 468 of them
  under 10 um), 90 M3, 74 M4, 55 M2 pieces.
- Targets and scan shift pass.

Why the shift-mode miss turned round
------------------------------------

With both domains hung 130 ps after the core mean, the paths from the
domains into the core pass, and the paths from the core into the domains'
synchronizers fail. The T14 probe that found no path from the core into
those domains within 2 ns had not looked at these synchronizer inputs;
that statement in this record's first section is wrong. By T15's figures
no single offset serves both directions (about 91 ps needed one way and
at most about 37 ps allowed the other), so the flow now repairs hold in
shift mode on the routed wires in a session of its own before the
functional ECO (``flow/sde/eco_shift.tcl``, commit 131973c). On T15's
route it took shift hold from -95.4 to +22.4 ps at SS and from -65.0 to
+10.0 ps at FF with 186 hold buffers (probe, OpenSTA, not signed off),
and the functional ECO then starts from the same func figures (-156.1 /
-14.1 ps).

Probes on T15's ECO result (not signed off)
-------------------------------------------

The swap stage run again on T15's ECO database with two additions
(commit c8c58f7): a launch flop may be swapped, and after the setup
swaps the driver of each pin over the slew limit goes to LVT and cells
on a hold path below 3 ps at FF go to RVT. Result: setup +1.3 ps at SS,
hold +3.1 ps at FF, ``place10130/A`` cleared, ``cmd_word[113]_reg/SI``
still 376.9 ps behind an LVT BUFx16f (a long scan hop, which needs a
buffer and a route), 17 swaps.

Open
----

- The short left by the ECO's route beside bank 0; the ECO's reroute of
  every signal net converges more slowly than the route (103 against
  69 minutes) and can leave violations at iteration 40.
- The setup that the reroute takes back after the ECO (-58.8 ps here).
- The slew at ``cmd_word[113]_reg/SI``.
- VSS drop at 1.48% is within 0.1 points of the 1.5% limit. The worst
  nodes are the column-sum SRAMs' VSS pins, 10.36 mV at (162.781, 20.016)
  um on ``u_decim.u_colsum_i`` and 9.86 mV on ``u_decim.u_colsum_q``
  (sign-off's ``ir/VSS.voltage.csv``); next come u_part2 and u_part1
  (8.70 and 7.14 mV). The worst VDD node is u_part3's (9.60 mV).
