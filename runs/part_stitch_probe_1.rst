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

P13's placement (``place.odb``, unchanged) was stitched with the new order
and run through the tree and the first global-route round with the flow's
scripts at three threads, against P13's tree stage (its log, read before a
later run overwrote it) and P10's record of the first global-route round
(P13's global-route logs were overwritten). A run of the same tree stage at
eight threads gave the probe's figures exactly.

=====================  ==================  ==================
Stage                  P13/P10 (strips)    Probe (branch order)
=====================  ==================  ==================
after the tree         +1.1 / -0.8 ps      +2.1 / +0.2 ps
  hold buffers         5,327               1,712
  design area          12,752 um2, 63%     12,488 um2, 62%
global route round 1   -150.2 / -20.0 ps   +5.5 / +4.7 ps
  hold buffers         73 more             582 more
  design area          65%                 12,564 um2, 62%
=====================  ==================  ==================

Setup at SS / hold at FF on estimated parasitics. Global routing needed 62
extra iterations to clear its overflow in the probe and ended with none
(one clock net's non-default rule was dropped to relieve congestion,
GRT-0273). Detailed routing, the ECO rounds and the routed utilization of
the new order are not known yet: they need the partition's full run.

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
