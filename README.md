# Oneonta-SDE

Oneonta-SDE is the scatter deconvolution engine of an indirect time-of-flight
depth SoC. It box-sums each 320x240 complex frame into a 64x48 coarse plane,
runs two to six passes of S(k+1) = K * (M - S(k)) with a rank-two separable
31-tap kernel, and streams the coarse scatter estimate back out so that the
ISP can subtract it. The design is closed on ASAP7 at 1.1 GHz as four copies
of one hardened partition `sde_part` under a top `sde`.

<img src="runs/sde_place.png" width="480" alt="Placed top level: four partition copies, eight shared banks in the hub, the notch at the northeast">

## Status

This is the trial netlist: full-size RTL, bench, constraints, and both levels
through placement. Nothing is signed off yet, and the RTL is not frozen.
Clock trees, scan stitching, routing, GDS and the whole `signoff run` come
next. Partition figures are from run P7 (commit 1f5e84e), top figures from
run T3 (the commit that adds its record; the picture is from run T2), bench figures from the bench at commit f7c641f;
the run records are in `runs/`. Timing at placement uses ideal clocks and
placement parasitics, and paths through the SRAMs rest on their
typical-only timing views, so those figures are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Partition setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 909 ps | +40.7 ps, TNS 0 (placed) | P7 | met at placement |
| Top setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 909 ps | +11.3 ps, TNS 0 (placed) | T3 | met at placement, little margin |
| Hold at SS and FF | >= 0 | top +30.6 ps at SS; FF not run | T3 | open |
| Four passes | <= 56,000 core cycles | 46,009 (iteration_cycles); CYCLES register 45,970 | bench `+test=workload` | met |
| One pass | <= 14,000 core cycles | 11,491 (LANES = 5) | bench, CYCLES register | met |
| Partition utilization, padding counted | 54% | 52.3% | P7 | open (growth allowance to re-measure) |
| Partition size | about 26,000 cells | 46,701 synthesized, 49,172 placed | P7 | far above the estimate |
| Top size | about 18,000 cells, 36,000 ceiling | 42,636 synthesized (T2), 43,723 placed (T3) | T2, T3 | above the ceiling |
| SLVT share | <= 35% per level | 0% (partition), no SLVT library loaded | P7 | met at placement |
| Channels between partitions | <= 12 um | 10.08 and 10.01 um | T2 floorplan | met |
| Core clock skew across levels | <= 100 ps | not measured, no clock tree | | open |
| Static IR drop | 1.0% partition, 1.5% top | not measured | | open |
| Rule report: clock layers, padding, reserved tracks | zero violations | not run, no routed database | | open |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels; early checks pass; the rest not run | CI | open |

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

The tools are the machine's `yosys`, `openroad`, `sta`, `verilator`, `klayout`
and `signoff`, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
read where it lies. `build/` holds every result; it can be a link to a cache
folder.

    make place-sde_part     # partition: synthesis, scan flops, floorplan, grid, placement
    make check-sde_part     # placement gate, SLVT share, floorplan and scan targets
    make synth-sde          # top synthesis with the partition as a black box
    make place-sde          # top: floorplan, grid, placement

## Testing

`bash .ci/run` is the test command. It runs `make ci` (`flow/ci.py`), which
runs, and counts as one line `ci: N passed, N failed`:

- `signoff run --only lock,design,bench,mutants` on the partition and
  `lock,design,mutants` on the top (the bench is the same for both levels);
- the partition flow through placement, the placement gate
  (`flow/checks/gate.tcl`: SDC objects that match nothing, unconstrained
  endpoints, illegal macros, supply pins off their nets) and the floorplan
  and scan target check;
- `signoff run --early` on the placed partition and on the synthesized top;
- the project's own checks on planted bad inputs, which must fail.

`signoff` is the project's sign-off command; only SIGNOFF PASS signs a level
off. Items that are not met yet stand in `signoff/pending` and
`tb/pending` with their figures.

## Open items

- Clock trees, scan stitching, routing, GDS, hand-off views and the whole
  `signoff run` at both levels have not been run. Nothing is signed off.
- The partition is 1.8 times its cell estimate and the top 2.4 times
  (LANES = 5, the nearest to the estimate of LANES 5 to 8: 41,012 cells at 5,
  46,021 at 6, 51,469 at 7 at first synthesis). Nothing was padded or cut.
  The outline grew from the first cut of 448 x 280 um to 544.5 x 340.3 um.
- The top has little timing margin: +11.3 ps in run T3, on the crossbar's
  request mux (the bank select of each request drives the 4:1 mux of all
  126 bits).
- Partition utilization placed at 52.3% against 54%.
- The bench's six runs take 38.5 to 45 s against the 40 s budget, and
  only the workload run has asynchronous clock edges; the others lock the
  stream and register clocks to core edges. The output FIFO sees each reset
  at two cycle offsets only, and a register reset is not swept over a FIFO
  crossing.
- Mutant survivors are listed with their reasons in `runs/mutants_1.rst`;
  one top survivor (a rare rounding change in one lane) is a real weakness
  of the bench, which would need more frames than its time budget allows.
- `tb/cells/ICGx1_ASAP7_75t_R.sv` is a behavioural clock-gate model for
  local simulation only; the sign-off tool brings its own.
- Not written yet: the scan shift simulation, the four-state simulation,
  flat timing across the hierarchy, the skew, channel and rule reports.
