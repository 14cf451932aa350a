T14: the top on P15's views, routed, with an ECO after the route
================================================================

T14 rebuilds the top from its floorplan on P15's views with the fence of
commit eea2e09: only the sequencer and the ``seq_cmd_`` registers are
fenced into the strip between u_part2 and the notch, and the coefficient
registers and the register file are placed in the hub. It was built in a
second checkout (commit 97e62a2 with ``flow/sde/floorplan.tcl`` as in
eea2e09 but for its comment) with ``make grt-sde`` at four threads and
``make final-sde`` with the detailed route at twelve; the ECO stage of
this round (``flow/sde/eco.tcl``, below) was then run on its routed
database with ``make eco-sde``.

Placement and tree
------------------

Placement is the probe of ``top_route_9.rst``: -46.6 ps setup at SS with
ideal clocks, 1,525 nets across the 54 um neck between u_part2's
southeast corner and the notch (T13 2,562). The tree stage (8 min) split
103 leaf nets wider than 24 um and ended at +7.2 ps setup and +2.6 ps
hold after repair.

Global route
------------

No overflow, after 6 extra iterations. Usage of each layer's capacity:

======  ======  ======
Layer   T14     T13
======  ======  ======
M2      23.4%   not read
M3      20.0%   not read
M4      16.2%   not read
M5      8.2%    12.6%
M6      21.2%   not read
M7      2.9%    7.3%
======  ======  ======

The guides of 1,464 nets cross the neck (y 176.5 to 178 um between
x 281.7 and 336 um; T13 2,481): 335 on u_part2's ports, 52 from the
fenced sequencer, 1,077 others; their guides there lie on M3 (1,002),
M5 (362) and M7 (100).

==========================  ==================  ==================
Global-route stage          setup SS            hold SS / FF
==========================  ==================  ==================
before repair               -221.6 ps           -36.9 / -21.8 ps
after the first repair      -104.2 ps           +1.9 / -1.8 ps
after the second repair     -6.5 ps             +13.6 / +9.9 ps
==========================  ==================  ==================

The stage took 78 minutes (T13 94), most of it in repair; 1,030 hold
buffers in the first round.

Detailed route
--------------

The route converged where T13's stalled:

::

    T14: 22,866  4,696  3,345  353  98  91  91  22  ...  15  1  ...  1
    T13: 31,655 13,551 13,219 7,899 6,827 (stopped)

