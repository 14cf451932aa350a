Scan order by clock branch, and the padded probe's shorts
=========================================================

Probes beside T11's detailed route, at three threads (the flow's partition
stages run at eight, so these figures judge the idea and are not the
flow's). The scan order change went into ``flow/common/stitch.tcl``; the
partition and the top have not been run through it yet, so run P13 (the
signed-off partition) and T11 still come from the strip order.

Hold buffers on scan hops in P13
--------------------------------

P13's routed partition (``final.odb``) was read by a probe script that
follows each flop's SI pin back through buffers to the flop that drives
it, and compares the two flops' clock branches (the clock gate above each,
or the leaf net where no gate lies on the way; ``register_branch`` in
``flow/common/branches.tcl``).

=========================  =======  ============  =================
Scan hop                   Hops     With buffers  Buffers on them
=========================  =======  ============  =================
same clock gate            2,948    18            20
same leaf net (no gate)    91       1             1
gate to another gate       6,928    3,194         6,081
gate to leaf, leaf to gate 256      231           459
leaf to another leaf       25       0             0
=========================  =======  ============  =================

9,899 instances named ``hold*`` in all (721.6 um2 of cells), 6,561 of
them on scan hops, and nearly all of those on hops between clock-gate
branches. The strip order (five-row strips, by functional clock only) let
7,209 of the 10,248 hops change branch. The partition has 182 clock
branches of 42 flops or more (median 42, at most 244), whose flops spread
over a median half-perimeter of 55 um.

The new order
-------------

Within each functional clock the chain takes one clock branch at a time:
the next branch is the one with the flop nearest to the chain's end, and
inside a branch the chain goes to the nearest flop, then 2-opt shortens
it; a branch of more than 300 flops (a level's ungated registers) keeps
the strips. On P13's placement (the stitch stage's ``scan order`` line,
and a Python model of the same orders):

=======================================  ==============  ==============
Order                                    Scan wire (um)  Branch changes
=======================================  ==============  ==============
five-row strips (P13)                    16,440          7,184
branch by Hilbert centroid, strips in    54,886          181
branch by Hilbert centroid, Hilbert in   46,280          181
branch nearest, flop nearest             28,333          181
branch nearest, flop nearest and 2-opt   23,808          181
=======================================  ==============  ==============

The last is the one taken: 7.4 mm more scan wire for 7,000 fewer branch
changes.

From P13's placement to global route
------------------------------------

P13's placement (``place.odb``, unchanged) was stitched twice, with the
strip order (the flow before this change) and with the new order, and each
was run through the tree and the first global-route round with the flow's
scripts at three threads. The strip-order baseline reproduced P13's and
P10's figures for both stages exactly, and a run of the new order's tree
stage at eight threads gave the probe's figures exactly, so these stages
do not depend on the thread count.

=====================  ==================  ==================
Stage                  Strip order (P13)   Branch order
=====================  ==================  ==================
after the tree         +1.1 / -0.8 ps      +2.1 / +0.2 ps
  hold buffers         5,327               1,712
  design area          12,752 um2, 63%     12,488 um2, 62%
global route round 1   -150.2 / -20.0 ps   +5.5 / +4.7 ps
  hold buffers         73 more             582 more
  design area          13,082 um2, 65%     12,564 um2, 62%
  extra GRT iterations 118                 62 and 3
=====================  ==================  ==================

Setup at SS / hold at FF on estimated parasitics after each stage's
repair. Both orders need the global router's extra iterations to clear
overflow (both end with none), and in both it dropped the non-default
rule of a clock net to relieve congestion (GRT-0273: the strip order on
two ``u_buffer.g_column_entry[1]`` clock nets, the branch order on one
``pre_clk`` net of lane 2), so the longer scan wires did not add
congestion that the router reports.

Second global-route round
-------------------------

The new order's second round (``grepair.tcl``) stopped inside setup repair
with GRT-0228 (a horizontal edge usage of 65,534 against a limit of 3,300,
an underflow in the incremental global route). Its fresh global route had
put the design at -241.5 ps setup (379 endpoints) and -257.7 ps hold, the
hold on ``u_buffer.column_entry[445]_reg/D``: the capture clock took
237 ps through ``clkbuf_leaf_4_clk_core`` (a long wire from
``delaybuf_26_clk_core``) and 113 ps on one leaf wire with 338 ps of slew,
against 14 ps or so elsewhere. P13's own second round had started at
-88.4 ps setup and -79.4 ps hold, also on a ``u_buffer.column_entry`` flop
(its log). A variant without the incremental global route (a full global
route after legalizing) ran past setup repair (-130.9 ps left) and was
stopped in hold repair. So the clock wiring of ``u_buffer``'s column
entries in a crowded global route, not the scan order, is what breaks the
second round; the partition's next full run has to settle both the
crash and those clock nets. Detailed routing, the ECO rounds and the
routed utilization of the new order are not known yet.

Pad buffers left unlegalized
----------------------------

The earlier probe that routed P13 again after branch padding
(``part_cts_probe_1.rst``) legalized only the pad buffers whose names
began with ``clkbuf_branch``. Padding P13 again the same way found 687
buffers, 620 with such names and 67 inside ``sde_lane`` instances
(``g_lane[0].u_lane/clkbuf_branch_1515493``, the module path in front and
a number after), which had kept the location that ``insert_buffer`` gave
them, on other cells: ``check_placement`` failed before legalizing all
687 and passed after. That probe's route had 205 M1 and 16 V1 shorts
among its 344 violations at the 16th iteration, which the overlapping
cells would explain; whether the padded partition now routes clean is not
known yet. ``clock_branch_pads`` in ``flow/common/branches.tcl`` now finds
the buffers at any level and stops unless it finds as many as were added
(seen to stop on the padded database when told to expect 686).

Padding in the ECO's first round
--------------------------------

The flow's ECO round 1 (``flow/sde_part/eco.tcl``) was run on P13's routed
partition and its SPEF with the branch padding put ahead of its own edits
(eight threads, a probe; the change is not committed). Padding added 754
buffers and put the 225 branch means at 390.1 to 413.2 ps on the routed
parasitics it started from; with every pad buffer legalized, the whole
partition then routed again to 0 violations in four iterations. Extracted
again, the registers spread over 90.8 ps at SS (P13: 98.4 ps) and 65.3 ps
at FF, the branch means over 394.7 to 472.1 ps, and the round read setup
-74.2 ps and hold -80.2 ps before any repair. Routing the partition again
moves the branch means by tens of picoseconds, so padding measured on the
wiring before a reroute does not survive the reroute; the padding stays
out of the flow, and a balance that holds after routing (padding on the
final wiring with an incremental route of the pad nets only, or a tree
whose gated branches the builder balances) is still to be found.
