# Oneonta-SDE

Oneonta-SDE is the scatter deconvolution engine of an indirect time-of-flight
depth SoC. It box-sums each 320x240 complex frame into a 64x48 coarse plane,
runs two to six passes of S(k+1) = K * (M - S(k)) with a rank-two separable
31-tap kernel, and streams the coarse scatter estimate back out so that the
ISP can subtract it. The design is closed on ASAP7 at 1.1 GHz as four copies
of one hardened partition `sde_part` under a top `sde`.

<img src="runs/sde_final.png" width="520" alt="Routed top T23 after its ECO, flavour swaps, clock jogs on M7 and flat-view hold buffers: the L-shaped die with the four partition copies, the eight crossbar banks in the hub, the two column-sum SRAMs at the south edge, the sequencer in the strip beside u_part2 and the empty notch at the northeast">

The picture is the routed top of run T23 on the partition of run P17
(`runs/sde_route.png` is T17 before its ECO).

## Status

The partition is signed off (run P17, at SS) and the top is not. Run T23
(`runs/top_route_17.rst`) is T21's layout taken on from its flavour
swaps by a new stage that moves the clock trunks' M5 jogs between M6
tracks, and their M5 drops that run past a pin's access window, to M7
where they are 2 um long or less (`flow/sde/clock_jogs.py`: 130 jogs and
38 drops on 93 nets), followed by the flat-view hold step, which puts a
buffer in front of each top flop that the flat view finds short across
the copies' boundary (`flow/sde/flat_hold.tcl`,
`flow/sde/eco_flat_hold.tcl`). T21 is T20's layout with that hold step
(`runs/top_route_16.rst`), and T20 T19's with the shift-mode swaps
(`runs/top_route_15.rst`). T23's full
sign-off ends SIGNOFF OPEN with 29 checks passing, frozen, crossings,
parasitics, drc and lvs among them: timing is met in both modes at SS, TT
and FF (func setup +12.2 ps at SS, func hold +8.0 ps at FF, shift hold
+12.2, +15.6 and +3.0 ps at SS, TT and FF). The one open check is the
top's static drop at SS (1.596% on VDD, 1.654% on VSS against 1.5%),
listed in `signoff/pending`. Flat timing, an own check, meets hold in
both modes at SS and FF. The rule report finds 973
clock-layer violations at the top (T21 1,434). The figures below come
from the commit that records T23's sign-off and from the runs each row
names.

