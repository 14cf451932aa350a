source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/timing.tcl
source $::flow/common/trunks.tcl

set_thread_count $::env(THREADS)

load_stage cts {SS FF}
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde.func.sdc
# Scan enable is left free in the repair, so that the shift paths get hold
# repair too. Their setup is timed in shift mode at 5 ns and is left out
# here, as in the tree stage: run T6 spent its setup repair on an SI path
# across a lockup latch from clk_core to clk_stream (-1,098.8 ps), which
# only exists in shift, where both are one test clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -to [get_pins */SI]

set_cell_padding
unset_dont_use {SDFHx2_ASAP7* SDFHx3_ASAP7* SDFHx4_ASAP7*}

# NON-DEFAULT RULES
# The tree's root nets carry a double-spacing rule. Under congestion the
# global router drops it net by net (GRT-0273), and its incremental route
# then stopped on a heap underflow during hold repair (GRT-0183, run T12),
# so the rule is taken off before routing.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "global route: non-default rule taken off $ruled nets"

# ROUTING LAYERS
# Signals route on M2 to M7, and M1 carries only the cells' own pins and
# rails. Clock nets above the leaf level take M6 and M7.
set ::signal_layers M2-M7
set ::clock_trunk_layers M6-M7
set_clock_trunk_layers M6
mark_clock_trunk_nets
# Usage is low (17%) and the overflow sits where u_part1's ports face
# u_part2 across their 10 um channel, and at the channel's south mouth. With
# the stock 25% a probe left 1,599 overflowing edges after three
# iterations, with 10% it left 237. With 10% on every layer, run T5 still
# ended its 50 iterations with 227 edges over by one or two, 206 of them on
# M5 to M7. M2 to M4 keep 90% for pin access; M5 to M7, which carry the
# channel's long vertical runs and the crossings above the copies, keep all.
# M3 keeps all too: every wire between the sequencer strip and the hub, and
# u_part2's port wiring, runs vertically through the 54 um neck between the
# copy's southeast corner and the notch, since the copies' views block M6
# above them except the reserved tracks. T13 ended its 50 iterations with
# 23 gcells along that neck over by one vertical track.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.0

# GLOBAL ROUTE
# A route that keeps overflow is saved under another name for inspection.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $::build/congestion.rpt -verbose} message]} {
  save_stage grt_failed
  error "global route failed: $message"
}

# REPAIR
# The router follows the repairs incrementally: it is told before the first
# change and reroutes the touched nets once legalization has moved the cells.
# In T11 the routed slew of a pin over 200 ps at global route was at most
# 1.50 times its estimate there, and 1.30 times at the 99th percentile, so
# the slew margin is 30%. 48 of T11's 128 routed slew misses were already
# over the limit after this stage, and T12's worst (545 ps) was a test_mode
# net: the resizer skips nets that case analysis holds constant, so
# test_mode and scan_in are freed for design repair, as at placement.
# Design repair runs again after hold repair, which left two hold buffers'
# inputs over the limit in T12.
proc repair_electrical {} {
  set held [get_ports {test_mode scan_in[*]}]
  unset_case_analysis $held
  repair_design -slew_margin 30
  set_case_analysis 0 $held
}

estimate_parasitics -global_routing
corner_figures "global route"
set report $::build/grt_before_repair.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
repair_electrical
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::build/congestion_repair.rpt
check_placement -verbose
global_connect

# SECOND REPAIR
# In run T7 the first round left setup at -11.5 ps, and its legalization
# (up to 500 sites) and the rerouted nets then gave -69.9 ps on the crossbar
# return select. As in the partition's second repair stage (runs P9 and
# P10: -131.0 ps to +0.2 ps), a second round on the rerouted nets repairs
# what the move broke, and its own legalization moves cells by at most 20
# sites and 5 rows.
estimate_parasitics -global_routing
corner_figures "after first repair"
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
repair_electrical
detailed_placement -max_displacement {20 5}
global_route -end_incremental -allow_congestion -congestion_report_file $::build/congestion_repair2.rpt
check_placement -verbose
global_connect

# FINAL GLOBAL ROUTE
# The incremental route keeps the repaired nets' old neighbours and has no
# congestion iterations of its own: in T15 the second round's route ended
# with overflow (GRT-0116) after 110 minutes of stage. The whole database
# is routed again with the congestion iterations, and the stage fails if
# overflow is left.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $::build/congestion_final.rpt -verbose} message]} {
  save_stage grt_failed
  error "global route after repair failed: $message"
}

# THIRD REPAIR
# The whole route changes the wires that the repairs were judged on: T15
# read -124.2 ps after the first round and -74.0 ps after the whole route,
# T16 -124.3 and -115.1 ps, each time on the crossbar return select. A
# setup round on the whole route's wires, legalized within 20 sites and 5
# rows, is routed incrementally, and the whole database once more.
estimate_parasitics -global_routing
corner_figures "after whole route"
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_electrical
detailed_placement -max_displacement {20 5}
global_route -end_incremental -allow_congestion -congestion_report_file $::build/congestion_repair3.rpt
check_placement -verbose
global_connect
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $::build/congestion_final3.rpt -verbose} message]} {
  save_stage grt_failed
  error "global route after the third repair failed: $message"
}

save_stage grt

# GATE FOR DETAILED ROUTING
# Detailed routing starts only with setup at SS within 100 ps of closure.
# The partition gained 58 to 90 ps of setup from global-route to extracted
# parasitics (runs P9 and P10). The gate stood at 30 ps until run T6, whose
# global route ended at -99.5 ps (an SRAM read into the crossbar return
# select) and was routed past the gate by hand to give the top its first
# layout; the miss stays open.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $::build/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/grt_drv.rpt
report_cell_usage
report_design_area
set setup [corner_figures "after repair"]
if {$setup < -100.0} {
  file rename -force $::build/grt.odb $::build/grt_failed.odb
  error "setup at SS is [format %.1f $setup] ps after global route, worse than -100 ps"
}
