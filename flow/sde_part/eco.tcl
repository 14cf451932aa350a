source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/eco.tcl
source $::flow/common/trunks.tcl
source $::flow/common/hold.tcl

set_thread_count $::env(THREADS)

# ECO ON THE ROUTED PARTITION
# Two rounds, each on the extracted parasitics of the wiring it starts from
# (written by extract.tcl in a session of its own). Round 1 starts from the
# routed database: the far loads of slow data nets get a buffer. Round 2
# starts from round 1's database and repairs hold. Unchanged cells stay
# where they are. Every signal net is routed again from the guides of a
# fresh global route, since an incremental detailed route of the changed
# nets alone stopped on pins that it had not touched (run P12). The clock
# keeps its wires.
set round $::env(ROUND)
set start [dict get {1 route 2 eco_1} $round]
load_stage $start {SS FF}
set_cell_padding
set_clock_trunk_layers
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde_part.func.sdc
unset_case_analysis [get_ports scan_en]
read_spef -corner slow $::build/$start.spef
read_spef -corner fast $::build/$start.spef
puts "eco round $round start: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# A global route of the whole database gives the incremental route its
# usage and every net a route. The layer adjustments are those of the
# global-route stage.
mark_clock_trunk_nets
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M6 0.0
global_route -congestion_iterations 100 -allow_congestion
global_route -start_incremental

if {$round == 1} {
  # Clock leaf buffers are no longer moved to their registers here. On
  # P14's routed database the 226 moves made their branches up to 26 ps
  # later and the spread 99.6 ps against 84.5 ps (probe E1). The slew
  # threshold of 0.30 ns at SS keeps 20 ps below the limit of 0.32 ns.
  set changed [buffer_slow_loads 0.30]
} else {
  # The margin of 6 ps covers the difference between this extraction and
  # sign-off's, and the change of coupling when the round routes the signal
  # nets again: P15 repaired to 3 ps and signed off at -1.3 ps. Setup keeps
  # a margin of 0.
  set before [cell_masters]
  repair_hold 6 5
  repair_timing -setup -setup_margin 0
  set changed [changed_cells $before]
}

# A round with nothing to change keeps the routed database as it is.
if {![llength $changed]} {
  puts "eco round $round: nothing to change, no route"
  save_stage [dict get {1 eco_1 2 eco} $round]
  exit
}

legalize_only $changed
puts "eco round $round: [llength $changed] cells new, moved or resized,\
  [destroy_signal_wires $changed] nets to route again"
global_route -end_incremental -allow_congestion
global_connect
keep_guides_of_unrouted_nets
detailed_route \
  -output_drc $::build/eco_${round}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
puts "eco round $round: [detailed_route_num_drvs] router violations left"
save_stage [dict get {1 eco_1 2 eco} $round]
