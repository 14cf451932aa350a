P12: the partition rebuilt from committed files, and its ECO's first round again
================================================================================

P12 is the partition built by ``make route-sde_part`` and then
``make eco-sde_part`` from an empty build folder on a new machine of the
same kind, at commit 2b3ae4c (the partition's flow as in P11,
``part_eco_1.rst``). The back end ran at eight
threads, the ECO alone at fourteen.

Rebuild
-------

Every stage repeated P10's figures where both have them:

=====================  ============================  =================
Stage                  P12                           Time
=====================  ============================  =================
synthesis, placement   as P10                        2.5 minutes
clock tree             hold: 3,763 endpoints, worst  7 minutes
                       -50.6 ps at FF before repair
                       (SI pins of u_window.chain
                       flops); 5,327 hold buffers;
                       +1.1 ps / -0.8 ps after
global route           +5.1 ps after its repair,     47 minutes
                       -150.2 ps after the
                       legalization that follows
                       (226.5 ps in NAND2x1
                       _21143_ on the worst path,
                       into u_buffer.row_word)
second repair          -5.6 ps / +3.0 ps (as P10)    27 minutes
detailed route         0 violations after seven      98 minutes, 21 GB
                       iterations (12,917, 1,547,
                       908, 49, 1, 1, 0)
=====================  ============================  =================

The ECO's first session on the routed database read setup +10.2 ps at SS
and hold -5.3 ps at FF from the SPEF of ``extract.tcl``, moved the same
225 clock leaf buffers and added the same 9 slow-load buffers as P11
(234 cells, 371 nets).

First attempt: DRT-1231
-----------------------

The first round's detailed route at fourteen threads reached 4,397
violations after its first iteration (15 minutes, 23 GB peak) and 1,244
after its second (13 minutes), then stopped in the third with DRT-1231:
no access point for the SI pins of ``u_window.g_operand[11].right_next[16]_reg``
and ``u_window.g_operand[9].left_next[38]_reg`` and the SE pin of
``u_window.g_operand[18].right_next[25]_reg``, flops whose nets had kept
their wires.

Second attempt: neighbours' nets routed again
---------------------------------------------

The second attempt also routed again every net on the cells within 2 um
of a changed cell, in its row or the rows next to it, so that the router
would recompute those pins' access: 3,835 such cells, 7,890 nets in all
(against 371). Its detailed route read 16,270 violations after the first
iteration (20 minutes) and 1,441 after the second (26 minutes), and then
stopped in the third with DRT-1231 on the same two SI pins.

A probe that repeated the round's edits and legalization on the routed
database found none of the three flops among those neighbours. The
nearest changed cell of each is a moved clock leaf buffer (BUFx12f), 6.6,
0.3 (two rows away) and 5.7 um from the flop. The pins that lose their
access are therefore not those that a changed cell covers, and the
neighbour rule was taken out again: it made each iteration slower and
mended nothing.

Open
----

No round of the ECO has finished, so the partition's sign-off figures
stay P10's (``part_route_3.rst``). Two ways remain, neither tried yet:
route again the nets of the pins that the router names in DRT-1231 and
run it once more, or destroy every wire and route the whole partition
from its guides (a full detailed route, about 100 minutes at eight
threads here). The ECO stays out of the chain to ``final-sde_part``.
