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
target are still open.

The top is routed and has been through sign-off once, and it is not
signed off. Run T11 (`runs/top_route_6.rst`) took T9's global route on
the signed-off partition's views through 40 detailed-route iterations
(3 h 18 min) to 5 router violations at `u_part2`'s east edge, then fill,
GDS and `signoff run signoff/sde.toml`: SIGNOFF FAIL. Setup misses by
113.7 ps at SS on the crossbar's return data, from the bank-select
registers through a fan-out of about 100 (T9 had read -8.7 ps there on
global-route wires); hold misses by 15.8 ps at FF in func mode and by
787.5 ps in shift mode on the functional inputs of the stream-domain
synchronisers; the static drop is 7.4% (VDD) and 8.9% (VSS) against
1.5% at the decimator's column-sum SRAMs; 127 data pins exceed the slew
limit; the route's M3 short shows in LVS; one scan output's register has
0.55 ns of port skew in shift mode; two scan hops between clock domains
have no bound in func mode; 48 drc markers (M5 may not bend) lie at the
south edge. 19 checks pass, among them the bench, gate-level simulation,
equivalence, mutants, power (211.1 mW) and grid. The own checks on the routed top read a
core clock skew across the hierarchy of 172.8 ps at SS (109.5 ps at FF)
against 100 ps, and 1,546 clock-layer violations in its rule report; the
scan shift simulation passes on all ten chains, and SLVT share and the
channels between the copies meet their targets.

Run T12 (`runs/top_route_7.rst`) carries the fixes for most of those
misses and has reached global route: the crossbar's return select in
nine copies a port, four wires in every M6 group of the top's grid with
M7 and M8 twice as dense and a grid of their own for the column-sum
SRAMs (OpenROAD's own estimate on T11's placement: 1.38% and 1.48%),
the test clock mux hung from the core tree after the tree is built
(shifted flops 58 ps after the core registers at placement, against
850 ps), wide leaf nets split, the lockup latches' crossings bounded,
and scan chains by clock branch. Setup is +1.4 ps at SS and hold +2.2 ps
at FF after global route, with no overflow. Its detailed route has not
finished; none of these fixes has been through sign-off yet.

The RTL is frozen as of the commit that copies the crossbar's return
select (872a189), the last change the routed runs called for. Coverage
of lines and branches is 100% at both levels and runs in CI. A later
RTL change needs a reason from a report, a review finding or a failing
test.

The partition keeps the five-row scan order of its signed-off run. The
order by clock branch (`runs/part_stitch_probe_1.rst`) cut the hold
buffers after the tree from 5,327 to 1,712 and the area after the first
global-route round from 13,082 to 12,564 um2 on P13's placement, but its
second global-route round stopped on a crash of the incremental global
route (GRT-0228) over a badly routed clock net of `u_buffer`'s column
entries. It is a setting of the stitch (`PART_SCAN_ORDER`), and the
partition's figures below are P13's.

Partition figures are from run P13 (the commit that adds
`runs/part_eco_3.rst`) unless the table names P10; top figures are from
run T11 (flow at commit 4f2943b, record and sign-off figures in the
commit that adds `runs/top_route_6.rst`), T12 (flow at commit 4812a20,
`runs/top_route_7.rst`), T9 (`runs/top_route_4.rst`) and earlier top
runs where named; bench figures are from the bench at the commit that
adds coverage, and the bench, coverage and mutants pass on the frozen
RTL (872a189). Paths through the SRAMs rest on their
typical-only timing views, and the IR drop on the SRAMs' locked powers,
so every figure that includes them is an estimate. Each level's sign-off
report is under `build/signoff/LEVEL/` after
`signoff run signoff/LEVEL.toml`; the main figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Partition setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 909 ps | +4.9 ps in sign-off | P13 | met |
| Partition hold at FF | >= 0 | +0.6 ps in sign-off | P13 | met |
| Top setup at SS | WNS >= 0 at 909 ps | routed: -113.7 ps in sign-off (101 endpoints, crossbar return data), -116.8 ps in the own flat timing; +1.4 ps at global route (T12) | T11, T12 | open |
| Top hold at FF | >= 0 | routed: -15.8 ps in func mode (34 endpoints), -482.9 ps in shift mode (stream-domain synchronisers' D inputs; -787.5 ps at SS); +2.2 ps at global route (T12, func) | T11, T12 | open |
| Four passes | <= 56,000 core cycles | 46,009 (iteration_cycles); CYCLES register 45,970 | bench `+test=workload` | met |
| One pass | <= 14,000 core cycles | 11,491 (LANES = 5) | bench, CYCLES register | met |
| Partition utilization, padding counted | 54% | 52.4% placed (P10), 60.2% routed | P13 | open (hold buffers) |
| Partition size | about 26,000 cells | 46,698 synthesized | P10 | far above the estimate |
| Top size | about 18,000 cells, 36,000 ceiling | 42,841 synthesized | C4 | above the ceiling |
| SLVT share | <= 35% per level | 0% at both levels, routed | P13, T11 | met |
| Channels between partitions | <= 12 um | 10.080 and 10.008 um, routed | T11 | met |
| Core clock skew across levels | <= 100 ps | 172.8 ps at SS, 109.5 ps at FF, by the own check on both routed netlists with every copy's parasitics; the partition alone 98.4 ps | T11, P13 | open |
| Static IR drop | 1.0% partition, 1.5% top | partition 0.628%; top 7.38% VDD, 8.94% VSS at the column-sum SRAMs in sign-off, 1.38% and 1.48% by OpenROAD's own estimate with the new grid on T11's placement (estimates) | P13, T11 | met at partition, open at top |
| Rule report (own script) | zero violations | partition: 1,236 clock-layer, 0 padding, 0 reserved-track; top: 1,546 clock-layer, 0, 0 | P13, T11 | open |
| Scan shift simulation (own script) | every chain flushes | routed netlists: partition 2 chains of 5,125, top 10 chains (two lockup latches in chain 9), PASS | P13, T11 | met |
| Four-state simulation (own script) | no control output unknown after reset | PASS on the RTL | `make xcheck` | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI | met |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (27 checks pass); top SIGNOFF FAIL, 19 checks pass (slack, electrical, clocks, ir, lvs, routing, drc, constrained fail; structure and crossings pass once listed) | P13, T11 | met at partition, open at top |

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
fourteen, the top's detailed route on twelve and the rest on four, always at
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

- The top fails sign-off (run T11, `runs/top_route_6.rst`), each miss in
  `signoff/pending`. Run T12 (`runs/top_route_7.rst`) carries fixes for
  the crossbar's return select (nine copies a port), the shift-mode hold
  and port skew (the test clock mux hung after the tree), the static drop
  and the M5.AUX.3 markers (the grid), the clock slew of one wide leaf
  net (leaf nets split) and the unbounded scan hops (the lockup latches'
  crossings bounded); it has reached global route only. The top still has
  no repair after its detailed route, so the 127 slew misses and the
  func-mode hold of T11 have no fix in the flow: a probe of such a repair
  on T11 could not route incrementally within the machine's memory (the
  router swept the whole die and passed 26 GB at eight threads). T11's
  5 route violations at `u_part2`'s east edge (top M6 wires ending
  against the copy's obstruction, an M3 short in the crossbar read data)
  have no fix yet.
