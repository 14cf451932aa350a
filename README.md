# Oneonta-SDE

Oneonta-SDE is the scatter deconvolution engine of an indirect time-of-flight
depth SoC. It box-sums each 320x240 complex frame into a 64x48 coarse plane,
runs two to six passes of S(k+1) = K * (M - S(k)) with a rank-two separable
31-tap kernel, and streams the coarse scatter estimate back out so that the
ISP can subtract it. The design is closed on ASAP7 at 1.1 GHz as four copies
of one hardened partition `sde_part` under a top `sde`.

<img src="runs/sde_final.png" width="520" alt="Routed top T14 with ECO E4: the L-shaped die with the four partition copies, the eight crossbar banks in the hub, the two column-sum SRAMs at the south edge, the sequencer in the strip beside u_part2 and the empty notch at the northeast">

The picture is the routed top of run T14 after ECO E4, on the partition of run P15.

## Status

The partition is signed off (run P16) and the top is not (run T14 with
ECO E4 and flavour swaps E5). The figures below come from the commit that
adds E5's sign-off to `runs/top_route_10.rst` (top, run T14 with ECO E4
and swaps E5; partition, run P16 in `runs/part_route_6.rst`)
and from the runs each row names.

Partition, run P16 (`runs/part_route_6.rst`): the tree stage balances
the clock gates' branches with pad buffers (since P15), the ECO keeps
the clock's wires, and hold is repaired with the kit's hold buffers
HB1xp67 and HB2xp67, without margin at the tree stage.
`signoff run signoff/sde_part.toml --record` ends SIGNOFF PASS with 28
checks passing in the project folder, with the bench of commit dbe5992: setup +8.1 ps at SS, hold +4.4 ps at FF, clock skew
52.9 ps (P15 73.7 ps, same tree; the difference arose in routing and is
not traced), static drop 0.643% and 33.03 mW (estimates on the SRAMs'
locked powers). Its padded utilization is 55.8% by the own script
(P15 56.3%), inside the band, with 1,441 hold instances (P15 2,498). Its
rule report has 340 clock-layer violations. P16 was built in a second
checkout beside the top's run; the top has not been routed on P16's views.

Top, run T14 (`runs/top_route_10.rst`), on P15's views: only the
sequencer is fenced into the strip beside u_part2, so 1,464 nets cross the
neck between u_part2 and the notch (T13 2,481), and the detailed route
converged in 47 minutes. The ECO stage after the route (`make eco-sde`)
repairs slew, hold and setup on the routed wires and routes every signal
net again with the clock's wires kept. Its second form, ECO E4 (30 ps
setup margin, no gate cloning, slew repaired again after legalization,
M7 held off the copies' east and west edges during the route), left no
router violation on T14's route, where T14's own ECO had kept one short
at u_part2's east edge. `signoff run signoff/sde.toml` on E4's result,
in a second checkout, ends SIGNOFF FAIL with 20 checks passing; routing,
gatesim and levels now pass as well as drc, lvs, clocks, constrained and
ir, whose failures there came only from the older checkout's pending
rows. Left: setup -39.0 ps at SS on the bank-select fan-out, shift-mode
hold -248.1 ps and 5 slew misses. The ECO's repair times the nets that
its own buffers create with no wire; on E4's extracted wires, 33 cells on
the worst paths swapped from RVT to LVT (same footprint, no new route,
probe E5) took setup to +20.4 ps and cleared the slew misses, and E5's
sign-off passes setup and electrical. LVS and the routing check then
found one open net at a swapped buffer (`net6601`, with an M1
minimum-area marker at the driver that drc reports too), whose cause was
not traced; E5's sign-off passes 22 checks. The swaps are now
a flow stage after the ECO (`make eco-vt-sde`). Open: shift-mode hold and
the LVS open (`signoff/pending`). The gate-simulation
failure of T14's first sign-off was the bench's: leaving shift mode, the
scanned done flops show the chains' content until the register reset
acts, which Interface, section 2 now states.

Top, run T15 (`runs/top_route_11.rst`), on P16's views: each test clock
mux gets its own gate and each domain is hung 130 ps after the core
registers' mean, for the shift-mode hold miss. Its global route stopped
with overflow after the second repair; started again with a final whole
global route, it ended with no overflow at -74.0 ps setup and is kept.
T15 has not been routed.

