P13: the partition's ECO routed again from guides, and sign-off
================================================================

P13 is ``make eco-sde_part final-sde_part abstract-sde_part`` on P12's
routed database (``part_eco_2.rst``), at commits 7a805d3 to 617aa9b, and
then ``signoff run signoff/sde_part.toml --record``. The only change to
the ECO since P12: each round destroys the wires of every signal and
clock net after its edits and routes the whole partition again from the
guides of the round's own global route (``flow/common/eco.tcl``,
``destroy_all_wires``), instead of routing only the nets of the changed
cells, whose detailed route had stopped twice with DRT-1231 on pins it
had not touched. Both rounds ran alone on fourteen threads.

ECO rounds
----------

=========  ======================  =========================  ===========================  ==============
Round      Start (ECO session)     Edits                      Detailed route, violations   Time, memory
=========  ======================  =========================  ===========================  ==============
1          SS setup +10.2 ps,      225 clock leaf buffers     13,745, 1,643, 1,039, 19,    71 minutes,
           FF hold -5.3 ps         moved back to their        3, 3, 0                      24.9 GB
           (P12's routed SPEF)     loads, 9 slow-load
                                   buffers (234 cells)
2          SS setup +12.7 ps,      121 hold buffers (113      13,657, 1,584, 1,011, 18,    66 minutes,
           FF hold -11.4 ps        endpoints, margin 3 ps);   5, 5, 0                      25.1 GB
           (round 1's SPEF)        no setup repair needed
=========  ======================  =========================  ===========================  ==============

The start figures are the ECO session's own timing on the SPEF that
``extract.tcl`` wrote in a session of its own. Routing the whole
partition again moved hold by 6 ps between the rounds (-5.3 to -11.4 ps);
round 2's margin of 3 ps left +0.6 ps after its own reroute.

A probe on round 1's database at TT (``eco_1.odb`` with its SPEF) found
every register clock pin at 50 ps or less, against 250.3 ps in P10. Three
clock pins of clock gates stay slow: ``u_merge_gate.u_icg/CLK`` 138 ps,
``u_rd_gate.u_icg/CLK`` 93 ps and ``u_r_word_gate.u_icg/CLK`` 62 ps, all
on ``clknet_leaf_3_clk_core``, one BUFx8 that drives these three gates
and a delay buffer spread over 76 um. Sign-off's clock-pin slew check
counts the 10,250 registers and passes; these gate inputs are a weakness
of the tree stage that the ECO does not mend.

Final stage
-----------

``final.tcl`` now reads the extracted SPEF at both corners before its
reports. Before, the fast corner timed without wire delays and read hold
-33.3 ps (P10 and this run's first final stage) where sign-off read
-6.1 ps. With the SPEF at both corners the flow's own report reads setup
+4.9 ps at SS and hold +0.6 ps at FF, the figures of sign-off below. The
final database, the partition's three timing views and LEF repeated bit
for bit when the stage ran again.

Sign-off
--------

The first full run (``--record``) failed only on the three rows of
``signoff/pending`` that P10's misses had left (hold at FF, clock-pin
slew at TT, data slew at SS): nothing failed under them any more, and
sign-off asks for such rows to go. With the rows removed, the second
full run (``--record``, same inputs) ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sde_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The partition is signed off. Main figures, in ``signoff.csv``; the rest
from the run's report:

====================  ============  ============
Figure                P10           P13
====================  ============  ============
setup slack, SS       +10.2 ps      +4.9 ps
hold slack, FF        -6.1 ps       +0.6 ps
power                 33.15 mW      33.16 mW
cell area             8,851.08 um2  8,860.91 um2
wire length           359,756 um    360,102 um
IR drop               0.629%        0.628%
clock skew            not recorded  98.4 ps
clock latency, SS     not recorded  343.8 ps
====================  ============  ============

Setup at SS (+4.9 ps) and hold at FF (+0.6 ps) pass with little margin.
The report's core clock skew of 98.4 ps (``clock_skew_ns``), within the
partition alone, leaves almost nothing of the 100 ps that the
specification allows across the hierarchy; the project's own skew check
across the hierarchy needs the routed top and has not run.

Power and IR drop rest on the SRAMs' locked powers, and paths through the
SRAMs on their typical-only views, so these figures are estimates.

Own checks on the routed partition
----------------------------------

- Rule report (``make rules-sde_part``): 1,236 clock-layer violations
  (P10 1,014), 0 padding, 0 reserved-track. A probe of the guides shows
  the cause in the global route, not the detailed route: the guides of
  ``delaynet_26_clk_core``, a trunk net between clock buffers, carry a
  6.3 um M3 segment 13 um from any of its pins, while M5 and M6 are 20%
  used. 210 of the 573 trunk nets have at least one violation; the worst,
  ``clknet_leaf_3_clk_core`` and ``delaynet_26_clk_core``, have 71 and 57.
- Routed targets (``make targets-sde_part``): SLVT 0% of 59,099 cells;
  utilization 60.2% padded, outside the 52 to 56% band.
- Rule report's planted target (``make rules-planted-sde_part``): each
  count rises by one on the planted copy (clock-layer 1,236 to 1,237,
  padding 0 to 1, reserved-track 0 to 1).
- Scan shift (``make scan-shift-sde_part``) on the routed netlist: both
  chains of 5,125 flops flush, inverted as SDFH's QN makes them; PASS.
