T1 and T2: first placements of the top
======================================

T1 ran the top's floorplan, grid and placement scripts on a scratch top
netlist and a partition model from run P1. T2 is ``make place-sde`` end to
end at commit 797028c, with the partition model of run P7.

In T1 almost every failing path ran into or out of a partition copy. The
partition's timing model, written before the partition had a clock tree,
carried 1,270 ps of clock latency in its clock-tree path arcs, and a top
with ideal clocks subtracted it from every arc: setup into the copies
looked 836 ps short and hold 1,150 ps short. The model is now written
from its own constraints without a driving cell, and those two arc groups
are dropped until the partition has a tree.

The output unit's readout select fanned out across the hub to all four
copies in one cycle (-277 ps). Each copy's returned word is now reduced to
the addressed field in a register placed by that copy, and the four fields
merge by OR one cycle later.

A fence over the strip between ``u_part2`` and the notch made global
placement diverge (GPL-0305): the placer counts the rowless notch, 32,221
um2, as fixed area inside any fence. The fence now reaches over the notch
to the die's edges, steers global placement only, and is dropped before
legalization.

=================================  ===================  ============
Figure                             T1                   T2
=================================  ===================  ============
WNS setup (SS)                     -836.5 ps            +3.1 ps
TNS setup                          -535.2 ns            0
Hold (SS)                          model artifact       +30.7 ps
Output unit internal               -276.8 ps            +36.9 ps
Top registers into the copies      -836.5 ps            above +80 ps
Slew misses                        33                   0
Standard cells placed              41,390               44,239
=================================  ===================  ============

Paths under 80 ps of slack in T2:

=========================  =========  ==========  ===========================================================
Class                      Endpoints  Worst (ps)  Worst path
=========================  =========  ==========  ===========================================================
u_xbar internal            131        +3.1        u_xbar.ready_bank[9]_reg -> u_xbar.return_data[479]_reg
u_output internal          10         +36.9       u_output.sample_q[6]_reg -> u_output.low_q[28]_reg
u_regfile internal         7          +42.4       u_regfile.access_addr[0]_reg -> u_regfile.shadow_passes[1]_reg
enable to u_decim          41         +45.6       enable_reg -> u_decim.hsum_q[0]_reg
=========================  =========  ==========  ===========================================================

The crossbar's return select has no real margin: one ``ready_bank`` flop
drives the 8:1 select of all 128 bits through four buffer levels, and
the worst slack moved between -86.6 and +3.1 ps over the last four runs.
Duplicating the select per 32-bit slice is the next fix.

The top synthesizes to 42,636 cells, above the 36,000-cell ceiling and
the 18,000-cell estimate. Standard cells fill 13% of the free rows.

Not run: clock tree, stitching of the top's two chains, IR drop, the fast
corner, and ``signoff run --early`` on the placed database.