It reached one violation at its 20th iteration and kept it to the 40th,
in 47 minutes at twelve threads (peak 25.5 GB; T11's route took 3 h 18 min).
At the fourth iteration 98 markers were left: 34 at the pins of the
crossbar's bank 0 SRAM (x 172 to 179, y 28 to 36 um), 15 at the west
edge where the register ports ``reg_rdata``, ``reg_wdata`` and
``reg_addr`` (y 163 to 170 um) met VSS on M4 and M3, and 10 at u_part2's
southeast corner. The one left is a short on M6 between net ``net9347``
and u_part2's obstruction at (281.65 to 281.74, 216.64 to 216.67) um, on
the copy's east edge. The flow keeps such a route and takes it through
fill and GDS, so that sign-off judges it.

On the routed database with its own extraction (``final.tcl``), func
mode: setup -48.6 ps at SS (tns -0.91 ns), hold -13.8 ps at SS and
-17.3 ps at FF, one slew miss (349.7 ps on ``_70821_/B`` against 320 ps).
The worst setup paths are SRAM reads into ``u_xbar.return_data`` (bank 7,
-48.6 ps), ``core_flush_reg`` into ``u_xbar.copy_grant`` (-39.9 ps) and
the bank-select registers into ``u_xbar.return_data`` (-38.6 ps); the
worst hold paths are ``hold_wdata[6]_reg`` to ``scan_out[9]`` (-17.3 ps)
and ``u_xbar.return_data`` into ``u_xbar.rdata`` (-13.8 ps).

ECO
---

The ECO stage (``flow/sde/eco.tcl``, commit 9d7bcec; ``make eco-sde``)
extracts the routed top in a session of its own, then in one session
runs a global route of the whole database with the global-route stage's
layers, repairs slew (10% margin, test_mode and scan_in freed), hold at
FF with the hold buffers of ``flow/common/hold.tcl`` and a 10 ps margin,
and setup at SS without margin, legalizes only the changed cells,
destroys the wires of every signal net, keeps the clock's and routes
again from the guides, at twelve threads.

::

    timing eco start SS: setup -48.6 ps, tns -912.7 ps, hold -13.8 ps
    timing eco start FF: setup 244.4 ps, hold -11.4 ps
    timing eco repaired SS: setup 0.2 ps, tns 0.0 ps, hold 11.7 ps
    timing eco repaired FF: setup 244.4 ps, hold 10.0 ps
    eco: 2351 clock nets keep their wires
    eco: 221 cells new, moved or resized, 52272 nets to route again

The repair inserted 171 hold buffers and one buffer that splits a net's
loads and resized 56 cells; 221 cells are new or changed in all.
The route went 24,853, 2,999, 1,833, 201, 69 ... 1 violations and kept
the same one short on M6 at u_part2's east edge to its 40th iteration;
the stage took 46 minutes at twelve threads with a peak of 30.5 GB. The
2,351 clock nets have the same wire length before and after (35,296.2 um
in all; lengths compared, not shapes). On the final database's own
extraction the repaired top reads setup -35.9 ps at SS (tns -0.22 ns,
all ten worst paths from ``u_xbar.field_bank[*]`` into
``u_xbar.return_data``), hold 0.0 ps at SS and +1.6 ps at FF in func
mode, and 6 slew misses (360.2 ps worst). The reroute took back 36 ps of
the setup repaired without margin.

Sign-off
--------

``signoff run signoff/sde.toml -j 12 --record`` on the ECO's result, in
the second checkout, in 33 minutes: SIGNOFF FAIL, 18 checks pass.

=============  =======  ============================================================
Check          State    T14 (T11)
=============  =======  ============================================================
drc            pass     no judged marker in the 344 windows that the deck ran (T11: 48 of M5.AUX.3); fails only because its pending row is still listed
lvs            pass     (T11: one M3 short at u_part2's port corner); same
clocks         pass     (T11: 82.4 ps clock slew on a crossbar flop, 0.55 ns port skew in shift); same
constrained    pass     (T11: two scan hops between domains unbounded in func); same
ir             pass     1.19% on VDD, 1.46% on VSS against 1.5% (T11 7.38%, 8.94%), estimates on the SRAMs' locked powers; same
slack          open     setup -35.9 ps at SS in func on 23 endpoints (-113.7 ps); hold met in func; hold -247.7 ps at SS in shift on 85 endpoints, ``hold_addr[*]_reg`` into ``u_regfile.access_addr[*]_reg`` (-787.5 ps)
electrical     open     6 pins over the 320 ps slew limit at SS, 360.2 ps worst (127 pins, 485 ps)
routing        open     the one short on M6 between ``net9347`` and u_part2 at (281.695, 216.656) um (5 violations)
gatesim        fail     the final netlist fails ``test=commit,seed=1,lock_clocks`` from all four starts (below); the synthesised netlist passes it
levels         fail     "no run of its own has judged this GDS": the partition's GDS (P15's) was signed off in another checkout's build folder, so this checkout holds no partition sign-off report
=============  =======  ============================================================

Power 79.0 mW (T11 211.1 mW; the difference was not looked into). The
bench's reset runs in the done crossing were added after T11 (commit
626af6c), so T14 is the first routed top that meets them in gate
simulation. The failing run locks clk_stream and clk_reg to clk_core,
applies two resets in the done crossing, passes both frames and then
reports at 149,417.8 ns "done pulse with no frame finished" and "done
high for more than one clk_reg cycle"; on the synthesised netlist the
same run passes, and the equivalence check of the final netlist against
the synthesised one passes with scan_en and test_mode at 0. The
simulation is zero-delay, so the routed netlist's clock buffers order
edges that coincide when the clocks are locked; a race of that kind in
the done crossing is suspected and not shown.

Own checks on the same result (partition P15's final netlist and
extraction): clock skew across the hierarchy 150.5 ps at SS and 110.7 ps
at FF against 100 ps (T11 172.8 and 109.5 ps); flat timing in func
-35.9 ps setup and -10.5 ps hold at SS, -5.8 ps hold at FF, the hold
misses across the copies' boundary, which the copies' timing views do
not show; in shift -247.7 ps hold at SS and -201.9 ps at FF; the rule
report 1,459 clock-layer violations (T11 1,546), 0 padding and 0
reserved-track; routed targets pass (SLVT 0%, channels 10.080 and
10.008 um); scan shift PASS on 10 chains.

``sde_final.png`` shows the routed top.

Probe E3: the ECO with a 40 ps setup margin
-------------------------------------------

