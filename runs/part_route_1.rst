P8 and P9: partition clock tree and global route, SRAM channels opened
=====================================================================

P8 took the placed partition of P7 (new scan stitch, otherwise unchanged)
through the clock tree and global routing. The tree builder gave the
registers 326 to 390 ps of insertion at SS (1st to 99th percentile) and,
with the SRAMs on their own macro tree, clocked the M plane at 495 ps. The
SRAM clock pins were then taken off before the tree and each was given a
buffer of its own, fed from the tree net that brings the pin 30 ps ahead of
the registers' mean (``flow/common/clock.tcl``).

At global route the worst setup path fell from +24.3 ps (after the tree) to
-204.7 ps, and repair reached only -105.4 ps::

     239.8  612.8 v u_m_plane.u_macro/rd_out[121] (fakeram_256x128)
     414.4 1027.3 ^ _36902_/Y (XOR2x2_ASAP7_75t_R)
     ...
    1408.2   data arrival time
    -204.7   slack (VIOLATED)

The SRAMs stand side by side with their pins facing east, and the 12 um
channels between them were kept free of cells. The logic of the two western
SRAMs was therefore placed east of the third one, 60 to 70 um from its pins,
and each read bit crossed the SRAM row on one weak SRAM output (414 ps of
wire). The SRAM clock buffers could not stand in the channels either and were
legalized to x = 80.8 um, beside all three SRAMs, so each SRAM clock pin hung
on a 65 um wire with a 159 ps slew. Hold repair added 4,624 buffers after the
tree and 6,699 at global route, most of them on scan paths between
neighbouring flops, with margins of 5 and 15 ps.

P9 opens the channels to cells, with a 1 um halo beside each SRAM, so that
the read and write data and the SRAM clock buffers sit next to the pins, and
the core is sized for the SRAMs and their halos only. The hold margin at
global route is 5 ps, as after the tree.

=====  ==============================  ==========  ===========  =============  =========
Run    Floorplan                       Place WNS   After tree   Global route   Die (um)
=====  ==============================  ==========  ===========  =============  =========
P8     channels kept out (6 um halos)  +40.7 ps    +24.3 ps     -105.4 ps      141.9 x 159.8
P9     channels with rows (1 um)       +69.3 ps    see index    see index      135.9 x 151.2
=====  ==============================  ==========  ===========  =============  =========

P8 was stopped during the incremental global route after repair and was not
detail-routed.
