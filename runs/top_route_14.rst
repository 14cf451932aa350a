T18: T17 with a wider swap search, and a post-route scan and shift-hold stage that did not route clean
=====================================================================================================

T18 is T17's routed database (``runs/top_route_13.rst``) taken on from
its marker repair stage by ``make final-sde``, at commit 54d9dd7's flow
with the stage chain of the commit that adds this record: make found the
inputs of every stage up to ``eco_fix`` unchanged, so placement, tree,
route, ECO and marker repair are T17's. Only the swap stage
(``flow/sde/eco_vt.tcl``), fill and GDS ran again.

Post-route scan order and shift-hold stage (not taken)
------------------------------------------------------

T17's sign-off failed crossings on ``u_done.u_ack_sync.meta_reg`` ahead
of ``scan_lockup_9_4638`` and missed shift hold by 22.1 ps at SS on
``scan_in[8]`` into ``u_xbar.rdata[4]_reg/SI``. A new stage,
``flow/sde/eco_hold.tcl``, works on the marker repair's database:

- a synchronizer's first stage ahead of a lockup latch changes places
  with the flop before it in its chain (one on T17: the ack
  synchronizer's first stage moved ahead of ``u_done.pending_reg``, which
  now feeds the latch);
- shift-mode hold is repaired on the extracted wires with a 10 ps margin.

Its first session read shift hold at SS +20.0 ps, where sign-off read
-22.1 ps. ``scan_in[8]`` to ``u_xbar.rdata[4]_reg/SI`` was unconstrained
in it: the flop sits behind a clock gate, and with the scan enable
holding the gate's SE at 1, the kit's Liberty (CLK-to-GCLK arcs under
``when : "(ENA) + (!ENA * SE)"``) lets OpenSTA pass no clock edge, so
every register behind a clock gate was untimed in the flow's shift-mode
sessions. Sign-off reads copies of the sequential libraries with that
condition blanked; the stage now does the same, and then saw sign-off's
miss::

    timing shift start SS: setup 2099.9 ps, tns 0.0 ps, hold -21.5 ps, hold tns -21.5 ps
    timing shift start FF: setup 2362.7 ps, tns 0.0 ps, hold -3.7 ps, hold tns -3.7 ps
    [INFO RSZ-0046] Found 66 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 75 hold buffers.
    timing shift repaired SS: setup 2099.9 ps, tns 0.0 ps, hold 18.9 ps, hold tns 0.0 ps
    timing shift repaired FF: setup 2362.7 ps, tns 0.0 ps, hold 10.0 ps, hold tns 0.0 ps

(Reading the SDC after the SPEF did not change the port budgets' reference
pin for ``scan_in[8]``; a probe read ``part_ld_sample[113]_reg/CLK``
either way, while sign-off's effective SDC names
``u_output.return_field[90]_reg/CLK``. Not traced.)

The 153 changed nets were then routed among every other net's wires
(``flow/sde/eco_hold_route.tcl``, twelve threads):

- Three attempts stopped in the first iteration with DRT-1231 on
  ``u_regfile.g_shadow[27].value[11]_reg/SE``, a pin of the scan enable
  net ``net10552``, which none of the changed cells touches: the router
  takes up wires of untouched nets beside the new routes, and had
  computed pin access only for the nets it was given. Rerouting the nets
  of every cell within 0.6 um of a new cell (1,154 nets) did not help,
  nor did giving the hold buffers the flops' one-site padding (no new
  cell stood within 1 um of that flop). The stage now destroys the named
  pin's net and starts again, which got past it.
- The route then held 90 markers (45 shorts, 36 end-of-line keep-outs,
  mostly on M2) from its third iteration to its fortieth (304 after the
  first). A round that destroyed and routed again the 63 signal nets
  named in the markers ended at the same 90. The stage was stopped in its
  second round, 64 minutes in (its first pass alone, in the attempt
  before, took 52 minutes and 26.7 GB).
- One attempt was lost because the stage's script was edited while it
  ran: OpenROAD reads a script command by command and stopped with
  STA-0341 after its route.

