P15: the partition with its gated branches balanced at the tree
================================================================

P15 is P14's placement and scan stitch with two changes to the back end,
built by ``make final-sde_part abstract-sde_part`` at eight threads (ECO at
fourteen) in a build folder of its own, since the top's T13 was being built
on P14's views at the same time:

- the tree stage balances the clock gates' branches (commit 5517fc4,
  ``balance_gated_branches`` in ``flow/common/clock.tcl``), and hangs the
  SRAMs from a feed buffer 10 ps ahead of the registers' mean instead of
  30 ps;
- the ECO keeps the clock's wires, no longer moves clock leaf buffers and
  skips a round with nothing to change (commit 500e8bc, from probes E1 and
  E2 in ``part_eco_probe_1.rst``); its hold margin is 6 ps (commit
  300c5c6, see below).

Diagnosis
---------

On P14's detailed route the 183 branches (181 clock gates, the registers
with no gate above them, the SRAMs) had mean latencies from 322.9 to
397.6 ps at SS, while the registers behind one gate spread over 5.0 ps
(median) and 17.7 ps at most. The spread comes from the tree above the
gates. The tree builder gives every branch the same number of levels,
but its delay buffers differ by 16 to 30 ps each and the subtrees below
the gates differ with their sinks' span (47 to 85 ps). The gate cell
(all ICGx1), its position (2.5 um from its sinks' centre, median) and its
load (42 to 140 registers) explain little. With the trunks now routed on
the layers they are estimated on (P14), branch means at the tree stage
correlate with the routed ones at 0.87 at SS (P13: 0.07), and at 0.94
from the global route.

Fix
---

After the tree is built and its wide leaf nets split, every branch whose
mean at SS lies more than 9 ps (about half a BUFx2) below the latest
branch gets a BUFx2 ahead of its gate's clock pin, one a round, for at
most six rounds; registers without a gate are padded between their leaf
buffer and themselves. The target stays the latest branch's mean before
padding. The SRAMs' long clock wire goes on a feed buffer beside the
chosen tree net, so that it is a trunk net on M5 and M6, and the SRAMs
sit at the early edge of the window.

::

    clock: round 1, 222 branches, means 319.2 to 396.3 ps at SS, 175.3 to 221.9 ps at FF, target 396.3 ps
    clock: round 5, 222 branches, means 387.5 to 404.8 ps at SS, 211.8 to 227.6 ps at FF, target 396.3 ps
    clock: 357 buffers pad the branches of clk_core

Stages
------

================  =================  =================  ================
Stage             spread SS / FF     setup / hold       time
================  =================  =================  ================
tree              39.0 / 24.6 ps     -7.6 / -5.7 ps     7 min
global route      46.4 / 27.6 ps     +5.0 / +5.0 ps     1 min
second repair     53.6 / 31.7 ps     +6.4 / +3.2 ps     1 min
detailed route    77.9 / 43.6 ps     -                  17 min, 18.4 GB
ECO, final        80.6 / 43.8 ps     +26.4 / +4.1 ps    1 + 18 min, 23.8 GB
================  =================  =================  ================

The spreads up to the second repair were measured on a probe run of the
same flow on the same databases at the same thread count; the routed ones
on P15's own extraction, by the probe script of P14's record. P14 read
84.1, 84.7, 84.3, 84.5 and 100.4 ps at SS at the same stages. From the 1st
to the 99th percentile the routed spread is 41.7 ps at SS (P14 72.5 ps)
and 25.3 ps at FF (38.9 ps).

The detailed route went 9,601, 908, 440, 8, 3, 3, 0 violations. The ECO's
first round found no slow data net and did not route. Its second round
added 242 cells and routed every signal net again with the clock's 2,102
nets kept.

The tails of the routed window are a few branches that drift from their
estimate: ``u_r_plane``'s SRAM clock arrives at 360.7 ps against 386.6 ps
estimated at the tree, and the registers behind
``u_buffer.g_column_entry[2]`` are the latest at 438.6 ps. The column
entries' leaf buffers are among the 226 that the tree builder leaves more
than 6 um from their registers (31.5 um for ``g_column_entry[5]``), whose
long leaf wires the tree stage underestimates.

Sign-off
--------

The first ECO repaired hold to 3 ps, as before. Its second round then
routed the signal nets again and sign-off read -1.3 ps of hold at FF on
one endpoint, from ``scan_in[0]`` to ``u_window.chain[4159]_reg/SI``
(SIGNOFF FAIL, slack only). With a 6 ps margin the round added 242 cells
(104 before), and the final stage read +26.4 / +4.1 ps.

``signoff run signoff/sde_part.toml -j 3 --record`` on that result:
SIGNOFF PASS, 27 checks pass (lock not applicable in the second checkout
that held the build, where the locked limits were not found; frozen,
antenna, rebuilt, levels, faults and record not applicable), in 48
minutes beside the top's detailed route.

=============================  ==================  ==================
Figure                         P15                 P14
=============================  ==================  ==================
setup at SS                    +26.4 ps            +15.1 ps
hold at FF                     +3.7 ps             +2.0 ps
clock skew, sign-off figure    73.7 ps             100.4 ps
clock spread, own probe, SS    80.6 ps             not measured
clock spread, own probe, FF    43.8 ps             not measured
static IR drop                 0.639%              0.625%
power (estimate)               33.06 mW            32.46 mW
utilization, padded            56.3%               55.9%
hold instances                 2,498               1,971
clock-layer violations         333                 672
scan shift                     PASS, 2 x 5,125     PASS, 2 x 5,125
SLVT share                     0%                  0%
=============================  ==================  ==================

Probe L1: leaf buffers moved before balancing
---------------------------------------------

A probe on P15's stitched database moved the 230 leaf buffers that lay
more than 6 um from their registers' centre onto it, right after the tree
was built and before the balancing, and ran the tree, global-route and
second-repair stages at eight threads. The balancing's first round read
the same branch means as P15's (319.2 to 396.3 ps at SS), since the
placement estimate gives about the same wire either way, and it placed
352 pads. At the second repair, by the branch script of the probe runs
(global-route parasitics), the spread read 76.9 ps at SS and 37.1 ps at
FF against P15's 53.6 and 31.7 ps, with setup +5.6 ps and hold +4.4 ps.
The move was not taken into the flow. Nothing of L1 was routed.

Open
----

- The spread is 73.7 ps in sign-off (80.6 ps by the probe script, which
  takes every sink's latency midway between early and late) against the
  60 ps that the specification's budget gives the partition. Moving the
  far leaf buffers before balancing made the estimate worse (L1); the
  balancing has to see the routed leaf wires. A probe that balanced on a
  global route inside the tree stage read 88.4 ps at the second repair,
  with 553 pads, so that is not the way either.
- Padded utilization is 56.3% (8,725 um2 over 15,488 um2), above the band
  of 52 to 56%: 357 pad buffers, 3 feed buffers and 527 more hold
  instances than P14. The row in ``signoff/pending`` is open again.
- The top has not been built on P15's views.
