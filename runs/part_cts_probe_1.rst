Clock skew across the hierarchy: first reading and branch-balancing probes
==========================================================================

Probes on the databases of P13 (the signed-off partition) and T9 (the top
at global route), run beside T10's detailed route at three threads. No
stage of the flow was changed by them; the procedure they tried is kept in
``flow/common/branches.tcl``, which no stage sources yet.

First reading across the hierarchy
----------------------------------

``flow/checks/clock_skew.tcl`` (the own skew check) was run at SS on T9's
global-route netlist (written from ``grt.odb``) with P13's routed netlist
and SPEF for each of the four copies. The top's own nets had no parasitics
(a SPEF with one net stood in), so the top's figures are optimistic; the
partitions' are routed and extracted.

=====================  =======  ========  =========  ========
Group                  Sinks    Min ps    Mean ps    Max ps
=====================  =======  ========  =========  ========
top SRAMs              10       407.4     475.6      514.3
top registers          8,658    422.0     488.5      546.6
u_part0 registers      10,250   375.8     415.7      474.3
u_part1 registers      10,250   396.8     436.7      495.3
u_part2 registers      10,250   375.8     415.7      474.3
u_part3 registers      10,250   367.7     407.6      466.2
=====================  =======  ========  =========  ========

49,680 sinks, latency 367.7 to 546.6 ps: skew 178.8 ps against the
100 ps limit (check result FAIL). Two causes, each large enough alone:

- Inside the partition the registers spread over 98.5 ps (375.8 to
  474.3 ps in u_part0). Grouped by the clock gate above them (170 gates
  and the ungated registers), the registers behind one gate lie within
  4.6 ps of each other (median; 28.6 ps at most), while the gates' means
  run from 380.1 to 470.6 ps. The spread is between gated branches, which
  the tree builder balances only by their number of levels.
- At the top, the 2,914 registers with no clock gate above them spread
  from 470.9 to 546.6 ps, and one gate's 126 registers from 422.0 to
  477.0 ps, before any top wire parasitics.

Padding the branches after the tree
-----------------------------------

``balance_clock_branches`` pads each branch (the registers behind one gate,
or on one leaf net where no gate lies above them) with BUFx2 buffers in
front of the gate's clock pin or between the leaf net and its registers,
one a round, up to the latest branch's mean at SS less 10 ps. Two faults
were found and mended on the way: a target that followed the latest
branch rose by about 9 ps a round, as padded branches overshot it (the
target is now fixed at the first round's latest branch); and a list of
pin names with escaped brackets, handed to ``insert_buffer``, came out
escaped twice, so that 400 buffers were made without loads (RSZ-3015;
the loads are now the timer's pin objects, and the procedure stops if a
buffer does not take its loads).

On a copy of P13's stitched database, the partition's tree stage with the
padding after the tree and the leaf-net split:

- In the session, with the tree's clock wire estimate (M5): branch means
  319.2 to 396.3 ps before, 386.4 to 404.2 ps after five rounds, 342
  buffers.
- The saved stage measured afresh on placement parasitics with the signal
  wire estimate, as the earlier P13 tree stage was: registers 376.5 to
  463.3 ps at SS (86.8 ps; P13's tree stage 332.7 to 408.8 ps, 76.1 ps),
  61.5 ps at FF (P13 53.7 ps).
- Hold repair after it inserted 6,063 buffers for 4,939 endpoints (P13's
  tree stage: 5,327 for 3,763).

The branch means estimated at P13's tree stage and the routed ones from the
flat reading above were compared branch by branch: correlation 0.07 over
222 branches, with routed less estimated ranging from 18.5 to 112.6 ps
(P13's first ECO round moved 225 leaf buffers back to their loads in
between). Latencies estimated at the tree stage therefore do not say
which branches come out late after routing, and padding there is not
worth its buffers.

Next
----

The padding has to be measured on extracted parasitics: in the first ECO
round on the routed partition, which already reads the routed SPEF and
routes the whole partition again from new guides. A probe on P13's final
database with its SPEF read at both corners and the partition's own SDC
(latency from the partition's clock pin, so about 70 ps below the flat
figures) ran the procedure without new estimates (``estimate`` 0):

- Branch means 306.4 to 399.0 ps at SS before (225 branches, the three
  SRAMs among them), 389.0 to 406.2 ps after six rounds, 687 buffers
  (about 40 um2 of BUFx2).
- The new buffers' own wires carry no parasitics in this reading. The
  probe then legalized the 620 buffers of its own run (the count differs
  from 687 because scan enable was left free there, as in the ECO),
  destroyed every wire and routed the whole partition again from new
  guides at fourteen threads, as the ECO rounds do. Unlike P13's rounds,
  which reached 0 violations in seven iterations, this route fell to
  about 350 violations by its fifth iteration and stayed between 344 and
  623 up to its 54th, after 77 minutes; it was stopped there with no
  database written, so the routed skew after padding is not known. Why
  it did not converge was not looked into (the marker report is written
  only at the end); the 620 buffers placed beside their clock gates are
  the first suspect.

If a routed result keeps the branches near these means, the partition's register
spread would fall from 98.5 ps to about the 17 ps between branch means
plus the spread inside the widest branch.