The stage stays in the tree outside the build (``make eco-hold-sde``);
``make final-sde`` runs the swaps on the marker repair's result as
before. Its crossings and shift-hold repairs are therefore not in T18.

Swap search
-----------

The swap stage stopped on T17 at its first endpoint, ``scan_out[3]``,
which the flow's extraction reads at -16.9 ps and sign-off at +0.3 ps,
and left the crossbar return endpoints with RVT cells on their paths. It
now sets aside an endpoint on which no swap gains and takes the next,
keeps a swap only where neither the worst setup nor the total negative
setup slack gets worse, and reads the SDC after the wires::

    timing swaps start SS: setup -39.3 ps, tns -79.2 ps, hold 18.9 ps, hold tns 0.0 ps
    swaps: u_xbar.field_bank[18]_reg to SDFHx4_ASAP7_75t_L for u_xbar.return_data[90]_reg/D, 28.3 ps gained, worst setup -10.9 ps
    swaps: _45419_ to AO21x1_ASAP7_75t_L for u_xbar.return_data[90]_reg/D, 19.2 ps gained, worst setup -10.3 ps
    swaps: _53408_ to AO21x2_ASAP7_75t_L for u_xbar.return_data[203]_reg/D, 18.3 ps gained, worst setup -5.2 ps
    swaps: _52318_ to OA21x2_ASAP7_75t_L for u_xbar.return_data[188]_reg/D, 17.1 ps gained, worst setup 1.5 ps
    swaps: place6640 to BUFx2_ASAP7_75t_L for u_xbar.return_data[96]_reg/D, 21.9 ps gained, worst setup 2.9 ps
    swaps: nothing gains on scan_out[3] at 2.9 ps, set aside
    ... 13 more swaps on crossbar return paths below the 20 ps aim
    swaps: 1 endpoints set aside: {scan_out[3]}
    swaps: _70844_ to AND2x2_ASAP7_75t_L for the slew at _70846_/B
    swaps: 19 cells swapped between RVT and LVT
    timing final SS: setup 2.9 ps, tns 0.0 ps, hold 18.9 ps, hold tns 0.0 ps
    timing final FF: setup 184.2 ps, tns 0.0 ps, hold 7.2 ps, hold tns 0.0 ps

The stage, fill and GDS took about 8 minutes.

Sign-off and own checks
-----------------------

``signoff run signoff/sde.toml -j 11 --record`` on T18, 64 minutes
(figures in ``runs/signoff.csv``)::

    OPEN  crossings    11 of 12 items passed, 179 s     (as T17, listed)
    OPEN  slack        36 of 39 items passed, 1620 s
            fail hold/shift/SS: -0.022059 ns (at least 0), scan_in[8] to u_xbar.rdata[4]_reg/SI; 1 of 21089 endpoints miss
            fail hold/shift/TT: -0.011014 ns (at least 0), scan_in[8] to u_xbar.rdata[4]_reg/SI; 1 of 21089 endpoints miss
            fail hold/shift/FF: -0.00331 ns (at least 0), scan_in[8] to u_xbar.rdata[4]_reg/SI; 3 of 21089 endpoints miss
    OPEN  ir           0 of 2 items passed, 2456 s      (1.5959% VDD, 1.6543% VSS, as T17)
    PASS  lvs, drc, routing, gatesim (24 of 24), equiv, mutants, rtl, electrical, power,
          clocks, constrained, exceptions, sdc, grid, placement, macros, levels and the rest
    SIGNOFF OPEN sde (not signed off): 26 passed; open: crossings, ir, slack

Func setup at SS is met: +0.3 ps on ``u_part1`` to ``scan_out[3]``, then
+20.9 ps on bank 3's and bank 4's SRAM reads into ``u_xbar.return_data``
(T17 -10.9 ps on 3 endpoints). Func hold is met at every corner (+7.2 ps
at FF). The shift-mode miss is T17's, since the stage that repairs it is
not in the build. The pending rows now name T18.

Own checks on T18: targets PASS (SLVT 0%, channels 10.080 and 10.008
um); scan shift PASS on 10 chains. Not run on T18: skew (the swaps leave
the clock tree as T17's, 83.1 and 51.9 ps), flat timing and the rule
report.
