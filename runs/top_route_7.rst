T12: the top with the crossbar select copies, the new grid and the test clock fix, to global route
====================================================================================================

T12 is ``make grt-sde`` at commit 4812a20 on the views of the signed-off
partition P13, four threads. It carries every change that T11's sign-off
called for and that can be made before routing:

- RTL: the crossbar's return select in nine copies a port, one for each
  14 bits of the mux, instead of three (``rtl/sde_xbar.sv``).
- Scan order by clock branch at the top (107 branches, 40.2 mm of scan
  order). The partition keeps the five-row strips of P13.
- Grid: four wires in every M6 group, M7 and M8 twice as dense, a grid of
  their own for the column-sum SRAMs, which stand across the first row of
  bump sites, and no V5 enclosure past a strap end.
- Tree: the test clock mux input hangs from the core tree after the tree
  is built; wide leaf nets are split; a copy's clock pin is driven by a
  BUFx12f where balancing delays it.
- Constraints: the lockup latches' paths in func mode are bounded like the
  other crossings (``set_max_delay 900 -ignore_clock_latency`` with no hold
  check) instead of false.
- Global route: the tree's non-default rule is taken off before routing.

Crossbar return select
----------------------

In T11 every failing endpoint was a return data register fed from a
``field_bank`` register through two fan-out buffers (fan-out 50 and 52,
252 ps). With one copy for each 14 bits, no select register drives more
than about 56 mux inputs. The bench, coverage (100% of lines and
branches) and mutants pass on the new RTL (``signoff run --only
lock,design,bench,mutants,coverage`` on both levels). After T12's global
route the worst setup path is an SRAM read into the return data
(``u_xbar.u_bank3.u_macro`` to ``return_data[478]``, +1.4 ps, on the
SRAM's typical-only view, an estimate); the select paths are no longer
among the worst.

Test clock mux
--------------

In T11 the tree builder took the test side of the stream and register
clock muxes (one AND2 on ``clk_core``) as a sink and balanced it against
the copies' insertion, 1,160 ps at SS, so that in shift mode the stream
and register flops clocked 850 ps after the core registers. The input is
now taken off ``clk_core`` before the tree and hung afterwards from the
core tree net within 60 um whose arrival brings the shifted flops'
mean nearest the core registers' mean, measured with ``test_mode`` at 1:

.. code-block:: text

   clock round 0: _70819_/B on delaynet_92_clk_core at 390.1 ps, shifted flops 808.1 ps, core registers 682.0 ps
   clock round 1: _70819_/B on clkdelay_185_net10783 at 305.0 ps, shifted flops 740.0 ps, core registers 682.0 ps

The shifted flops still come 58 ps after the core registers on placement
parasitics: no tree net within 60 um arrives early enough.

Power grid
----------

The top's grid had one wire in each M6 group instead of four: pdngen drops
as floating every wire its own M6 to M7 vias miss, and the script stitched
only the one it kept. The column-sum SRAMs, which draw about ten times the
banks' current per um2, stood at the die's edge below every feed point on
single V5 cuts. OpenROAD's ``analyze_power_grid`` on T11's placement,
with sign-off's 288 feed points a rail and its instance powers, read
(percent of 0.7 V, an estimate on the SRAMs' locked powers):

=======================================  =========  =========
Grid                                     VDD        VSS
=======================================  =========  =========
T11 as routed (equal to sign-off's)      7.38%      8.94%
four-wire groups, strap ends             4.63%      5.01%
and M7, M8 twice as dense                2.95%      3.54%
and the column-sum SRAMs' own grid       1.57%      1.92%
and the SRAMs moved up (committed)       1.38%      1.48%
=======================================  =========  =========

The VSS figure leaves 0.1 mV to the 1.5% limit. The last row moved the
two SRAMs in T11's database with the cells left in place; T12 is the
first placement around them. The VDD M5 straps started at the first VDD
rail, so the V5 cuts of the lowest M6 group stood 16 nm past their ends
and bent the merged M5 (the 48 M5.AUX.3 markers, 95 straps in all). The
straps now run down to the VSS straps' end and a cut whose enclosure
would pass a strap end is left out. The floorplan check passes.

Global route
------------

The first attempt stopped in the first repair round's hold repair with
``[ERROR GRT-0183] Net _01526_: heap underflow during 3D maze routing``,
after the router had dropped the non-default rule of several clock nets
to relieve congestion (``GRT-0273``). The denser grid takes 10% of M6
and 12% of M7's capacity. With the rule taken off all 267 nets before
routing, the stage ran through. The rule stays off in the saved
database, so the detailed route spaces those trunks like any other net:

=========================  ==========  ==========  ==========
Step                       Setup SS    Hold SS     Hold FF
=========================  ==========  ==========  ==========
after the tree             +10.2 ps    not read    +2.5 ps
before repair              -199.8 ps   -95.5 ps    -108.0 ps
first round                -83.7 ps    -19.7 ps    -17.2 ps
second round               +1.4 ps     +18.7 ps    +2.2 ps
=========================  ==========  ==========  ==========

After the tree the hold figure is the worse of the two corners. No
overflow; usage 14.8% (M2 21.8%, M3 20.0%, M4 16.2%, M5 9.7%, M6
18.2%, M7 4.7% in the first route). The tree stage put in 3,262 hold
buffers (T9 4,804). Design area 101,575 um2. The hold misses before
repair are gated branches clocked late against the register tree on
global-route wires (``u_xbar.copy_grant`` to ``u_xbar.bank_addr``, the
bank gate's branch 164 ps after the launch at FF); the balance is made on
placement parasitics. ``sde_grt_t12.png`` is the top after global route.

The detailed route (``make final-sde``, twelve threads) started after this
stage; its result is not part of this record.

Post-route repair probe
-----------------------

A scripted repair of the routed T11 top (``repair_design``,
``repair_timing`` for setup at SS and hold at FF with scan enable free,
legalization of the new and resized cells only, reroute of the touched
nets) was tried on T11's database. Before rerouting, on the route's
parasitics with the new nets unannotated (optimistic): 71 slew buffers,
96 resized cells, 129 hold buffers; setup +5.5 ps at SS and hold +5.0 ps
at FF, shift-mode hold unchanged. The incremental detailed route never
finished: the router's first pass swept the whole die, found 6,771
violations whatever the number of nets to reroute (456 or 610), and
grew past 26 GB at eight threads (six threads followed the same curve).
The repaired database had kept every wire (56,856 routed nets before and
after); 200 cells were new, 86 resized, and the 11 that moved were all
among the resized. So the router appears to route the whole die again
from the guides, as in the partition's ECO rounds, which at the top would
cost about a full detailed route. That is inferred, not shown. The stage
is not in the flow.
