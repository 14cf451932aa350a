# Oneonta-SDE

Oneonta-SDE is the scatter deconvolution engine of an indirect time-of-flight
depth SoC. It box-sums each 320x240 complex frame into a 64x48 coarse plane,
runs two to six passes of S(k+1) = K * (M - S(k)) with a rank-two separable
31-tap kernel, and streams the coarse scatter estimate back out so that the
ISP can subtract it. The design is closed on ASAP7 at 1.1 GHz as four copies
of one hardened partition `sde_part` under a top `sde`.

<img src="runs/sde_final.png" width="520" alt="Routed top T16 after its ECO, marker repair and flavour swaps: the L-shaped die with the four partition copies, the eight crossbar banks in the hub, the two column-sum SRAMs at the south edge, the sequencer in the strip beside u_part2 and the empty notch at the northeast">

The picture is the routed top of run T16 after its ECO, marker repair and flavour swaps, on the partition of run P16.

## Status

The partition is signed off (run P16) and the top is not (run T16, SIGNOFF
FAIL with 26 checks passing: setup -29.7 ps at SS, shift hold -0.21 ps
at SS, one pin over the slew limit). The figures below come from the
commit that adds T16's sign-off to `runs/top_route_12.rst` (top, run T16;
partition, run P16 in `runs/part_route_6.rst`) and from the runs each row
names. T16 was built with the flow of commit a8bde4f; commit 2713512,
which sets the cell padding in the shift-mode hold session, has not run.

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
rule report has 340 clock-layer violations.

