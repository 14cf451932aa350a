P1: first placement of the partition
====================================

Commit 02919d2, ``make place-sde_part``, LANES = 6 at the time of the run
(the package moved to LANES = 5 right after it).

The partition synthesized to 47,038 cells, 10,010 of them flops, against the
planned 26,000. The outline was sized from the synthesized padded area at
54% and came out at 138.0 x 159.8 um. After placement repair the design had
53,634 cells and 58.3% utilization.

::

   report_worst_slack  -290.2
   report_tns          -126.0 ns
   endpoints below -45 ps: 1,514

Every failing group is inside a lane or right behind one.

========================================  =====  ===========  ===========================================
Endpoints                                 Count  Worst (ps)   Cause
========================================  =====  ===========  ===========================================
lane low_i/low_q (22x9 partial product)   161    -290         multiply in one stage
lane acc_i/acc_q                          94     -280         32-bit add behind the clear mux
lane pre_i/pre_q                          72     -222         centre mux and 22-bit pre-add
lane product_i/product_q                  64     -193         30-bit final add
u_buffer row_word, column_entry           759    -173         rounding unregistered on the lane output
r_word                                    84     -73          SRAM read, subtract and saturate in one cycle
========================================  =====  ===========  ===========================================

The paths show chains of MAJ and XNOR cells: the adders were mapped as
ripple carry although a Kogge-Stone carry map and Booth encoding were in
the synthesis script. Moving ABC's delay target from 909 to 454 ps changed
WNS by less than 20 ps, so the target was not the cause.

The gate check added after this run (``flow/checks/gate.tcl``) also found
18,330 supply pins of placement repair buffers without a supply net,
because the placement script did not connect new cells.

Fixes that follow: log-depth adders in synthesis, registered lane rounding
and SRAM read data in the RTL, a deeper multiply, timing repair after
global placement, ``global_connect`` after repair, and an outline that
allows for the measured 8% growth of cell area in placement.

Not run: clock tree, routing, hold, IR drop, DRC.
