P12: the partition rebuilt from committed files, and its ECO's first round again
================================================================================

P12 is the partition built by ``make route-sde_part`` and then
``make eco-sde_part`` from an empty build folder on a new machine of the
same kind, from the commit that adds this record's predecessor
(``part_eco_1.rst``) with the changes below. The back end ran at eight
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

The round now also routes again every net on the cells that stand within
2 um of a changed cell, in its row or the rows next to it
(``neighbour_cells`` in ``flow/common/eco.tcl``), so that the router
recomputes their pins' access: 3,835 such cells, 7,890 nets in all
(against 371).

Second attempt
--------------

The first iteration of its detailed route ended with 16,270 violations
after about 30 minutes (more nets routed from guides).

STATUS_PLACEHOLDER