Top, run T16 (`runs/top_route_12.rst`), on P16's views: the tree
balances the copies on their measured mean latency (311.5 ps) and puts a
BUFx12f beside each copy's clock pin, and the global-route stage ends with
a third repair on the whole route's wires (-47.1 ps, no overflow, 29
minutes). The detailed route ended with no violation (59 minutes). The
shift-mode hold session took shift hold from -85.9 to +12.0 ps at SS
(204 cells). The ECO now repairs before its whole global route (its
first T16 attempt, with the route before the repair, timed hold on the
global route's estimates and stopped with RSZ-0060): +30.2 ps setup at
SS and +10.0 ps hold at FF on the routed wires; its reroute of every
signal net took setup to -82.3 ps and left 2 shorts beside bank 0 (103
minutes). The new marker repair stage routed the three signal nets of
those shorts again among every other net's wires (19 minutes, 0 left),
and 28 RVT-to-LVT swaps brought setup to -29.7 ps.
`signoff run signoff/sde.toml --record` ends SIGNOFF FAIL with 26 checks
passing (routing, lvs, drc, gatesim 16 of 16, crossings, ir, power,
clocks and equiv among them). Open: slack (setup -29.7 ps at SS on 24
crossbar return endpoints whose capture flop clocks 111.5 ps ahead of
its launch flop; shift hold -0.21 ps at SS and -0.08 ps at FF, one
endpoint each; func hold met) and electrical (one pin, 358.1 ps of slew
at SS). Own checks on T16: skew 113.2 ps at SS and 62.9 ps at FF (T15
130.2 and 81.0 ps), flat func hold -0.5 ps at FF across the copies'
boundary (T15 -7.9 ps inside u_part0), 1,265 clock-layer and 20 padding
violations in the rule report.

Top, run T15 (`runs/top_route_11.rst`), the run before: SIGNOFF FAIL with
23 checks passing, setup -6.0 ps at SS after 19 swaps, shift hold -93.0
ps at SS, one M5 short beside bank 0 (routing and lvs), two slew pins.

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
| Top setup at SS | WNS >= 0 at 909 ps | -29.7 ps in sign-off on 24 endpoints after 28 RVT-to-LVT swaps (-82.3 ps after the ECO's reroute, +30.2 ps repaired before it); T15 -6.0 ps; T14 with E4 and E5 met it in sign-off with a hand-made list that opened one net | T16 | open |
| Top hold at FF | >= 0 | func mode met in sign-off (+5.7 ps at FF); shift mode -0.21 ps at SS and -0.08 ps at FF, one endpoint each (T15 -93.0 ps, T14 -248.1 ps, T11 -787.5 ps) | T16 | open |
| Four passes | <= 56,000 core cycles | 46,009 (iteration_cycles) | bench `+test=workload` | met |
| One pass | <= 14,000 core cycles | 11,491 (LANES = 5) | bench, CYCLES register | met |
| Partition utilization, padding counted | 54%, band 52 to 56% | 55.8% routed (P15 56.3%) | P16 | met |
| Partition die area | <= 20,543 um2 | 20,542.6 um2 | P16 | met |
| Top die area (bounding box) | <= 166,961 um2 | 166,960 um2 | T16 | met |
| Partition size | about 26,000 cells | 46,698 synthesized | P14 | far above the estimate |
| Top size | about 18,000 cells, 36,000 ceiling | 42,869 synthesized | T14 | above the ceiling |
| SLVT share | <= 35% per level | 0% at both levels, routed (top 13,832 LVT of 52,229 cells) | P16, T16 | met |
| Channels between partitions | <= 12 um | 10.080 and 10.008 um, routed | T16 | met |
| Core clock skew across levels | <= 100 ps | 113.2 ps at SS, 62.9 ps at FF (own check, T16 on P16's copies; T15 130.2 and 81.0 ps); the top's own registers span 713.9 to 809.5 ps at SS; the partition alone 52.9 ps in P16's sign-off against its 60 ps budget | T16, P16 | open |
| Static IR drop | 1.0% partition, 1.5% top | partition 0.643%; top 1.37% VDD, 1.48% VSS in sign-off (T15 the same), estimates; VSS within 0.1 points of the limit | P16, T16 | met, thin |
| Top router violations | zero | 0 in sign-off after the marker repair stage (the ECO's reroute left 2 shorts; T15 1) | T16 | met |
| Rule report (own script) | zero violations | partition 340 clock-layer, 0 padding, 0 reserved-track; top 1,265 clock-layer, 20 padding (hold buffers of the shift-mode session, fixed in the flow, not yet run), 0 reserved-track (T15 1,395, 0, 0) | P16, T16 | open |
| Scan shift simulation (own script) | every chain flushes | partition 2 chains of 5,125, top 10 chains, PASS | P16, T16 | met |
| Four-state simulation (own script) | no control output unknown after reset | PASS on the RTL | `make xcheck` | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI | met |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks); top SIGNOFF FAIL, 26 checks pass, failed electrical (one slew pin), open slack | P16, T16 | met at partition, open at top |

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
top's ECO on its routed database at twelve threads: shift-mode hold
repair in a session with the shift constraints, then slew, hold and setup
repair on a SPEF extracted in a session of its own, a whole global route,
slew again after legalization, then every signal net routed again with
the clock's wires kept (46 minutes and 30.5 GB in T14; E4 took 63 minutes
and 27.0 GB at eight threads). `make eco-fix-sde` routes again only the
signal nets named in the ECO route's last markers, among the wires of
every other net (`flow/sde/eco_fix.tcl`). `make eco-vt-sde` then extracts that result and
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

- The top is not signed off (T16). Its ECO repairs to a 30 ps margin,
  but the nets that its own buffers create are timed with no wire, since
  the resizer holds no estimated parasitics after reading the SPEF, and
  the reroute of every signal net takes back more than the margin (T16:
  +30.2 to -82.3 ps; T15: +30.1 to -58.8 ps). The flavour swaps recover
  part of it on the same wires (T16: -29.7 ps, T15: -6.0 ps). The worst
  paths are crossbar return paths whose capture flop the tree clocks
  111.5 ps ahead of the launch flop.
- Shift-mode hold: the session before the ECO left +12.0 ps at SS, and
  the ECO's reroute took it to -0.21 ps at SS and -0.08 ps at FF on one
  endpoint each (T16). No shift-mode hold check follows the reroute yet.
- The ECO's reroute ends with a few shorts beside bank 0's pins, where
  signal pins crowd under a clock trunk whose wires it keeps (T15 1, T16
  2). The marker repair stage (`flow/sde/eco_fix.tcl`) removed T16's two
  in 19 minutes; its first iteration still walks the whole die.
- Slew at `_53148_/A2` (358.1 ps at SS in T16), which the swap stage
  cannot mend by flavour.
- Static drop at the top: VSS reads 1.48% in T15 and T16 against 1.5% (VDD
  1.37%), within 0.1 points of the limit. The worst VSS nodes are the
  two column-sum SRAMs' pins (10.4 and 9.9 mV at (162.8, 20.0) and
  (162.8, 28.2) um), which already have M5 pairs every 1.08 um and M6
  groups of their own; the grid there has not been strengthened further.
  The SRAMs' currents rest on their locked powers, so these are
  estimates.
- Core clock skew across the hierarchy: 113.2 ps at SS and 62.9 ps at FF
  (T16; T15 130.2 and 81.0 ps) against 100 ps. With the copies balanced
  on their mean and a buffer at each copy's pin, the copies' register
  means lie 729.3 to 762.5 ps and the top's own registers span 713.9 to
  809.5 ps, with crossbar bank write-data registers early and grants,
  register file and frame control late; that spread now sets the skew.
  The specification's budget (section 11.1) gives the partition 60 ps;
  P16 reads 52.9 ps in sign-off, P15 73.7 ps with the same tree.
- Flat timing (own check, T16): func hold -0.5 ps at FF across the
  copies' boundary (u_part3 into the crossbar's request stage), where
  sign-off with the copies' Liberty views passes (+5.7 ps); the misses
  inside u_part0 and u_part3 of T15 are gone.
- Clock-layer violations: 340 in P16, from the detailed router's jogs on
  M2 to M4 outside the guides, which it does not hold to the clock layer
  range; 1,265 at the top (T16; T15 1,395). T16 also has 20 padding
  violations from the shift-mode session's hold buffers, fixed in the
  flow since (commit 2713512) and not yet run. On T15's route 1,389 shapes
  on 905 trunk nets: 553 vias from M5 to M6 and 492 M5 wires (1,455 um,
  most of them jogs under 10 um), and the rest M2 to M4 pieces; the
  detailed router takes M5 for short jogs of M6-M7 trunks.
- `make signoff` has not been run from a clean checkout. The top's
  stages took about 8 (tree), 29 (global route), 59 (detailed route),
  103 (ECO), 19 (marker repair), 2 (swaps) and 3 minutes (final and GDS)
  in T16, and its sign-off 47 minutes at eleven jobs.
  With synthesis and the partition's stages ahead of the top's tree it
  would still take over five hours by those times, against the six that
  a release build must fit in.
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
