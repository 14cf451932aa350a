P10: partition with a connected VDD grid and split clock leaves
===============================================================

P10 is P9's floorplan and placement with two changes (commit 969635b):

- The M6 supply groups leave out any wire that no M5 strap of its net
  reaches. Five such wires had floated in P9 (one VDD wire at the north
  edge, four VSS wires at the south edge), and the sign-off grid check then
  found every VDD rail unconnected.
- After the tree is built, each leaf net whose sinks span more than 24 um
  (half perimeter) is split at its widest gap, and each further group gets
  a copy of the leaf buffer on the same tree level: 104 nets, 113 buffers.
  In P9 such a net (11 flops in two groups 25 um apart) was routed with
  236 um of M2 to M4 wire and had 382 ps of clock slew.

It ran at eight threads from the stitched placement of P9 (the placement
was identical: +69.3 ps, 52.4% padded) through the tree, two global-route
rounds, detailed route, fill and GDS, and then the timing views, one corner
a session.

=====================  =========  =========  ===========  ===========
Stage                  Setup SS   Hold FF    Hold bufs.   Utilization
=====================  =========  =========  ===========  ===========
place                  +69.3 ps   not run    0            52.4%
after the tree         +1.1 ps    -0.8 ps    5,327        63%
global route, round 1  -150.2 ps  -20.0 ps   73 more      65%
global route, round 2  -5.6 ps    +3.0 ps    553 more     65%
detailed route         +53.0 ps   -33.3 ps                 (extracted)
sign-off               +10.2 ps   -6.1 ps                  60.1% padded
=====================  =========  =========  ===========  ===========

Utilization in the stage rows is OpenROAD's design area over the core;
the sign-off row's figure is the padded utilization of the routed-target
check (``make targets-sde_part``). Detailed routing took 74 minutes
(12,917, 1,547, 908, 49, 1, 1 and 0 violations by iteration) at 21.5 GB.

Sign-off
--------

``signoff run signoff/sde_part.toml --record``: SIGNOFF FAIL, 22 checks
pass (lock, size, placement, structure, design, equiv, macros, crossings,
coverage, parasitics, bench, corners, rtl, lvs, exceptions, constrained,
sdc, drc, routing, gatesim, mutants, power). grid and ir failed only on
their pending rows, which P9 needed and P10 no longer does: VDD and VSS
are both connected, and the static drop is 0.629% on VDD and 0.624% on
VSS against the 1.0% share (an estimate: the SRAMs' powers are the
locked figures and their views typical only). The rows are removed.
Open, each with its row in ``signoff/pending``:

- slack: hold -6.1 ps at FF on 49 of 21,089 endpoints (-85 ps in all),
  u_buffer.column_entry flops (P9: -60.3 ps). Setup is +10.2 ps.
- clocks: 250.3 ps of clock slew at TT on 14 of 10,250 register clock
  pins (P9: 375.6 ps on 49); the worst is on the leaf net of
  ``u_buffer.g_column_entry[7]``, whose flops legalization spread to
  26.8 x 9.2 um after the split.
- electrical: 0.363 ns at SS on 10 data pins (limit 0.32), the loads of
  one BUFx5 net spread over 62 x 46 um.

Power is 33.2 mW. The gate-level simulation passes from every start now
that the RTL checks wait for the first reset.

Own checks on the routed partition
----------------------------------

- Rule report (``make rules-sde_part``): 1,014 clock-layer violations,
  0 padding, 0 reserved-track. Of P9's 798, 377 were M4-M5 vias, 278 M4
  pieces, 62 M3-M4 vias and 54 M3 pieces on trunk nets, where the router
  leaves M5 and M6 for hops of 1 to 2 um.
- Routed targets (``make targets-sde_part``): SLVT 0% of 58,969 cells;
  utilization 60.1% padded, outside the 52 to 56% band.
- Scan shift (``make scan-shift-sde_part``) on the routed netlist: both
  chains of 5,125 flops flush, inverted as SDFH's QN makes them; PASS.