The RTL is frozen as of commit 872a189. Coverage of lines and branches is
100% at both levels and runs in CI. Paths through the SRAMs rest on their
typical-only timing views and the IR drop and power on their locked
powers, so every figure that includes them is an estimate. Each level's
sign-off report is under `build/signoff/LEVEL/` after
`signoff run signoff/LEVEL.toml`; the main figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Partition setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 909 ps | +8.1 ps in sign-off | P16 | met |
| Partition hold at FF | >= 0 | +4.4 ps in sign-off | P16 | met |
| Top setup at SS | WNS >= 0 at 909 ps | met in sign-off after 33 RVT-to-LVT swaps (+20.4 ps by OpenSTA on the same wires), with one LVS open at a swapped buffer; -39.0 ps after ECO E4 alone (T14's own ECO -35.9 ps, T11 -113.7 ps) | T14 with E4 and E5 | met, LVS open |
| Top hold at FF | >= 0 | func mode met in sign-off (+5.8 ps at FF by the flow's report); shift mode -248.1 ps at SS (T11 -787.5 ps); flat timing -10.5 ps at SS across the copies' boundary (T14's own ECO) | T14 with E4 and E5 | open |
| Four passes | <= 56,000 core cycles | 46,009 (iteration_cycles) | bench `+test=workload` | met |
| One pass | <= 14,000 core cycles | 11,491 (LANES = 5) | bench, CYCLES register | met |
| Partition utilization, padding counted | 54%, band 52 to 56% | 55.8% routed (P15 56.3%) | P16 | met |
| Partition die area | <= 20,543 um2 | 20,542.6 um2 | P16 | met |
| Top die area (bounding box) | <= 166,961 um2 | 166,960 um2 | T14 | met |
| Partition size | about 26,000 cells | 46,698 synthesized | P14 | far above the estimate |
| Top size | about 18,000 cells, 36,000 ceiling | 42,869 synthesized | T14 | above the ceiling |
| SLVT share | <= 35% per level | 0% at both levels, routed | P16, T14 | met |
| Channels between partitions | <= 12 um | 10.080 and 10.008 um, routed | T14 | met |
| Core clock skew across levels | <= 100 ps | 150.5 ps at SS, 110.7 ps at FF (own check, T14 on P15's copies; T11 172.8 and 109.5 ps); the partition alone 52.9 ps in P16's sign-off against its 60 ps budget (P15 73.7 ps with the same tree) | T14, P16 | open |
| Static IR drop | 1.0% partition, 1.5% top | partition 0.643%; top 1.19% VDD, 1.46% VSS in sign-off (T11 7.38% and 8.94%), estimates | P16, T14 | met |
| Top router violations | zero | 0 after ECO E4 (T14's own ECO: one M6 short at u_part2's east edge) | T14 with E4 | met |
| Rule report (own script) | zero violations | partition 340 clock-layer, 0 padding, 0 reserved-track; top 1,459 clock-layer, 0, 0 | P16, T14 | open |
| Scan shift simulation (own script) | every chain flushes | partition 2 chains of 5,125, top 10 chains, PASS | P16, T14 | met |
| Four-state simulation (own script) | no control output unknown after reset | PASS on the RTL | `make xcheck` | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI | met |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks); top SIGNOFF FAIL: E4 20 checks pass, open slack and electrical; E5 SIGNOFF FAIL, 22 checks pass, setup +20.4 ps and electrical met, lvs, routing, drc and parasitics fail on one open net, shift hold open | P16, T14 with E4 and E5 | met at partition, open at top |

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
    make final-sde            # top: scan stitch, clock tree, global route, detailed route, ECO, fill, GDS
    make handoff              # hand-off views in build/handoff, read back; handoff-planted
    make scan-shift-sde_part  # own checks on routed results: scan-shift-sde, rules-LEVEL,
    make xcheck               # targets-LEVEL, skew, flat-timing and their planted targets
    make signoff              # everything above, both sign-off runs and a summary (build/release)

The partition's back end runs on eight threads, its ECO alone on
fourteen, the top's detailed route on twelve and the rest on four, always at
those counts, so that results repeat. The top's stages read the partition's views as make finds them;
runs T7 and T8 were made while the partition's own stages were current.
`make eco-sde_part` runs the partition's ECO on its routed database (two
rounds, each on a SPEF extracted in a session of its own; a round routes
every signal net again and keeps the clock's wires, and a round with
nothing to change does not route); fill and the views follow it. The
second round took 14 minutes and 22 GB at fourteen threads in P16 and
does not fit beside the top's detailed route. `make eco-sde` runs the
top's ECO on its routed database at twelve threads: slew, hold and setup
repair on a SPEF extracted in a session of its own, slew again after
legalization, then every signal net routed again with the clock's wires
kept (46 minutes and 30.5 GB in T14; E4 took 63 minutes and 27.0 GB at
eight threads). `make eco-vt-sde` then extracts the ECO's result and
swaps cells on the worst setup paths from RVT to LVT on those wires,
which needs no new placement or route (`flow/sde/eco_vt.tcl`); fill and
GDS follow it.

`make signoff` builds both levels to GDS, runs `signoff run` on each
level (`build/signoff/LEVEL`), the own checks of routed results and the
hand-off views, and writes `build/release/summary.txt`: the verdict and
time of each, and every stage's time and memory. It runs make with three
jobs, so that the partition's sign-off and checks run beside the top's
stages up to global route; the top's detailed route waits for them. It
fails unless both levels end SIGNOFF PASS and every check exits 0.
`SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`. No
full `make signoff` has been run yet; by the stage times of P16 and T14
it would take over five hours (see Open items).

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
  which must fail, the release summary among them.

`signoff` is the project's sign-off command; only SIGNOFF PASS signs a level
off. Items that are not met yet stand in `signoff/pending` with their figures;
rows whose key has no colon are the project's own checks.

## Open items

Each sign-off miss has a row in `signoff/pending`.

- The top is not signed off (T14 with ECO E4 and swaps E5). The ECO
  repairs to a 30 ps margin, but the nets that its own buffers create
  are timed with no wire, since the resizer holds no estimated
  parasitics after reading the SPEF, and E4 read -39.0 ps after its
  route. Setting an estimate source stopped the repair (RSZ-0074), and a
  repair without buffering on the extracted database stopped with
  RSZ-0074 or a segmentation fault. RVT-to-LVT swaps on the routed wires
  then met setup and slew in E5's sign-off, but one net
  (`net6601`, at the swapped `place6601`) is open in the layout, cause
  not traced; `flow/sde/eco_vt.tcl` swaps the same way. Hold misses by
  248.1 ps in shift mode (clk_reg registers into the register file, the
  register domain clocked 157 ps ahead of the core registers through a
  test gate shared with the stream domain); T15 gives each mux its own
  gate. The flat timing reads -10.5 ps of func-mode hold across the
  copies' boundary (T14's own ECO).
- T15, the top on P16's views, has a global route with no overflow at
  -74.0 ps setup (after a final whole route that the stage now runs;
  T14 -6.5 ps at the same stage) and is not routed.
- Core clock skew across the hierarchy: 150.5 ps at SS (T14; T11
  172.8 ps) against 100 ps. The specification's budget (section 11.1) gives the partition
  60 ps; P16 reads 52.9 ps in sign-off, P15 73.7 ps with the same tree
  (P14 100.4 ps), so one run does not show that the budget holds. P15's
  tails were a few branches whose long leaf wires the tree stage
  underestimates: the tree builder leaves 226 leaf buffers more than
  6 um from their registers. The top's registers came about 70 ps after
  the copies' mean in T11.
- Clock-layer violations: 340 in P16, from the detailed router's jogs on
  M2 to M4 outside the guides, which it does not hold to the clock layer
  range; 1,459 at the top (T14).
- `make signoff` has not been run from a clean checkout. The top's
  stages from floorplan to sign-off took about 3.9 hours in T14 (global
  route 78 minutes, detailed route 47, ECO 46, sign-off 33 at twelve
  cores), and T15's first global route ran 110 minutes before it stopped; with synthesis and the partition's stages ahead of the top's
  tree it would take over five hours by those times, against the six
  that a release build must fit in.
- The partition is 1.8 times its cell estimate and the top 2.4 times
  (LANES = 5, the nearest to the estimate of LANES 5 to 8: 41,012 cells
  at 5, 46,021 at 6, 51,469 at 7 at first synthesis). Nothing was padded
  or cut.
- The planted-fault targets of skew and flat timing fail as they must,
  but so do the clean top's checks, so at the top they show only that
  the checks can fail.
- The bench's reset runs now meet real crossings at the clocks' own
  periods (`runs/bench_resets_1.rst`) and found two behaviours that the
  Interface does not allow, kept as listed misses in `signoff/pending`:
  the input port takes 9 beats with ENABLE at 0 after a core reset, and
  a register reset shortly after an out_eof transfer drops that frame's
  done pulse. The RTL is frozen. Two runs with no clock locking now
  apply each reset, each pair and all three in every cycle of a register
  write and an input-FIFO transfer (`crossings`), and a core reset while
  done crosses (`frame_crossings`); resets are still not applied in every
  cycle of the output FIFO's and the done crossing, one drawn cycle a
  frame, and register reads are not swept under resets. The eight runs
  took 32.0 to 37.2 s against the 40 s budget (the six older ones 27.8 s,
  were 40.5 to 47.8 s).
- The hand-off views (`make handoff`, `make handoff-planted`) were built
  and read back on T11 and P13 only; they need final databases and are
  not part of CI.
- `tb/cells/ICGx1_ASAP7_75t_R.sv` is a behavioural clock-gate model for
  local simulation only; the sign-off tool brings its own.
