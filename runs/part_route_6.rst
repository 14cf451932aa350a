P16: the partition with the kit's hold buffers
==============================================

P16 is P15's placement, scan stitch and clock tree with one change to
hold repair, built by ``make final-sde_part abstract-sde_part`` at eight
threads (ECO at fourteen) in a build folder of its own, beside the top's
T14 global route:

- every hold repair of the partition (tree, global-route, second-repair
  and ECO stages) goes through ``repair_hold`` in
  ``flow/common/hold.tcl``, which lets the resizer use the kit's hold
  buffers HB1xp67 and HB2xp67 for that repair only; the kit-wide
  dont_use list keeps every xp cell out otherwise;
- the tree stage repairs hold without margin on placement's parasitic
  estimate; the global-route stage repairs it again with its 5 ps margin
  on the routed guides.

Cause
-----

P15's padded utilization was 56.3% (8,725 um2 of padded cells over
15,488 um2), 0.3 points above the band. Its 2,498 hold instances were all
BUFx2 (0.0729 um2, 24.4 ps at SS at the smallest slew and load of the
kit's tables), 2,195 of them from the tree stage, which repaired hold
with a 5 ps margin on placement parasitics before the global-route stage
repaired it again on routed guides. 705 of the 2,498 were driven by
another hold buffer, so about a third of the repairs needed more than
one BUFx2. The resizer takes, among the buffers it may use, the one with
the most delay per area; the kit's HB2xp67 gives 35.8 ps on a BUFx2's
area and HB1xp67 22.5 ps on 80% of it.

Probes
------

The tree stage alone, on P15's stitched database at four threads:

=======  ======================  ===========  ============  ===========
Probe    hold cells, margin       inserted     design area   hold after
=======  ======================  ===========  ============  ===========
P15      BUFx2, 5 ps              2,195        12,550 um2    -5.7 ps
A        HB1xp67, 5 ps            1,880        12,499 um2    -5.0 ps
B        HB1/HB2xp67, 5 ps        1,476        12,497 um2    +0.9 ps
C        HB1/HB2xp67, 0 ps        948          12,459 um2    -5.1 ps
D        HB1 to HB3xp67, 5 ps     1,393        12,511 um2    +0.9 ps
=======  ======================  ===========  ============  ===========

Hold after is the stage's report in func mode at FF on placement
parasitics, after legalization. With HB3xp67 allowed the resizer took it
(50.7 ps on 1.2 times a BUFx2's area) and the area grew again, since most
repairs need less than one HB3xp67's delay. C was taken; its tree stage
at eight threads in P16 gave the same 948 buffers and 12,459 um2.

Stages
------

================  ===============  ============  ===================
Stage             setup / hold     hold cells    time
================  ===============  ============  ===================
tree              +17.9 / -5.1 ps  948           7 min
global route      +5.4 / +4.9 ps   265           1.5 min
second repair     +6.5 / +2.6 ps   9             1 min
detailed route    -                -             18 min, 18.3 GB
ECO               +13.1 / -0.2 ps  219           0.7 + 14 min, 21.5 GB
================  ===============  ============  ===================

Setup at SS and hold at FF in func mode, from each stage's own report.
The tree stage's five balancing rounds read the same branch means as
P15's and placed the same 357 pads. The detailed route went 9,357, 749,
367, 4, 0 violations. The ECO's first round found no slow data net and
did not route; the second added 219 hold buffers and routed every signal
net again with the clock's wires kept.

Sign-off
--------

``signoff run signoff/sde_part.toml --record`` on the result: SIGNOFF
PASS, 27 checks pass (lock not applicable in the second checkout that
held the build, where the locked limits were not found; frozen, antenna,
rebuilt, levels, faults and record not applicable), in 13 minutes beside
the top's global route.

=============================  ==================  ==================
Figure                         P16                 P15
=============================  ==================  ==================
setup at SS                    +8.1 ps             +26.4 ps
hold at FF                     +4.4 ps             +3.7 ps
clock skew, sign-off figure    52.9 ps             73.7 ps
static IR drop                 0.643%              0.639%
power (estimate)               33.03 mW            33.06 mW
utilization, padded            55.8%               56.3%
hold instances                 1,441               2,498
cells                          50,353              51,409
clock-layer violations         340                 333
scan shift                     PASS, 2 x 5,125     PASS, 2 x 5,125
SLVT share                     0%                  0%
=============================  ==================  ==================

Clock gates: sign-off's clock-pin check counts registers only. An own
probe on P16's final database and extraction at TT (the slew at each
ICG's clock pin, with the functional SDC) read at most 30.7 ps over
the 181 gates (``u_buffer.g_column_entry[11]``), against the 60 ps limit;
``u_merge_gate``, ``u_rd_gate`` and ``u_r_word_gate``, which read 138, 93
and 62 ps in P13, read 12.1, 12.0 and 12.2 ps.

Utilization (``make targets-sde_part``): 55.8%, 8,648 um2 of padded cells
over 15,488 um2, inside the band of 52 to 56%. The worst setup path runs
from ``g_lane[3].u_lane/acc_q[8]_reg`` to
``u_buffer.row_word[498]_reg/D``.

Open
----

- The clock skew of 52.9 ps is inside the partition's 60 ps budget, but
  the tree stage was the same as P15's, which read 73.7 ps: the
  difference arose in routing and the ECO, and was not traced to a
  cause. The own probe script of P15's record was not run on P16. One
  run does not show that the budget holds from build to build.
- The rule report still has 340 clock-layer violations, the detailed
  router's M2 to M4 jogs on gated branches' leaf nets.
- The top has not been built on P16's views; T14 runs on P15's.