Partition, run P17 (`runs/part_route_7.rst`): P16's flow built again
from an empty build folder, with every stage repeating P16's figures.
`signoff run signoff/sde_part.toml --record` ends SIGNOFF PASS with 28
checks passing in the project folder, with the testbench of commit
29f96b2: setup +8.1 ps at SS, hold +4.4 ps at FF, clock skew 52.9 ps
(P16's sign-off), static drop at SS 0.641% on VDD and 0.635% on VSS
(4.04 and 4.00 mV against the partition's 6.3 mV) and 31.13 mW at SS
(estimates on the SRAMs' locked powers). Its padded utilization is 55.8%
by the own script, inside the band. Its rule report has 340 clock-layer
violations.

Top, run T16 (`runs/top_route_12.rst`), an earlier top sign-off: SIGNOFF
FAIL with 26 checks passing (routing, lvs, drc, gatesim, crossings, ir,
power, clocks and equiv among them). Open there: slack (setup -29.7 ps
at SS on 24 crossbar return endpoints whose capture flop clocks 111.5 ps
ahead of its launch flop, after the ECO's reroute took its repaired
+30.2 ps to -82.3 ps and 28 RVT-to-LVT swaps; shift hold -0.21 ps at SS
and -0.08 ps at FF, one endpoint each) and electrical (one pin, 358.1 ps
of slew at SS). Its static drop, 1.37% VDD and 1.48% VSS, was judged at
the typical corner (0.7 V), not at SS. Own checks on T16: skew 113.2 ps
at SS and 62.9 ps at FF, flat func hold -0.5 ps at FF across the copies'
boundary, 1,265 clock-layer and 20 padding violations in the rule report.

The RTL is frozen as of commit 29f96b2 (the done crossing). Coverage of lines and branches is
100% at both levels and runs in CI. Paths through the SRAMs rest on their
typical-only timing views and the IR drop and power on their locked
powers, so every figure that includes them is an estimate. Each level's
sign-off report is under `build/signoff/LEVEL/` after
`signoff run signoff/LEVEL.toml`; the main figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Partition setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 909 ps | +8.1 ps in sign-off | P17 | met |
| Partition hold at FF | >= 0 | +4.4 ps in sign-off | P17 | met |
| Top setup at SS | WNS >= 0 at 909 ps | +12.2 ps in sign-off after 14 swaps (T21 +12.3 ps on bank 4's read into u_xbar.return_data[222]_reg; -39.4 ps after the ECO's reroute) | T23 | met |
| Top hold at FF | >= 0 | func +8.0 ps at FF in sign-off; shift +12.2 ps at SS, +15.6 ps at TT, +3.0 ps at FF in sign-off after 28 shift-mode swaps (T22, with clock jogs of every length: -8.3 ps at FF; T21 +3.6 ps) | T23 | met |
| Flat timing across the hierarchy (own script) | setup and hold met at SS and FF in both modes | func setup +8.2 ps at SS; hold +8.4 ps at SS and +4.4 ps at FF in func, +8.4 and +3.0 ps in shift, after 3 flat-view hold buffers (T20: -0.9 ps at SS in both modes) | T23 | met |
| Four passes | <= 56,000 core cycles | 46,009 (iteration_cycles) | bench `+test=workload` | met |
| One pass | <= 14,000 core cycles | 11,491 (LANES = 5) | bench, CYCLES register | met |
| Partition utilization, padding counted | 54%, band 52 to 56% | 55.8% routed (P15 56.3%) | P16 | met |
| Partition die area | <= 20,543 um2 | 20,542.6 um2 | P16 | met |
| Top die area (bounding box) | <= 166,961 um2 | 166,960 um2 | T16 | met |
| Partition size | about 26,000 cells | 46,698 synthesized | P14 | far above the estimate |
| Top size | about 18,000 cells, 36,000 ceiling | 42,869 synthesized | T14 | above the ceiling |
| SLVT share | <= 35% per level | 0% at both levels, routed (top 13,720 LVT of 52,187 cells) | P16, T23 | met |
| Channels between partitions | <= 12 um | 10.080 and 10.008 um, routed | T16 | met |
| Core clock skew across levels | <= 100 ps | 80.0 ps at SS, 51.0 ps at FF (own check, T23 on P17's copies; T21 80.1 and 51.0 ps); the partition alone 52.9 ps in sign-off against its 60 ps budget | T23, P17 | met |
| Static IR drop at SS | 1.0% partition (6.3 mV), 1.5% top (9.45 mV) | partition 0.641% VDD, 0.635% VSS (4.04 and 4.00 mV); top 1.596% VDD (10.1 mV at u_part3) and 1.654% VSS (10.4 mV at a column-sum SRAM); estimates | P17, T23 | met at partition, missed at top |
| Top router violations | zero | 0 in sign-off (T16's ECO reroute left 2 shorts, which the marker repair stage removes) | T23 | met |
| Rule report (own script) | zero violations | partition 340 clock-layer, 0 padding, 0 reserved-track; top 973 clock-layer, 0 padding, 0 reserved-track on T23 (T21 1,434, 0, 0; T16 1,265, 20, 0) | P16, T23 | open |
| Scan shift simulation (own script) | every chain flushes | partition 2 chains of 5,125 (P17); top 10 chains, chains 8 and 9 of 4,712 flops each with the reset synchronizers' retiming flops, PASS (T23) | P17, T23 | met |
| Four-state simulation (own script) | no control output unknown after reset | PASS on the RTL | `make xcheck` | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI on ece2024 | met |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks) at SS; top SIGNOFF OPEN on T23, 29 checks pass, open ir (T22: SIGNOFF FAIL, 26 pass: slack and parasitics failed after clock jogs of every length, and mutants was stopped from outside) | P17, T23 | met at partition, open at top |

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
    make final-sde            # top: scan stitch, clock tree, global route, detailed route, ECO, clock jogs, fill, GDS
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
which needs no new placement or route (`flow/sde/eco_vt.tcl`), and
then swaps cells on shift-mode hold paths back to RVT
(`flow/sde/eco_shift_vt.tcl`). `make clock-jogs-sde` then moves the
clock trunks' M5 jogs between M6 tracks, and their M5 drops that run past
a pin's access window, to M7 by editing their wires where the spacings
allow, if they are 2 um long or less (`flow/sde/clock_jogs.py`), fails on any marker that the edit adds
to what the detailed router's checker finds before it
(`flow/sde/clock_jogs_check.tcl`), extracts the result and fails if an
edited net's parasitics fall into parts (`flow/sde/clock_jogs_rc.py`;
11 minutes at four threads on T23, each checker run taking 26 GB). Both checks were seen to fail on bad
inputs on T22's result: `make clock-jogs-planted` lays a signal net's M7
piece over a trunk's M7 wire and the marker check fails on it (13
markers added), and the parasitics check fails on T22's SPEF, where two
edited nets were in two parts. Neither runs in CI, which has no routed
database. `make flat-hold-sde` times the paths across the
copies' boundary flat in both modes at SS and FF, on the clock jogs'
extraction
(`flow/sde/flat_hold.tcl`, about 3 minutes for the four runs side by
side) and puts a buffer in front of each top pin below 5 ps, routing
only the changed nets (`flow/sde/eco_flat_hold.tcl`, 18 minutes and 27 GB on T20
with one retry after DRT-1231); fill and GDS follow it.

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

- The top is not signed off (T23: ir open). Its ECO repairs to a 30 ps
  margin, but the nets that its own buffers create are timed with no
  wire, since the resizer holds no estimated parasitics after reading the
  SPEF, and the reroute of every signal net takes back more than the
  margin (T19: +17.3 to -39.4 ps; T17: +2.3 to -39.3 ps). The swap stage
  recovers it by RVT-to-LVT swaps on the routed wires (T19: 13 swaps,
  +12.3 ps in sign-off), and then recovers shift hold by LVT-to-RVT swaps
  (T20: 28 swaps, shift hold at FF from -4.0 to +3.6 ps). Shift hold at FF
  has 3.6 ps of margin.
- The repair before the ECO stops short of its 10 ps margin at FF (T19:
  +4.8 ps, RSZ-0064, 490 endpoints with the gated registers timed); at
  20 ps it changed over 6,000 cells on T17's route and still missed.
- The post-route scan-order and shift-hold stage (`flow/sde/eco_hold.tcl`,
  `flow/sde/eco_hold_route.tcl`, `make eco-hold-sde`) is no longer needed:
  the stitch orders first stages and the session before the ECO times the
  gated registers. It stays in the tree outside the build and CI, and runs
  as at commit 54d9dd7 on T17's database, where its route held 90 markers.
- The ECO's reroute ended with 0 violations on T17; T15 and T16 left 1
  and 2 shorts beside bank 0's pins, which the marker repair stage
  (`flow/sde/eco_fix.tcl`) removes.
- Static drop at the top at SS misses the top's 9.45 mV share: 1.596%
  on VDD (10.1 mV at u_part3) and 1.654% on VSS (10.4 mV at the column-sum
  SRAM u_decim.u_colsum_i) in T17's sign-off, and the same in T18 to
  T23, whose grid is T17's. T17 gave those SRAMs M5
  pairs every 0.54 um in place of 1.08 um (commit 9a684c6), and the VSS
  node read the same 10.4 mV as T16 at 0.7 V, so the M5 pairs do not set
  the drop there. T17's current files show where the drop lies: the
  check takes each copy's current into the centre of each of its 156 M6
  VDD pin lines, 2.4 to 3.0 um of 32 nm M6 from the top's nearest V6
  (about 5 mV of the 10.1 mV by estimate), and each column-sum SRAM's
  current into the centre of its M4 supply lines, about 5 mV above the
  cells around it, of which the V4 cut at a line's centre takes 2.2 mV.
  An M7 strap pair on each copy's centre line is the next attempt for
  VDD and needs a new layout from the power grid on
  (`runs/top_route_13.rst`). The SRAMs' currents rest on their locked
  powers, so these are estimates.
- Only the flat-view stage after the swaps times the paths across the
  copies' boundary as the flat check does, and only for hold. The top's
  other repairs read them through the copies' Liberty views, whose
  single delay per arc put u_part3/xb_wdata[20] 27 ps later than the
  copies' netlist does early at SS. Flat setup across the boundary is met
  (T23: +18.4 ps at SS), but no stage repairs it flat.
- Clock-layer violations: 340 in P16, from the detailed router's jogs on
  M2 to M4 outside the guides, which it does not hold to the clock layer
  range. At the top 973 on T23 (T21 1,434, T16 1,265), on 219 of 925 trunk
  nets: 324 M5 pieces, 319 M5-M6 and 105 M4-M5 vias, and 225 pieces and
  vias on M2 to M4. The detailed
  router keeps the trunks on M6 for horizontal runs and takes M5 for
  vertical ones and M2 to M5 for pin access, whatever its guides or layer
  ranges (three attempts on T20, `runs/top_route_16.rst`; the last,
  `flow/sde/eco_clock_layers.tcl`, stays outside the build and runs as at
  commit 71f0d4c). The clock-jog stage moves the short M5 pieces to M7
  after the route. It leaves pieces longer than 2 um (84 on T23),
  because it runs after the last timing repair and a long piece on M7
  changes its trunk's delay (T22, which moved all 221: shift hold at FF
  -8.3 ps); pieces that another wire of the net joins (133); pieces with
  no free M7 track within four pitches or no free M6 track in the pin's
  window (106); and pin access on M2 to M4 longer than the rule's 1 um.
  Moving the long pieces belongs before the ECO's hold repair, which
  means a new route of the top. No padding violations at the top on T18
  to T23 (T16 20).
- `make signoff` has not been run end to end. P17 and T17 were built
  from an empty build folder with `make final-sde_part abstract-sde_part`
  and `make final-sde`: the partition took 70 minutes to its views, and
  the top's placement, tree and global route 15, 10 and 50 minutes
  beside the partition's sign-off (T16: 8 and 29 minutes for the last
  two). With T16's route and ECO times (59 and 103 minutes) and a top
  sign-off of about 47 minutes, a full build still takes over five
  hours, against the six that a release build must fit in.