The same ECO with a 40 ps setup margin, run again on T14's routed
database (the ECO's result above was overwritten by it), repaired setup
to +39.9 ps on the old wires with 455 cells new, moved or resized, two
of them gate clones. Its route went 25,417, 3,005, 1,838 ... 1 violation
(the same short) in 53 minutes beside CI, and the final database read
-199.8 ps setup at SS (tns -3.40 ns), hold +2.2 / +3.2 ps at SS / FF.
The worst path runs from ``u_xbar.field_bank[102]_reg`` through
``place9576`` and the clone ``clone17145`` (386.8 ps, 615.8 ps slew at
its input) into ``u_xbar.return_data[486]_reg``: the clone and two
buffers beside it sit on a net whose slew the last slew repair had not
seen, since the cells were legalized after it. The margin was not taken;
the flow keeps the ECO without margin.

Probe E4: the ECO with a 30 ps margin, no gate cloning and edge strips
----------------------------------------------------------------------

The ECO of the next round (``flow/sde/eco.tcl`` with a 30 ps setup
margin, no gate cloning, a 20% slew margin, slew repaired again after
legalization, and M7 held off a strip along each copy's east and west
edges during the route, ``flow/sde/edges.tcl``) was run on T14's routed
database and SPEF at eight threads beside T15's global route.

::

    timing eco start SS: setup -48.6 ps, tns -912.7 ps, hold -13.8 ps
    timing eco repaired SS: setup 30.2 ps, tns 0.0 ps, hold 11.7 ps
    timing eco repaired FF: setup 256.9 ps, hold 10.0 ps
    eco: 388 cells new, moved or resized, 51678 nets to route again
    eco: 0 router violations left

The route went 3,214 ... 91, 68, 66, 23 ... 14, 0 violations in 63
minutes at eight threads (peak 27.0 GB): the short at u_part2's east
edge did not come back. On its own extraction (``extract.tcl``, then
OpenSTA with one corner loaded) the result reads setup -39.0 ps at SS
(three endpoints of ``u_xbar.return_data`` under -20 ps), hold +6.5 ps at
SS and -12.5 ps at FF in func mode (``hold_wdata[6]_reg``, clk_reg, to
``scan_out[9]``, whose output budget refers to clk_core), 5 slew misses
(343.5 ps worst on ``u_xbar.field_bank[98]_reg/SI``), and shift-mode hold
-248.1 ps at SS on T14's tree.

The worst path runs from ``u_xbar.field_bank[96]_reg`` through ``split``,
a BUFx2 that the ECO's repair inserted, driving five loads on 30.9 fF of
routed wire (274 ps slew, 157.7 ps). A placement estimate of that net
gives 17.6 fF of wire, and two other nets on the path read 8.0 against
13.9 fF and 10.1 against 10.7 fF. Sizing ``split`` up to BUFx4f on the
extracted wires alone takes the path from -39.0 to +29.2 ps. After
``read_spef`` the resizer holds no estimated parasitics
(``est::have_estimated_parasitics`` is 0), so the nets it creates are
timed with no wire at all; giving it a placement or global-routing
source after the SPEF made ``repair_timing`` stop with RSZ-0074 (no tree
from the global routes of ``field_bank[96]``'s net), and a sizing-only
``repair_timing -sequence sizeup,swap,vt_swap`` on the extracted
database ended with a segmentation fault. A margin does not cure this,
as T14 (0 ps, -35.9 ps after the route) and E4 (30 ps, -39.0 ps) show.

E4's result was taken through fill and GDS (``make final-sde`` with the
ECO's database held) and signed off in the second checkout with the bench
of commit dbe5992 and P15's partition report beside it
(``signoff run signoff/sde.toml -j 10``, 38 minutes): SIGNOFF FAIL, 20
checks pass.

=============  =======  =====================================================
Check          State    T14 with E4 (T14 with its own ECO)
=============  =======  =====================================================
routing        pass     no router violation (one M6 short)
gatesim        pass     16 of 16 runs, the final netlist included (fail)
levels         pass     P15's partition report judged the GDS (fail)
slack          open     setup -39.0 ps at SS on 9 endpoints (-35.9 ps on 23); shift hold -248.1 ps at SS on 84 endpoints (-247.7 ps); func hold met
electrical     open     5 slew pins, 343.5 ps worst (6, 360.2 ps)
record         fail     power 211.29 mW against the 79.03 mW recorded for T14
=============  =======  =====================================================

The checkout was made at commit 97e62a2, whose ``signoff/pending`` still
lists rows for drc, lvs, clocks, constrained, ir and routing. Each of
those checks passed every item of its own and failed only with "nothing
fails under the pending row: remove the row"; the project's pending list
no longer has them. Power read 211.29 mW, as in T11 (211.1 mW), so T14's
79.0 mW is the outlier; the cause was not looked into. The picture
``sde_final.png`` is this result.

Probe E5: flavour swaps on E4's wires
-------------------------------------

Sizing ``split`` alone showed that the wires were not the limit. A
greedy loop on E4's extraction (one corner, SS) swapped, on the worst
path, the cell that gained most without making the worst setup worse,
until setup stood 20 ps clear. With every equivalent cell allowed, 20
changes took setup from -39.0 to +17.9 ps, most of them larger buffers
that legalization would have to place again. With only cells of the same
footprint, that is RVT to LVT, 33 swaps took it from -39.0 to +20.4 ps:

::

    step 0: _50963_ -> AO21x1_ASAP7_75t_L, worst -24.3 ps
    step 1: split17176 -> BUFx2_ASAP7_75t_L, worst -17.9 ps
    step 2: place6601 -> BUFx4f_ASAP7_75t_L, worst -6.7 ps
    ...
    step 32: _53378_ -> NOR2x1_ASAP7_75t_L, worst 20.4 ps

An LVT cell has the RVT cell's outline and pins, so the swaps need no
placement or routing. On the swapped database with E4's extraction,
OpenSTA with one corner reads setup +20.4 ps at SS, no slew miss at SS
(E4: five), and hold unchanged (+6.5 ps at SS; -12.5 ps at FF on
``scan_out[9]``, which sign-off passed on E4). The loop became the stage
``flow/sde/eco_vt.tcl`` (commit c84b2f1), which works on both corners,
refuses a swap that takes hold at FF below where it stood, and leaves
clock cells alone; on E4's result it made 32 swaps, setup +20.4 ps at SS
and hold +5.8 ps at FF.

The probe's 33 swaps were written into E4's database by ``swapMaster``
(widths checked equal), taken through fill and GDS and signed off in the
second checkout with the project's pending list (``signoff run
signoff/sde.toml -j 9``, beside CI and T15's global route). Setup at SS
in func mode now passes, and so does electrical (no slew miss; it failed
only on its pending row, which asks for the row to be removed). Shift
hold is unchanged (-248.1 ps at SS). LVS found one open net,
``net6601``: the V1 on ``u_xbar.return_data[191]_reg/D`` at
(160.353, 138.627) um does not reach ``place6601/Y``, a BUFx4f swapped
from RVT to LVT; parasitics fails on the same net. The two cells'
LEF pins and GDS layers are identical, and E4's own sign-off found no
open, so the swap or the database's rewrite broke that connection; the
cause was not traced in this round. The routing check finds the same
open and one M1 minimum-area marker on ``net6601`` at the swapped
driver, (159.201, 57.735) um, so the M1 piece at ``place6601/Y`` was
lost in the database, not in the GDS. The drc check finds one marker,
M1.A.1 (minimum M1 area) at the same place. E5's sign-off ends SIGNOFF
FAIL with 22 checks passing, setup +20.4 ps at SS (0.020425 ns), and
fails routing, drc, lvs and parasitics on that one net, electrical only
on its pending row, and record on the older checkout's figures (power
211.29 against 79.03 mW, setup).

Open
----

- E5's open net after the flavour swaps (``net6601`` at
  ``place6601/Y``): the stage ``flow/sde/eco_vt.tcl`` swaps the same
  way, so its first build must be read in LVS.

- Setup at SS: the bank-select fan-out into the crossbar's return data.
  The ECO repaired it to +0.2 ps and the reroute took back 36 ps; with a
  40 ps margin the repair cloned gates whose legalized positions left a
  615.8 ps slew (probe above). Slew repair after legalization, or no gate
  cloning in the ECO, were not tried.
- Hold in shift mode: the ECO repairs hold in func mode only, and
  ``hold_addr[*]`` (clk_reg) into ``u_regfile.access_addr[*]`` misses by
  up to 247.7 ps when both clocks are the test clock.
- The hold misses across the copies' boundary in the flat timing
  (-10.5 ps at SS) that the copies' timing views hide.
- The short at u_part2's east edge on M6, left by both routes.
- The gate-simulation failure in the done crossing.
- Skew across the hierarchy, 150.5 ps at SS.
- T14 ran on P15's views; P16's differ only in the partition's hold
  buffers and timing views, and the top has not been built on them.
