# Oneonta-SDE

Oneonta-SDE is the scatter deconvolution engine of an indirect time-of-flight
depth SoC. It box-sums each 320x240 complex frame into a 64x48 coarse plane,
runs two to six passes of S(k+1) = K * (M - S(k)) with a rank-two separable
31-tap kernel, and streams the coarse scatter estimate back out so that the
ISP can subtract it. The design is closed on ASAP7 at 1.1 GHz as four copies
of one hardened partition `sde_part` under a top `sde`.

<img src="runs/sde_part_final.png" width="360" alt="Routed partition: three SRAMs on the north edge with rows in the channels between them, M4 wiring, ports at the southeast corner">

## Status

This is the first full pass. The partition is signed off: run P13's
`signoff run signoff/sde_part.toml` ends SIGNOFF PASS (27 checks pass,
the rest not applicable), after an ECO of two rounds on the routed
partition, each of which routes the whole partition again from its
guides (`runs/part_eco_3.rst`). Its own rule report and utilization
target are still open. The top is not routed yet: run T9 placed it on
the signed-off partition's views and globally routed it with no overflow
(-8.7 ps at SS on one crossbar return path from an SRAM, an estimate on
typical-only SRAM views, and +6.4 ps hold at FF; `runs/top_route_4.rst`),
and its detailed route, T10, was stopped after 4 h 14 min at its 46th
iteration with 6 violations left at `u_part2`'s east edge
(`runs/top_route_5.rst`). The top therefore has no GDS or sign-off run
beyond CI's checks.

Core clock skew across the hierarchy is open and large: the own skew
check, run on T9's global-route netlist with P13's routed copies (top
wires without parasitics), reads 178.8 ps at SS against 100 ps. Inside
the partition, the spread between clock-gate branches is 98.5 ps while
each branch's own registers lie within a few ps; padding the branches on
P13's routed parasitics brings their means within 17 ps (620 to 687
buffers, before new routing; a probe route of the padded partition did
not converge, stopped at about 380 violations), which the next partition
ECO is to take up (`runs/part_cts_probe_1.rst`). The RTL is not frozen: whether
the crossbar return select needs a pipeline stage is decided on the
routed top.

Partition figures are from run P13 (the commit that adds
`runs/part_eco_3.rst`) unless the table names P10, top figures from runs T9 and T10 (`runs/top_route_4.rst`,
`runs/top_route_5.rst`, commit that adds the latter), T8 (`runs/top_route_3.rst`)
and T5 to T7 (`runs/top_route_2.rst`), bench figures from the bench at the
commit that adds coverage. Paths through the SRAMs rest on their
typical-only timing views, and the IR drop on the SRAMs' locked powers, so
every figure that includes them is an estimate. The partition's sign-off
report is under `build/signoff/sde_part/` after
`signoff run signoff/sde_part.toml`; its main figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Partition setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 909 ps | +4.9 ps in sign-off | P13 | met |
| Partition hold at FF | >= 0 | +0.6 ps in sign-off | P13 | met |
| Top setup at SS | WNS >= 0 at 909 ps | on P13's views: -19.0 ps after the tree, -8.7 ps after two repair rounds on global-route wires (T9); on P10's views +5.0 ps (T8) | T9, T8 | open |
| Top hold at FF | >= 0 | on P13's views: +2.1 ps after the tree, +6.4 ps after repair at global route (T9) | T9 | not measured on a routed top |
| Four passes | <= 56,000 core cycles | 46,009 (iteration_cycles); CYCLES register 45,970 | bench `+test=workload` | met |
| One pass | <= 14,000 core cycles | 11,491 (LANES = 5) | bench, CYCLES register | met |
| Partition utilization, padding counted | 54% | 52.4% placed (P10), 60.2% routed | P13 | open (hold buffers) |
| Partition size | about 26,000 cells | 46,698 synthesized | P10 | far above the estimate |
| Top size | about 18,000 cells, 36,000 ceiling | 42,841 synthesized | C4 | above the ceiling |
| SLVT share | <= 35% per level | 0% (partition, routed) | P13 | met (partition) |
| Channels between partitions | <= 12 um | 10.08 um | top floorplan | met |
| Core clock skew across levels | <= 100 ps | 178.8 ps at SS by the own check on T9's global-route netlist (top wires without parasitics) with P13's routed copies; the partition alone 98.4 ps | T9, P13 | open |
| Static IR drop | 1.0% partition, 1.5% top | partition 0.628% (estimate); top not run | P13 | met at partition |
| Rule report (own script) | zero violations | partition: 1,236 clock-layer, 0 padding, 0 reserved-track | P13 | open |
| Scan shift simulation (own script) | every chain flushes | partition routed netlist: 2 chains of 5,125, PASS; top on stitched netlists: 10 chains, PASS | P13, S1 | met at partition |
| Four-state simulation (own script) | no control output unknown after reset | PASS on the RTL | `make xcheck` | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI | met |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (27 checks pass); top not routed (T10 stopped with 6 router violations), no sign-off run past CI's checks | P13, T10 | met at partition, open at top |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench, SRAM models, a local clock-gate model |
| `model/` | bit-exact Python reference model |
| `tests/cases/` | cases the project writes: stored expected outputs and planted bad inputs for own checks |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by level and mode, own checks, CI driver |
| `signoff/` | sign-off configuration of each level, the locked limits, pending items |
| `designs/` | design descriptions read by the sign-off tool |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and layout pictures |

## Building

