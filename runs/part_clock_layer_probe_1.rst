K1: clock nets off their layers, and incremental detailed routing
==================================================================

The rule report finds 1,236 clock-layer violations in the routed partition
(P13) and 1,546 in the routed top (T11). K1 looked for the cause on copies of
P13's and T11's databases at one thread, through global routing only, and
read the detailed router's behaviour on the platform's small example design.
No detailed route of either level was run.

Which nets
----------

Every trunk net of P13 (573) and T11 (918) is marked CLOCK, so the marking
is not the cause. The count repeats at 1,236, on 206 nets (the P13 record
gives 210).

===============================================  =============  ==========
P13 trunk nets by origin                         with / all     violations
===============================================  =============  ==========
tree nets with the double-spacing rule           123 / 183      807
tree nets without the rule                       25 / 100       105
tree delay nets (``delaynet_*``)                 19 / 56        176
tree leaf nets above a gate                      16 / 45        120
nets named in the RTL (gate outputs, the port)   22 / 185       26
leaf splits                                      1 / 4          2
===============================================  =============  ==========

Placed against each net's guides, 293 violations (24%) lie in global-route
guides on M2 to M4 away from any pin, 92 (7%) in guides at pin cells, and
851 (69%) outside every guide of their net: short M4 jogs with their V4 cuts,
2 to 5 um from a pin, in the logic area rather than beside the SRAMs.

At the top, 33 trunk nets also drive register clock pins, so the global
router treats them as leaf nets and routes them on M2 to M7; they carry 580
of the 1,546 (37.5%). 29 are tree leaf nets that clock balancing hung a
delay chain on, and 4 drive a copy's ``clk_core``, which the copy's Liberty
marks as a register clock while the rule report counts the copy as a block.

Global route of P13's tree database
-----------------------------------

``groute.tcl``'s global route rerun on P13's ``cts.odb`` matches P13's own
guides to within 4 um. Trunk nets only, guide length in um, timing on
global-route parasitics before repair.

==================================  =======  =====  =====  =====  =====  ======  ============  ================
Variant                             Time     M3     M4     M5     M6     Total   Nets off      Setup / hold
==================================  =======  =====  =====  =====  =====  ======  ============  ================
flow (rule kept, M4-M6 at 0.2)      24:27    151    357    7122   5048   12676   23 (324 um)   -261.6 / -60.5
infinite capacity                   0:08     0      0      6903   5288   12188   0             not run
rule off, 0.2                       1:25     21     348    7654   5352   13373   16 (217 um)   -264.1 / -102.1
rule kept, M5-M6 at 0               0:38     0      81     7207   5207   12493   5 (20 um)     -49.0 / -28.4
rule off, M5-M6 at 0.1              0:33     1      126    7245   5251   12619   8 (44 um)     not run
rule off, M5-M6 at 0                0:09     0      5      7006   5374   12381   0             -10.0 / -5.5
rule off, M5-M6 at 0, no clock      0:09     4860   3398   2090   478    12328   270           not run
layer range
==================================  =======  =====  =====  =====  =====  ======  ============  ================

The same nets have 11,069 um of half-perimeter and a 13,063 um rectilinear
spanning tree, so a trunk guide total of 12,381 um means no detours. The
clock layer range holds until the M5 and M6 edges fill up, and the 0.2
adjustment on M5 and M6 fills them. Under that congestion the router moves
trunks down and drops the rule net by net (GRT-0273), which restarts its
extra iterations and explains the 24 minutes. Setup and hold before repair
follow from the detours.

Detailed routing
----------------

The detailed router takes its bottom and top layers from the signal range
and ignores the clock range: on the example design a trunk guided on M2 and
M3 stayed on M2 to M4 with the clock range at M6 to M7. The 851 jogs outside
the guides are its own choice, so a global-route change removes the 385 that
lie in guides and leaves them.

An ECO round's detailed route covers the whole die in its first iteration
however few nets have guides: the top probe had 12,400 guides for 456 nets,
and its first iteration took 37 minutes at eight threads and 25.7 GB, against
25.5 minutes at twelve for T11's whole route. Pin access is redone for every
instance. Kept wires are not ripped up (T11's wire length stayed at
786,083 um against 786,145 um). The 6,771 violations come from the touched
nets' guides: a global route in a fresh session does not see the kept wires,
so it sends the touched nets into full tracks, and the kept wires, having no
guides, never make way. On the example design an ECO of three nets in a
fresh session left 4 violations after ten iterations (179 s); the same ECO in
the session of the first route, with ``-start_incremental`` and
``-end_incremental`` on the routes in memory, left none after two (32.5 s).
An ECO that reroutes only its nets must therefore take their guides from a
global route that knows the kept wires, and still pays one whole-die pass.

Both repair rounds with the fix
-------------------------------

The partition's own ``groute.tcl`` and ``grepair.tcl``, with the rule taken
off and M5 and M6 at zero adjustment (the marking is left out, since it
marks no net in the partition), were run at three threads on P13's tree
database (strip order) and on S2's (clock-branch order), through both
repair rounds. Setup at SS / hold at FF on global-route parasitics after
each round's repair; design area as OpenROAD reports it.

======================  ==================  ==================  ==================
Round                   P13 (flow)          strip order, fix    branch order, fix
======================  ==================  ==================  ==================
round 1                 -150.2 / -20.0 ps   +10.1 / +1.7 ps     +5.7 / +5.0 ps
  hold buffers added    73                  571                 141
  design area           13,082 um2, 65%     12,794 um2, 63%     12,498 um2, 62%
round 2                 -5.6 / +3.0 ps      +6.5 / +3.0 ps      +7.1 / +4.0 ps
  hold buffers added    not recorded        25                  5
  design area           not recorded        12,796 um2, 63%     12,499 um2, 62%
======================  ==================  ==================  ==================

The branch order's second round, which stopped with GRT-0228 in S2, now
ends without error, and setup no longer needs the first round's upsizing.
P13's round 1 figures are from S2's baseline at three threads, its round 2
figure from S3's rerun of the current script. The tree stage is P13's and
S2's, so the 5,327 and 1,712 hold buffers after the tree are unchanged.
Not run: detailed route, ECO and sign-off of either fixed database.

Fix carried to the next runs
----------------------------

- The partition's global route and both repair rounds take the tree's rule
  off (as the top already does) and keep M5 and M6 at zero adjustment.
- Each level marks every trunk net CLOCK before global routing and lists the
  trunk nets that the router would route as leaf nets.
- At the top, a leaf net that carries both registers and tree loads (delay
  chains, SRAM buffers, the test mux) gets a copy of its driver for the tree
  loads, which leaves 4 mixed nets, those that drive the copies' clock pins.

Not run: any detailed route, the rule report on a patched build, the tree
with separated loads, repair and sign-off after the patched global route.
The detailed-router findings rest on logs and on a small example design,
not on the router's source. With no adjustment on M5 and M6 the detailed
router has no margin over the SRAMs; its effect on route time and
violations is not measured. Expected effect, not measured: the 385
violations in guides go at the partition, the 851 jogs stay, and at the top
about 520 of the 580 on mixed nets go.