- The top's gated clock branches are balanced against its register tree
  on placement parasitics, and global routing moves them apart again:
  before T12's first repair, a crossbar bank gate's branch clocked 164 ps
  after its launch at FF, and T11's routed return path lost 112 ps to the
  same effect.
- Core clock skew across the hierarchy: 172.8 ps at SS and 109.5 ps at FF
  on the routed top with every copy's parasitics (own check), against
  100 ps. The top's registers come about 60 ps after the copies', and
  inside each copy the clock-gate branches' means spread over about 90 ps
  while each branch is tight. Padding the branches belongs in the first
  ECO round on the routed partition (`flow/common/branches.tcl`); padding
  at the tree stage does not help, since estimates there do not predict
  the routed latencies (`runs/part_cts_probe_1.rst`). The first probe
  route of a padded partition had left 67 pad buffers unlegalized; with
  that mended, the padded partition routed clean, but the reroute moved
  the branch means again (394.7 to 472.1 ps, registers over 90.8 ps
  against 98.4 ps), so padding before a whole reroute does not hold
  (`runs/part_stitch_probe_1.rst`).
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
- Partition utilization is 60.2% routed against 54% (P13), from about
  10,000 hold buffers, 6,561 of them on scan hops between clock-gate
  branches. The stitch can take one clock branch at a time
  (`PART_SCAN_ORDER = branches`); at global route that gave 62% against
  65% of the core in OpenROAD's measure. Before the partition takes that
  order, its second repair round must get past the crash of the
  incremental global route (GRT-0228) and the clock nets of `u_buffer`'s
  column entries, one of which that round's global route took on a long
  detour (`runs/part_stitch_probe_1.rst`). The detours come from the
  tree's non-default rule on trunks that cross the few free tracks over
  `u_r_plane.u_macro`; running the second round inside the first round's
  session avoided both the detour and the crash, but cost P13's own
  database 20 ps of setup (`runs/part_stitch_probe_2.rst`). The top's global route met a
  crash of the same family (GRT-0183) once the router dropped the tree's
  non-default rule on congested clock nets, and passed with the rule
  taken off beforehand.
- The partition is 1.8 times its cell estimate and the top 2.4 times
  (LANES = 5, the nearest to the estimate of LANES 5 to 8: 41,012 cells at 5,
  46,021 at 6, 51,469 at 7 at first synthesis). Nothing was padded or cut.
- The planted-fault targets of skew and flat timing fail as they must,
  but so do the clean top's checks, so at the top they show only that
  the checks can fail.
- The bench's runs take about 40 s against the 40 s budget on a loaded
  machine (51 s once in this round), and only the workload run has
  asynchronous clock edges; the others lock the stream and register
  clocks to core edges. One top mutant survivor (a rare rounding change in
  one lane) would need more frames than the budget allows
  (`runs/mutants_1.rst`).
- `tb/cells/ICGx1_ASAP7_75t_R.sv` is a behavioural clock-gate model for
  local simulation only; the sign-off tool brings its own.
