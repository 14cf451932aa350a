P9: partition to GDS, and a first hold ECO that failed
======================================================

P9 is the floorplan with rows in the SRAM channels (``part_route_1.rst``).
It went through the clock tree, global route, a second repair round on the
rerouted database, detailed route and fill at eight threads.

=====================  =========  =========  ===========  ===========
Stage                  Setup SS   Hold FF    Hold bufs.   Utilization
=====================  =========  =========  ===========  ===========
place                  +69.3 ps   not run    0            52.4%
after the tree         -5.6 ps    +0.2 ps    5,264        63%
global route, round 1  -131.0 ps  -5.6 ps    1,838 more   64%
global route, round 2  +0.2 ps    -72.0 ps   20 more      64%
detailed route         +90.3 ps   -34.5 ps                 (extracted)
=====================  =========  =========  ===========  ===========

Utilization in this table is OpenROAD's design area over the core. The
padded figure of the floorplan check is in the README.

Global routing had no overflow (32.6% of the derated capacity used) and
took about 25 minutes a round, most of it in the incremental route after
hold repair. The first round's legalization moved cells by up to 62 um and
broke the SRAM write data, whose select fans out across the SRAM row
(-131 ps on ``ld_write_reg`` to ``u_r_plane`` ``wd_in[92]``). The second
round repaired it with 21 buffers and 59 resized cells. Detailed routing
took 90 minutes and ended with no violation (12,315, 1,503, 747 and then
11, 2, 2 and 0 in the later iterations). Setup improved by 90 ps from
global-route to extracted parasitics.

The hold misses left at FF lie on scan paths between neighbouring flops
of different clock-gate branches (``u_buffer.column_entry`` ``SI`` pins).

The hold ECO (``flow/sde_part/eco.tcl``) found 506 endpoints below a 3 ps
margin on extracted parasitics and added 458 buffers, but its incremental
global route had no guides for about 1,000 nets of the database read from
disk (EST-0026, missing route to pin), ended congested (GRT-0116), and its
detailed route then reported 662,220 violations in the first iteration.
It was stopped, and fill follows routing until the ECO is fixed. The next
attempt should run a full global route on the routed database before the
edit, so that every net has guides, and destroy only the wires of the
changed nets.
