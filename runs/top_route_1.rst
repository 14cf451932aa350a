R1 and R2: global route of the top
==================================

The first global route ran on the tree of run C3 with M2 to M7 for signals
and M6 and M7 for clock nets above the leaves. FastRoute left overflow
after its first pass and was still at extra iteration 20 of 50 after
15 minutes, so the run was stopped. A probe with ``-allow_congestion`` and
three iterations gave::

   M2             1460026        348757           23.89%             2 /  0 / 7973
   M4             1436890        266329           18.54%             2 /  0 / 4726
   M6              968250        187128           19.33%             2 /  1 / 1224
   Total          8333165       1468330           17.62%             6 / 10 / 14946

Usage is low, so the overflow is local. 9,523 of the overflowing edges lie
over ``u_part2`` and have no capacity at all: over a copy the top keeps only
M7, since the abstract blocks M1 to M5 and the free M6 tracks, and the top
blocks the reserved ones. No horizontal layer crosses a copy.

The nets, 1,071 of them, join ``u_part2``'s ports to their drivers, which
placement had put in the 10 um channel between ``u_part1`` and ``u_part2``
(``part_ld_*`` registers, repair and wire buffers at x = 145 to 150 um).
``u_part2``'s ports lie on its east and south edges (``ld_addr`` at x =
293.7 um), so every such net would cross the copy. The placer's wirelength
does not see the routing blockage over the copy.

The channel between ``u_part1`` and ``u_part2`` now has a placement
blockage, so that it carries wires only. A hard blockage stopped the
legalizer on the channel's own tap cells (DPL-0036), so the blockage is
soft and steers global placement. The remaining 851 edges lie at
``u_part1``'s port corner, where both channels meet the copy's pins.

R2 is the global route after a new placement with the blockage and the
tree of run C4. A probe of three iterations still left 1,599 overflowing
edges with the stock layer adjustment of 25%, 552 of them at ``u_part1``'s
port corner, and 237 with 10%. With 10% the full route ended clean::

   Total          9816588       1421106           14.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 924127 um
   [INFO GRT-0303] Global routing runtime = 00:09:55

=====================================  ===========  ===========
Figure                                 R1           R2
=====================================  ===========  ===========
Overflowing edges                      14,946       0
Layer adjustment                       25%          10%
Usage                                  17.6%        14.5%
Wirelength                             960 mm       924 mm
Setup at SS before repair              not run      -1018.4 ps
Hold at FF before repair               not run      -91.8 ps
=====================================  ===========  ===========

On global-route parasitics the crossbar's return select path is back
above the limit (-176 ps in a probe, ``u_xbar.field_bank`` to
``u_xbar.return_data``), and the clock skew between those two flops is
133 ps, against 73 ps over all flops on placement estimates. The worst
figure of -1018 ps was not traced. The repair after global routing had
not finished when this record was written, so detailed routing was not
started. Not checked here: the channel between ``u_part0`` and
``u_part1``, which holds the register port's buffers.
