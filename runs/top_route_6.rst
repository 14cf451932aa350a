T11: the top routed, through fill, GDS and sign-off
===================================================

T11 is ``make final-sde`` at commit 4f2943b, from T9's global route
(``top_route_4.rst``: the top on the views of P13's signed-off partition).
The only change from T10 is the route's end: the detailed route now stops
after its 40th iteration and a route with violations left goes on to
fill, GDS and sign-off. Twelve threads for the route, four for the rest.

Detailed route
--------------

The route repeated T10 exactly, iteration by iteration (23,762, 5,321,
4,421 ... 32 at the 25th, 5 at the 39th and 40th), and ended after 3 h
18 min (11,883 s, peak 29.8 GB) with 5 violations, all at ``u_part2``'s
east edge, x = 281.7 to 282.0 um, y = 171.8 to 177.0 um:

- M6 spacing and end-of-line keep-out between ``u_part2``'s obstruction
  and ``u_regfile.g_shadow[62].value[6]``; an M6 short between the
  obstruction and ``u_xbar.g_request_stage[1].prior_wdata[364]``;
- M4 spacing between the obstruction and ``_08584_``;
- an M3 short between ``_26264_`` and ``u_xbar.rdata[303]`` (sign-off's
  LVS reports the same short).

Fill placed 1,151,829 filler cells; the GDS streamed with the partition's
own GDS and the SRAMs as empty LEF cells. Design area 101,761 um2.

Timing on the routed top
------------------------

The final stage's own extraction (``final_timing.rpt``) and the own flat
timing check (``make flat-timing``: both routed netlists, each copy with
P13's SPEF) agree with sign-off within 3 ps:

============  ===============================  ================================
Mode, corner  Setup WNS (TNS)                  Hold WNS (TNS)
============  ===============================  ================================
func SS       -116.8 ps (-2.79 ns); sign-off    -6.1 ps; sign-off the same
              -113.7 ps, 101 of 20,924
              endpoints
func FF       +202.8 ps                         -15.8 ps (-168.6 ps); sign-off
                                                34 endpoints, -118.5 ps
shift SS      +1,775.9 ps                       -787.5 ps (-70.6 ns), 108
                                                endpoints in sign-off
shift FF      +2,276.2 ps                       -482.9 ps (-45.1 ns)
============  ===============================  ================================

- Setup at SS: the ten failing paths of the final stage's report
  (``final_timing.rpt``, ten a group) all end in the crossbar's return data, from a bank-select register ``u_xbar.field_bank[*]``
  through two buffers of fan-out 50 and 52 (146 and 106 ps) and four
  gates to ``u_xbar.return_data[*]`` (-113.7 ps on
  ``return_data[348]``). T9 read this path at -8.7 ps on global-route
  parasitics; routed, it lost 105 ps. Across the partition boundary the
  worst is -36.2 ps.
- Hold in func: one scan hop in the crossbar at SS (-6.1 ps), 34 at FF.
- Hold in shift: the functional D paths of the stream-domain
  synchronisers (``u_out_fifo.u_wr_ptr_sync.d[2]`` to ``meta[2]``): in
  shift mode the stream tree hangs behind the test clock mux with
  1,481 ps of insertion against 628 ps for the core tree's launch.

Sign-off
--------

``signoff run signoff/sde.toml --record -j 4`` at commit 4f2943b with
the flow's outputs of T11: SIGNOFF FAIL.

=============  =======  ==============================================================
Check          Verdict  Main figure or cause
=============  =======  ==============================================================
lock           PASS
size           PASS     cells inside sde_part are not counted
structure      FAIL     two scan lockup latches and reg_wdata[31:16] unread, not yet
                        listed; PASS after listing them (below)
design         PASS
crossings      FAIL     1,147 crossings with no entry; PASS after listing them (below)
placement      PASS
coverage       PASS     2 of 549 points left out (the locked-out bank collision)
bench          PASS     49 s of runs
grid           PASS
lvs            FAIL     the route's M3 short, _26264_ to u_xbar.rdata[303]
electrical     FAIL     slew over 0.32 ns on 127 pins at SS (0.485 ns worst), 50 at
                        TT and FF
parasitics     PASS
slack          FAIL     setup -113.7 ps at SS (101 endpoints, 2.544 ns in all); hold
                        -15.8 ps at FF in func (34 endpoints); output hold -3.5 ps at FF
                        on scan_out[9]; hold -787.5 ps at SS in shift (108 endpoints)
corners        PASS
gatesim        PASS
power          PASS     each copy with its own 33.16 mW
equiv          PASS     with scan_en = 0 and test_mode = 0
constrained    FAIL     two scan hops between clock domains without a bound in func
exceptions     PASS
clocks         FAIL     82.4 ps clock slew at TT on u_xbar.stage_wdata[1002]_reg/CLK;
                        port skew 0.552 ns at SS in shift on hold_wdata[14]_reg
sdc            PASS
ir             FAIL     7.3847% VDD, 8.9431% VSS, at the column-sum SRAMs (estimate)
macros         PASS
routing        FAIL     the 5 router violations
mutants        PASS
rtl            PASS     33 of 30,433 compare points rest on 20,000 random cycles
drc            FAIL     48 markers of M5.AUX.3 (M5 may not bend) at the south edge,
                        x = 189.5 to 195 um, y = 0.52 um; the deck ran on 344 of
                        1,716 windows
levels, goals  PASS
=============  =======  ==============================================================

Verdict: SIGNOFF FAIL, 19 checks pass. Power 211.1 mW (each copy at its
own 33.16 mW), die 166,960 um2, 786 mm of wire; the figures are in
``signoff.csv``. The check ran 97 minutes, 58 of them in drc.

The top's sign-off configuration had never been run past CI's function
checks, so it listed no crossing and no allowed latch or unread input.
It now lists the two lockup latches of chain 9, the unread
``reg_wdata[31:16]`` (no register field lies above bit 15, Interface,
section 6.1), the synchronisers of the register handshake, the done
toggle and the FIFO pointers, the three resets, the held register
fields, read data and FIFO words as qualified crossings, and the scan
output of chain 9 (a clk_reg register timed against clk_core in func
mode, where only the tester samples it in shift mode) as ``other``.
``signoff run signoff/sde.toml --only structure,crossings`` then passes
both (7 of 7 and 12 of 12 items; the ``other`` entry is printed as not
verified).

Own checks on the routed top
----------------------------

- Skew across the hierarchy (``make skew``, own check, both routed
  netlists, every copy with P13's SPEF): 172.8 ps at SS (572.6 to
  745.4 ps; top registers 654.4 to 745.4, top SRAMs 648.7 to 693.4,
  copies' registers 572.6 to 704.9) and 109.5 ps at FF, against 100 ps:
  FAIL. The top's registers come late against the copies by about 60 ps
  at SS, and each copy spreads over 98 ps inside (P13's branch spread).
- Rule report (``make rules-sde``): 1,546 clock-layer violations (the
  leaf nets of the top tree, such as ``clknet_leaf_0_clk_core``, on M5
  and the 5-6 vias, below the M6-M7 range), 0 padding, 0 reserved-track:
  FAIL.
- Routed targets (``make targets-sde``): SLVT 0% of 54,620 cells,
  channels 10.080 and 10.008 um against 12 um: PASS.
- Scan shift on the routed netlists: PASS on all ten chains (the
  eight of the copies, 5,125 flops each, and the top's two of 4,671, one
  with two lockup latches), compiled with Verilator from the routed
  netlists.

Planted faults on the routed top
--------------------------------

``make targets-planted rules-planted-sde skew-planted flat-timing-planted``
(with the partition's and the top's routed files held as they are):
the channel check fails on a copy moved to leave a 12.640 um channel; the
rule report on a copy with one planted fault of each kind counts 1,547,
1 and 1 against the clean 1,546, 0 and 0; the skew check fails at
477.9 ps with twelve stages before a bank's clock; flat timing fails at
-444.9 ps with thirty stages on a copy's input. The clean top fails the
skew and flat-timing checks too, so those two planted runs show only
that the checks can fail.

What T11 leaves open
--------------------

- The crossbar return path misses setup by 114 ps routed: the register
  transfer level is not frozen, and this calls for the pipeline stage that
  was held open, or for copies of the bank-select registers near each
  return slice, before the next top run.
- The top's drop (7.4% VDD, 8.9% VSS against 1.5%) lies at the
  decimator's column-sum SRAMs by the south edge, below the lowest feed
  points (y = 19 um); how their supply pins join the grid was not looked
  into.
- Hold in shift mode on the stream-domain synchronisers' D paths, the
  scan output's port skew in shift mode, the unbounded scan hops between
  clock domains in func mode (``constrained``), and 127 slew misses on
  the top's data nets (no repair after the detailed route at the top).
- The 5 route violations at ``u_part2``'s east edge, and 48 drc markers
  of M5.AUX.3 (M5 may not bend) at the south edge near x = 190 um.
