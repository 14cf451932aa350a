P2 to P5: log-depth adders and placement repair in the partition
================================================================

Runs P2 to P5 follow P1 (WNS -290 ps). LANES = 5 in all of them.

A lone lane through the first synthesis script showed a 28-cell MAJ/AO221
chain on the accumulator. The carry tree that Yosys built (30 generic gates
deep) was rebuilt into chains by two ABC steps: the pass inside ``synth``
(47 gates deep after it) and the final mapping script, which gave the same
netlist for delay targets of 50, 200, 454 and 909 ps. The inner pass was
dropped and ABC now maps with ``strash; &get -n; &nf -D 454; &put; topo;
stime -c; buffer -c; upsize -c; dnsize -c``, which keeps the tree.

Lone lane at SS without wires (slack in ps):

=============================  =====  ===========  ======  ======
Mapping                        Cells  Area (um2)   low_i   acc_i
=============================  =====  ===========  ======  ======
stock ABC script, Kogge-Stone  4,815  615          -132    -114
new script, Kogge-Stone        5,823  749          +62     +286
new script, Brent-Kung         4,486  627          +28     +57
new script, Sklansky           5,121  685          +38     +95
=============================  =====  ===========  ======  ======

====  =========================================================  =========  ========  ==================  ======
Run   Change                                                     WNS (ps)   TNS (ns)  Cells synth/placed  Util.
====  =========================================================  =========  ========  ==================  ======
P2    new ABC mapping, Kogge-Stone carry trees                   -70.7      -8.68     56,054 / 61,160     n/a
P3    plus ``repair_timing -setup`` after global placement       -3.1       -0.01     56,054 / 61,298     56.1%
P4    Brent-Kung carry trees in place of Kogge-Stone             -41.1      -1.11     48,737 / 54,521     56.9%
P5    one coefficient register per component in each lane,       -37.3      -0.50     48,891 / 55,137     54.1%
      outline growth allowance 1.055, ``global_connect``
====  =========================================================  =========  ========  ==================  ======

Kogge-Stone placed 34 ps better than Brent-Kung but cost 7,300 cells and
took the partition above its 52,000-cell ceiling, so P4 and P5 keep
Brent-Kung. In P5 the timing repair took the design from -83.9 to -35.8 ps
(3,199 cells resized, 2,797 of them Vt swaps, 289 buffers), and stopped with
RSZ-0062. The worst path leaves a coefficient register straight into the
Booth encoder::

    74.3 v g_lane[2].u_lane/coef_for_i[2]_reg/QN (SDFHx1_ASAP7_75t_L)
   127.2 v g_lane[2].u_lane/_7034_/Y (XNOR2x1_ASAP7_75t_L)
   ...    eleven XOR/XNOR levels of Booth rows and compression, then the carry tree
   878.8 ^ g_lane[2].u_lane/low_i[29]_reg/D (SDFHx1_ASAP7_75t_L)
   -37.3   slack (VIOLATED)

The accumulate loop, the rounding into the result buffers and the SRAM
read into R = sat(M - S) close at placement since P2. The outline is now
sized with a growth allowance of 1.055, measured in P4 (placed padded area
8,652 um2 over the synthesized 8,202 um2), and P5 placed at 54.1% on a
139.32 x 168.48 um outline. ``make check-sde_part`` passes in both modes.

After the lane change the engine harness (14 cases) and the five bench runs
passed; the bench also passed through ``signoff run --only bench`` with the
crossbar change that followed.

Open: -37 ps leaves no margin for the clock tree and routing. Splitting the
multiply into compression and final-add stages is the next fix. SLVT is
not loaded in the flow, so repair swapped only to LVT.
