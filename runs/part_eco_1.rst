P11: the ECO on the routed partition (first round only)
=======================================================

P11 starts from P10's routed database (``part_route_3.rst``) and is meant
to close its three sign-off misses by ECO: hold at FF (-6.1 ps), register
clock slew at TT (250.3 ps against 60 ps) and data slew at SS (0.363 ns
against 0.32 ns). The stage is ``make eco-sde_part``
(``flow/sde_part/eco.tcl``, ``flow/sde_part/extract.tcl``,
``flow/common/eco.tcl``), at eight threads like the other back-end
stages. P11 ran at four threads in a scratch build folder beside the
top's detailed route of run T8; nothing of it reached the partition's
views, GDS or sign-off run in this round.

Why the earlier ECO broke the wiring
------------------------------------

P9's ECO saw 662,220 violations in the first detailed-route iteration
(``part_route_2.rst``). Two probes on P10's routed database, each with one
net's wires destroyed and every other net's guides cleared, found the
cause:

=========================================  ==============================
Probe                                      Violations, first iteration
=========================================  ==============================
routed database as read                    626
the same after ``extract_parasitics``      701,934 (at 30% of the workers)
=========================================  ==============================

Extraction in the session leaves the routed wires in a state that the
detailed router reads as broken. A first P11 attempt with a full global
route for guides also extracted in-session and saw 682,928. The stage
therefore extracts in a session of its own (``extract.tcl`` writes
``route.spef``, later ``eco_1.spef``), and each ECO round reads that SPEF
for both corners. The router also takes every net with guides as a net to
route; the routed database keeps guides on every net (the route stage
saves guide updates), so before the detailed route only the nets whose
wires were destroyed keep their guides (59,234 cleared, 371 kept).

Round 1
-------

Start (SPEF of the routed partition, read in the ECO session): setup
+10.2 ps at SS, hold -5.3 ps at FF. The flow's final stage, which
extracts with both corners loaded, reads -33.3 ps hold; sign-off read
-6.1 ps.

- 225 clock leaf buffers whose registers' centre lay more than 6 um away
  (6.0 to 37.9 um, median 10.3 um) were moved back to that centre, among
  them the leaf of ``u_buffer.g_column_entry[7]`` whose flops had the
  250 ps slew (the buffer stood 25 um from them).
- 9 data nets with load pins slower than 0.30 ns at SS got a buffer at the
  centre of those loads (``eco_slew_buf_*``), among them ``net3713``.
- 234 cells legalized with every other cell locked, 371 nets to route
  again.

Its detailed route at four threads reached 1,461, 2,420 and 3,462
violations at 30, 60 and 80% of the workers of its first iteration
(against hundreds of thousands before the fix), in 35 minutes beside the
top's route. At 19 GB, as much as the partition's own route at eight
threads, it left the machine with 2 GB and was stopped there, twice, to
keep the top's route alive. So round 1 has no routed result, and round 2
(hold repair with a 3 ps margin on the round-1 SPEF) has not run. The
partition's misses stay as P10 left them.