The tools are the machine's `yosys`, `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and `signoff`, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, read where it lies. `build/` holds every
result; it can be a link to a cache folder. Stages rerun when the content
of their inputs changes, never on a date alone.

    make place-sde_part       # partition: synthesis, scan flops, floorplan, grid, placement
    make final-sde_part       # scan stitch, clock tree, global route, second repair, detailed route, ECO, fill, GDS
    make abstract-sde_part    # LEF (from placement) and Liberty per corner (from the routed partition)
    make check-sde_part       # placement gate, SLVT share, floorplan and scan targets
    make synth-sde            # top synthesis with the partition as a black box
    make place-sde            # top: floorplan, grid, placement
    make final-sde            # top: scan stitch, clock tree, global route, detailed route, fill, GDS
    make scan-shift-sde_part  # own checks on routed results: scan-shift-sde, rules-LEVEL,
    make xcheck               # targets-LEVEL, skew, flat-timing and their planted targets

The partition's back end runs on eight threads, its ECO alone on
fourteen, the top's detailed route on ten and the rest on four, always at
those counts, so that results repeat. The top's stages read the partition's views as make finds them;
runs T7 and T8 were made while the partition's own stages were current.
`make eco-sde_part` runs the partition's ECO on its routed database (two
rounds, each on a SPEF extracted in a session of its own, each routing
the whole partition again from its guides); fill and the views follow
it. Each round's detailed route takes about 70 minutes and 25 GB at
fourteen threads and does not fit beside the top's.

## Testing

`bash .ci/run` is the test command. It runs `make ci` (`flow/ci.py`), which
runs, and counts as one line `ci: N passed, N failed`:

- `signoff run --only lock,design,bench,mutants,coverage` on the partition
  and `lock,design,mutants,coverage` on the top (the bench is the same for
  both levels);
- the four-state simulation (`make xcheck`) and its planted failure;
- the partition flow through placement, the placement gate
  (`flow/checks/gate.tcl`: SDC objects that match nothing, unconstrained
  endpoints, illegal macros, supply pins off their nets) and the floorplan
  and scan target check;
- `signoff run --early` on the placed partition and on the synthesized top;
- the project's own checks on planted bad inputs and on missing inputs,
  which must fail.

`signoff` is the project's sign-off command; only SIGNOFF PASS signs a level
off. Items that are not met yet stand in `signoff/pending` with their figures;
rows whose key has no colon are the project's own checks.

## Open items

- The top is not routed. T10's detailed route (twelve threads, from
  T9's global route) fell from 23,762 violations to 6 by its 40th
  iteration and then held there; it was stopped at its 46th iteration
  after 4 h 14 min, with no database saved. The 6 violations sit at
  `u_part2`'s east edge: top M6 wires ending against the copy's M6
  obstruction (a short and end-of-line keep-out) and M3 shorts in the
  crossbar's read-data wiring beside it. Next: a top-level M6 blockage of
  a few tracks along each copy's edge, judged at global route, and a
  route that carries a dirty result on to fill and sign-off rather than
  running out the session (`runs/top_route_5.rst`).
- Core clock skew across the hierarchy: 178.8 ps at SS (own check, T9's
  global-route netlist with P13's routed copies, no top wire
  parasitics) against 100 ps. Inside the partition the clock-gate
  branches' means spread over 90 ps while each branch is tight; padding
  at the tree stage does not help, since estimates there do not predict
  the routed latencies (correlation 0.07 over 222 branches), so the
  padding (`flow/common/branches.tcl`) belongs in the first ECO round on
  the routed partition. At the top, the 2,914 registers without a clock
  gate spread over 75.7 ps on their own (`runs/part_cts_probe_1.rst`).
- The partition's sign-off margins are small: setup +4.9 ps at SS and
  hold +0.6 ps at FF (run P13). Routing the whole partition again in each
  ECO round moved hold by about 6 ps, so any later change to the
  partition needs its own ECO rounds and a new sign-off run.
- Three clock-gate clock pins in the partition see slow edges at TT (138,
  93 and 62 ps on `u_merge_gate`, `u_rd_gate` and `u_r_word_gate`), all on
  one BUFx8 leaf net that spreads over 76 um. Sign-off's clock-pin check
  counts the 10,250 registers and passes; the tree stage should give these
  gates buffers of their own.
- Rule report: 1,236 clock-layer violations in the partition (run P13).
  The global route's own guides put parts of trunk nets on M3 and M4
  (a 6.3 um M3 segment 13 um from any pin of `delaynet_26_clk_core`)
  while M5 and M6 are 20% used, so the clock layer range that the flow
  sets is not held there; 210 of the 573 trunk nets have a violation.
- Partition utilization is 60.2% routed against 54%, from about 6,000
  hold buffers, most of them on scan paths between neighbouring flops.
  Stitching by clock branch instead of by location alone would remove
  most of these paths.
- The partition is 1.8 times its cell estimate and the top 2.4 times
  (LANES = 5, the nearest to the estimate of LANES 5 to 8: 41,012 cells at 5,
  46,021 at 6, 51,469 at 7 at first synthesis). Nothing was padded or cut.
- Not run: flat timing and skew across the hierarchy (they need the top's
  final netlist), the top's IR drop, rule report, routed targets and scan
  shift on its routed netlist, and the planted-fault targets of skew, flat
  timing and the top's routed targets. The rule report's planted target
  passes on P13's routed partition (each count rises by one).
- The bench's runs take about 40 s against the 40 s budget on a loaded
  machine (51 s once in this round), and only the workload run has
  asynchronous clock edges; the others lock the stream and register
  clocks to core edges. One top mutant survivor (a rare rounding change in
  one lane) would need more frames than the budget allows
  (`runs/mutants_1.rst`).
- `tb/cells/ICGx1_ASAP7_75t_R.sv` is a behavioural clock-gate model for
  local simulation only; the sign-off tool brings its own.
