P14: the partition with its clock trunks held on M5 and M6
===========================================================

P14 is ``make build/sde_part/route.odb``, then ``make final-sde_part
abstract-sde_part`` and ``signoff run signoff/sde_part.toml --record``, at
commits a530a0c and da349c3 on P13's placement. Against P13 it changes
three things, each from run K1 (``part_clock_layer_probe_1.rst``):

- the global route and both repair rounds take the tree's double-spacing
  rule off and keep no spare capacity on M5 and M6, so that trunk nets keep
  to their layers and do not detour over ``u_r_plane.u_macro``;
- the ECO's global routes use the same settings;
- scan chains go by clock branch (``PART_SCAN_ORDER = branches``), whose
  second repair round had stopped on GRT-0228 under the old settings.

The abstract also blocks the three unreserved M6 edge tracks and gives the
timing model the kit's 320 ps slew limit. The back end ran at eight
threads and the ECO at fourteen, as pinned.

Stages
------

=====================  ==================  ==================  =============
Stage                  P14                 P13                 P14 time
=====================  ==================  ==================  =============
tree, after repair     +2.1 / +0.2 ps      +1.1 / -0.8 ps      7 min
  hold buffers         1,712               5,327
global route round 1   +5.7 / +5.0 ps      -150.2 / -20.0 ps   2 min (47)
  hold buffers added   141                 73
  design area          12,498 um2, 62%     13,082 um2, 65%
global route round 2   +7.1 / +4.0 ps      -5.6 / +3.0 ps      2 min (27)
  hold buffers added   5                   not recorded
detailed route         0 violations after  0 after 7 (P12's    29 min
                       7 iterations        route, 98 min)      18.7 GB
ECO round 1 start      +18.5 / -2.8 ps     +10.2 / -5.3 ps     19 min
ECO round 2 start      +22.4 / -14.0 ps    +12.7 / -11.4 ps    21 min
final stage            +14.6 / +2.0 ps     +4.9 / +0.6 ps
  design area          12,507 um2, 62%     not recorded
=====================  ==================  ==================  =============

Setup at SS / hold at FF in each stage's own timing: estimated parasitics
up to the detailed route, extracted ones from there. P13's tree and global
route figures are S2's strip-order baseline, which reproduced P13; P13
routed nothing of its own, and its route figures are P12's
(``part_eco_2.rst``).

The detailed route went 9,480, 948, 417, 6, 3, 3, 0; each ECO round's
route 9,232 (round 2: 9,191), then about 900, 480, 5 (3) and 0, at 22.4 and
21.7 GB. The two global-route rounds took 2 minutes each against P12's 47 and
27 (in brackets), the detailed route 29 minutes against P12's 98, and the ECO rounds 19 and 21 minutes against 71 and 66.

The final database holds 1,971 instances named ``hold*``, against 9,899
in P13.

Clock nets
----------

The rule report (``flow/checks/rule_report.tcl``) on the detailed route's
database, before the ECO, counts 266 clock-layer violations on 573 trunk
nets with 12,617.6 um of wire, against P13's 1,236. K1 found that about
seven in ten of P13's violations were the detailed router's own M4 jogs
outside the guides, which this change does not address.

The spread of clk_core latency over the partition's 10,253 registers and
SRAMs, midway between early and late, on the detailed route's extraction
(a probe script in the manner of the own skew check, partition alone):
84.5 ps at SS and 49.0 ps at FF, against 98.4 ps at SS on P13's final
database by the same script, which equals sign-off's figure for P13.

The ECO rounds route the whole partition again, clock nets included, and
the final database reads 672 clock-layer violations (0 padding, 0
reserved-track) and a sign-off clock skew of 100.4 ps: the clock network
moved again in the two reroutes, as K1 expected of a route from fresh
guides.

Sign-off and own checks
-----------------------

``signoff run signoff/sde_part.toml --record``: SIGNOFF PASS, 28 checks
pass (frozen, antenna, rebuilt, levels, faults and record not applicable),
in 23 minutes, with the bench as it stood in the working tree.

=============================  ==================  ==================
Figure                         P14                 P13
=============================  ==================  ==================
setup at SS                    +15.1 ps            +4.9 ps
hold at FF                     +2.0 ps             +0.6 ps
clock skew (sign-off figure)   100.4 ps            98.4 ps
static IR drop                 0.625%              0.628%
power (estimate)               32.46 mW            33.16 mW
cell area                      8,197.3 um2         8,860.9 um2
wire length                    317,843 um          360,100 um
die area (goal 20,543 um2)     20,543 um2          20,543 um2
utilization, padded            55.9%               60.2%
hold instances                 1,971               9,899
clock-layer violations         672                 1,236
scan shift                     PASS, 2 x 5,125     PASS, 2 x 5,125
SLVT share                     0%                  0%
=============================  ==================  ==================

Utilization is the own script's figure (8,660 um2 of padded cells over
15,488 um2, ``make targets-sde_part``), inside the specification's band of
52 to 56%. IR drop and power rest on the SRAMs' locked powers and the paths
through the SRAMs on their typical-only views, so those figures are
estimates.

Open: the clock-layer violations (672, from the detailed router's jogs and
the ECO's reroutes), the clock skew, which is now the partition's own
share of the hierarchy's 100 ps (the specification's budget gives it
60 ps), and an ECO that reroutes only the nets it touched. The top has not
been rebuilt on P14's views.