- The partition is 1.8 times its cell estimate and the top 2.4 times
  (LANES = 5, the nearest to the estimate of LANES 5 to 8: 41,012 cells
  at 5, 46,021 at 6, 51,469 at 7 at first synthesis). Nothing was padded
  or cut.
- The planted-fault targets of skew and flat timing fail as they must,
  but so do the clean top's checks, so at the top they show only that
  the checks can fail.
- Testbench. Two runs with no clock locking apply each reset, each pair
  and all three in every cycle of a register write and an input-FIFO
  transfer (`crossings`), and a core reset while done crosses
  (`frame_crossings`). Four `done_reset` runs, also unlocked, let rst_reg_n
  fall 0 to 20 ns after each frame's out_eof transfer in 1 ns steps and
  require exactly one done pulse; they fail on the RTL before commit
  29f96b2 (offsets 0 to 17 ns lose the pulse) and pass on it. Still not
  swept: resets in every cycle of the output FIFO's crossing, and
  register reads under resets. The last `done_reset` run also ends a
  frame while the done handshake is still busy after a register reset
  that fell just after a pulse, which reaches the handshake's pending
  flag. The checker still allows only the 4th or 5th edge after
  rst_reg_n rises for an out_eof just after the rise, where Interface,
  section 7 allows three edges more, and no run ends two frames in one
  register reset. In the zero-delay simulation a done pulse always comes
  at the earlier of its two allowed edges, so a design one edge late
  would pass. The twelve runs take about 168 s in all (the first `done_reset` run 33 to 40 s under load), and
  sign-off notes that over 40 s makes gatesim and mutants slow: CI took
  36 minutes on commit ece2024, against the 20 minutes it aims at.
- A register reset longer than a frame holds at most two done pulses, the
  second by the 11th rising clk_reg edge after rst_reg_n rises. After a
  register reset during which a pulse was due, the pulse of a frame whose
  out_eof is transferred less than 8 clk_reg cycles after the rise may be
  lost, and one less than 12 cycles after it may come as late as the 11th
  edge after its transfer. A register reset that begins
  less than four clk_reg cycles after a pulse delays the next pulse by up to
  three edges (Interface, section 7). No testbench run applies a register
  reset longer than a frame.
- The hand-off views (`make handoff`, `make handoff-planted`) were built
  and read back on T11 and P13 only; they need final databases and are
  not part of CI.
- `tb/cells/ICGx1_ASAP7_75t_R.sv` is a behavioural clock-gate model for
  local simulation only; the sign-off tool brings its own.
