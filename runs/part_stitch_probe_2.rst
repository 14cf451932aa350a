S3: the partition's second repair round with chains by clock branch
====================================================================

S2 (``part_stitch_probe_1.rst``) stopped in the second repair round
(``grepair.tcl``) of a partition stitched by clock branch: the round's
fresh global route sent clock nets of ``u_buffer`` on long detours
(setup -471.6 ps, hold -257.7 ps on global-route parasitics), and the
incremental route then stopped with GRT-0228 (an edge usage of 65534).
S3 looked for the cause on S2's ``groute.odb`` and on P13's own, at three
threads and below, through global routing and repair only.

Cause
-----

The fresh route gives up the first round's routes and fights again for
the few horizontal tracks over ``u_r_plane.u_macro`` (x 58 to 75 um,
y 67 to 151 um), where four or five tracks a gcell edge are left, all
on M6. The clock trunks that cross there may use M5 and M6 only, and
those with the tree's non-default rule count far more than their width:
a first pass without congestion iterations overflowed by 88,264, and
every edge over by more than 20 carried a ruled clock net (one such net
alone read 200 on an edge of capacity 3 to 20). Without the rules the
same pass overflowed by 1,569. P13's database and S2's tree database
show the same, so the scan order only decides which trunks lose. An
edge usage of 65534 is 0 - 2 in 16 bits, which fits a rip-up taking back
the two tracks a ruled trunk costs; that is an inference, not shown.

======================================  ================  ===============
Fresh route of S2's ``groute.odb``       rules on          rules off
======================================  ================  ===============
extra iterations                         40                10
clock wire (first round: 36,686 um)      40,045 um         37,236 um
clock nets more than 50 um longer        27                5
setup / hold on global-route wires       -471.6 / -257.7   -154.7 / -23.9
======================================  ================  ===============

Tries
-----

Setup at SS and hold at FF in ps after the second round, with no overflow
unless stated:

==============================================  ===============  ===============
Second round                                    S2 (branches)    P13 (strips)
==============================================  ===============  ===============
``grepair.tcl`` as it is                        GRT-0228         -5.6 / +3.0
rules off for the session, put back to save     +4.3 / +1.5      -160.8 / +3.1
the round inside the first round's session      +5.5 / +4.7      -26.1 / +3.1
==============================================  ===============  ===============

With the rules off, P13 lost 161 ps on one signal net rerouted from 75 to
244 um around the SRAM. Inside the first round's session no fresh route
is needed and the clock routes stay as they were, but on P13 the last
incremental reroute of about 1,400 nets cost 31 ps after the repair had
reached +5.3 ps. Loading the saved routes instead of routing again is not
safe: the router does not count routes read from the database (a demand
of 13,714 against about 600,000), so the rerouted nets would ignore
congestion.

The partition keeps the strip order and the current second round. None
of these tries went through detailed routing, extraction or sign-off,
and none was repeated to see how much the final reroute varies.
