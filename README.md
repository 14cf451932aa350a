# Oneonta-SDE

Oneonta-SDE is the scatter deconvolution engine of an indirect time-of-flight
depth SoC. It box-sums each 320x240 complex frame into a 64x48 coarse plane,
runs two to six passes of S(k+1) = K * (M - S(k)) with a rank-two separable
31-tap kernel, and streams the coarse scatter estimate back out so that the
ISP can subtract it. The design is closed on ASAP7 at 1.1 GHz as four copies
of one hardened partition `sde_part` under a top `sde`.

<img src="runs/sde_part_final.png" width="360" alt="Routed partition: three SRAMs on the north edge with rows in the channels between them, M4 wiring, ports at the southeast corner">

## Status

This is the first full pass. The partition is routed to GDS and has had a
whole `signoff run`; the top has its clock tree and a global route with no
overflow, but repair after global routing did not finish and the top has
no detailed route, GDS or sign-off run yet. Nothing is signed off. The RTL
is not frozen.

Partition figures are from run P9 (the commit that adds
`runs/part_route_2.rst`), top figures from runs C4 and R2
(`runs/top_cts_1.rst`, `runs/top_route_1.rst`), bench figures from the
bench at the commit that adds coverage. Paths through the SRAMs rest on
their typical-only timing views, so every figure that includes them is an
estimate. The partition's own sign-off report is under
`build/signoff/sde_part/` after `signoff run signoff/sde_part.toml`; its
main figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Partition setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 909 ps | +16.2 ps in sign-off (+90.3 ps in the flow's own timing on the same extraction) | P9 | met |
| Partition hold at FF | >= 0 | -60.3 ps, 10 scan endpoints (sign-off) | P9 | open, ECO failed |
| Top setup at SS | WNS >= 0 at 909 ps | +10.4 ps after the tree (placement parasitics), -1018 ps on global-route wires before repair | C4, R2 | open |
| Top hold at FF | >= 0 | +0.9 ps after the tree, -91.8 ps on global-route wires | C4, R2 | open |
| Four passes | <= 56,000 core cycles | 46,009 (iteration_cycles); CYCLES register 45,970 | bench `+test=workload` | met |
| One pass | <= 14,000 core cycles | 11,491 (LANES = 5) | bench, CYCLES register | met |
| Partition utilization, padding counted | 54% | 52.4% placed, 59.0% routed | P9 | open (hold buffers) |
| Partition size | about 26,000 cells | 46,701 synthesized | P9 | far above the estimate |
| Top size | about 18,000 cells, 36,000 ceiling | 42,841 synthesized | C4 | above the ceiling |
| SLVT share | <= 35% per level | 0% (partition, routed) | P9 | met (partition) |
| Channels between partitions | <= 12 um | 10.08 um | top floorplan | met |
| Core clock skew across levels | <= 100 ps | 124 ps at SS on the top's tree with placement parasitics; not measured flat | C4 | open |
| Static IR drop | 1.0% partition, 1.5% top | partition VSS 0.68% (estimate), VDD not measurable (grid); top not run | P9 | open |
| Rule report (own script) | zero violations | partition: 798 clock-layer, 0 padding, 0 reserved-track | P9 | open |
| Scan shift simulation (own script) | every chain flushes | partition routed netlist: 2 chains of 5,125, PASS; top on stitched netlists: 10 chains, PASS | P9, S1 | met at partition |
| Four-state simulation (own script) | no control output unknown after reset | PASS on the RTL | `make xcheck` | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI | met |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF FAIL: 21 checks pass; gatesim, grid, ir, slack, clocks, electrical fail (`signoff/pending`); top not run past CI's checks | P9 | open |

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
    make final-sde_part       # scan stitch, clock tree, global route, second repair, detailed route, fill, GDS
    make abstract-sde_part    # LEF (from placement) and Liberty per corner (from the routed partition)
    make check-sde_part       # placement gate, SLVT share, floorplan and scan targets
    make synth-sde            # top synthesis with the partition as a black box
    make place-sde            # top: floorplan, grid, placement
    make grt-sde              # top: scan stitch, clock tree, global route (no detailed route yet)
    make scan-shift-sde_part  # own checks on routed results: scan-shift-sde, rules-LEVEL,
    make xcheck               # targets-LEVEL, skew, flat-timing and their planted targets

The partition's back end runs on eight threads and the rest on four, always
at those counts, so that results repeat.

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

- The top has no detailed route, GDS, extracted timing or sign-off run. On
  global-route wires its clock skew grows and hold breaks (-91.8 ps at FF),
  and repair after global routing, which reroutes the design for each hold
  buffer, did not finish. The clock must be balanced again on global-route
  wires before repair. Core clock skew on the top's tree is 124 ps at SS
  against 100 ps, mostly the column-sum SRAMs clocked 50 ps early.
- Partition hold misses at FF on 10 scan endpoints (-60.3 ps), on paths
  between neighbouring flops of different clock-gate branches. The hold ECO
  on the routed database failed (its incremental global route lacked guides
  for about 1,000 nets, `runs/part_route_2.rst`). Stitching by clock branch
  instead of by location alone would remove most of these paths and most of
  the partition's 7,100 hold buffers.
- Partition clock slew is 375 ps at 49 register clock pins of one
  `u_buffer.column_entry` branch (limit 60 ps at TT in the clocks check,
  320 ps in the electrical check).
- Partition grid: the sign-off grid check finds every VDD M1 and M2 rail
  unconnected, while VSS passes with the same via counts in the database.
  Not yet diagnosed. VDD's IR drop cannot be measured until it is fixed.
- Gate-level simulation fails in every run from a random start: an RTL
  assertion in `sde_output` fires in the first core cycle, before the
  synchronized core reset has acted. The assertion must wait for the first
  reset.
- Rule report: 798 clock-layer violations in the partition, short M2 to M4
  pieces and M4-M5 vias of clock-gate branch trunks that the router takes
  for pin access beyond the script's 1 um allowance. The global router puts
  every clock net, leaves too, on the trunk layers.
- Partition utilization is 59.0% routed against 54%, because of the hold
  buffers above. The outline of run P9 is the one that 54% implies at
  placement.
- The partition is 1.8 times its cell estimate and the top 2.4 times
  (LANES = 5, the nearest to the estimate of LANES 5 to 8: 41,012 cells at 5,
  46,021 at 6, 51,469 at 7 at first synthesis). Nothing was padded or cut.
- Not run: flat timing and skew across the hierarchy (they need the top's
  final netlist), the top's IR drop, and the planted-fault targets of skew,
  flat timing and the top's routed targets. The rule report's planted
  target passes on the routed partition (each count rises by one).
- The bench's runs take about 40 s against the 40 s budget on a loaded
  machine, and only the workload run has asynchronous clock edges; the
  others lock the stream and register clocks to core edges. One top mutant
  survivor (a rare rounding change in one lane) would need more frames than
  the budget allows (`runs/mutants_1.rst`).
- `tb/cells/ICGx1_ASAP7_75t_R.sv` is a behavioural clock-gate model for
  local simulation only; the sign-off tool brings its own.
