source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/timing.tcl
source $::flow/common/eco.tcl
source $::flow/common/trunks.tcl
source $::flow/common/hold.tcl
source $::flow/sde/edges.tcl

set_thread_count $::env(THREADS)

# ECO ON THE ROUTED TOP
# One round on the extracted parasitics of the routed top (written by
# extract.tcl in a session of its own): slew, hold at FF and setup at SS
# are repaired, unchanged cells stay where they are, and every signal net
# is routed again from the guides of a fresh global route, as in the
# partition's ECO (flow/sde_part/eco.tcl): an incremental detailed route
# of the changed nets alone swept the whole die on T11's routed database
# and never finished. The clock keeps its wires. T14's detailed route of
# the whole top took 47 minutes at twelve threads. It starts from the
# shift-mode hold repair (flow/sde/eco_shift.tcl), whose new nets have no
# wires in the route's SPEF.
load_stage route_shift {SS FF}
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde.func.sdc
# As in the global-route stage: scan enable free, so that shift paths get
# hold repair, and no setup repair on scan inputs, which shift mode times.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -to [get_pins */SI]
set_cell_padding
read_spef -corner slow $::build/route.spef
read_spef -corner fast $::build/route.spef
corner_figures "eco start"

# REPAIR
# Slew first, with test_mode and scan_in freed as in the global-route stage;
# then hold at FF with the hold buffers and a 10 ps margin (the stage's
# margin at global route) and setup at SS; slew again.
# Setup is repaired to a 30 ps margin, because routing every signal net
# again took back 36 ps of the setup repaired without margin in T14. Gate
# cloning is left out: in probe E3 (40 ps margin) a clone legalized after
# the last slew repair reached 615.8 ps of input slew and setup fell to
# -199.8 ps after the route.
proc repair_electrical {} {
  set held [get_ports {test_mode scan_in[*]}]
  unset_case_analysis $held
  repair_design -slew_margin 20
  set_case_analysis 0 $held
}
set before [cell_masters]
repair_electrical
repair_hold 10 5
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_gate_cloning
repair_electrical
set changed [changed_cells $before]
corner_figures "eco repaired"

if {![llength $changed]} {
  puts "eco: nothing to change, no route"
  save_stage eco
  exit
}

legalize_only $changed

# GLOBAL ROUTE
# Layers and adjustments of the global-route stage. The global route of the
# whole database, after the repair and its legalization, gives every net a
# route and the incremental route below its usage. It comes after the
# repair: on T16's database, whose shift-mode hold cells have no wires in
# the route's SPEF, the repair after this global route found 2,404 hold
# endpoints under the 10 ps margin and stopped at the buffer limit
# (RSZ-0060), where the same repair before it found 203 and completed
# with 218 buffers (probes on T16's route_shift database).
set ::signal_layers M2-M7
set ::clock_trunk_layers M6-M7
set_clock_trunk_layers M6
mark_clock_trunk_nets
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.0
global_route -congestion_iterations 50 -allow_congestion


# SLEW AFTER LEGALIZATION
# The moved cells' nets are routed globally again, and slew is repaired on
# them once more, so that a cell that legalization put far from its loads
# is buffered or sized before the detailed route.
global_route -start_incremental
set legalized [cell_masters]
repair_electrical
set added [changed_cells $legalized]
if {[llength $added]} {
  legalize_only $added
}
corner_figures "eco legalized"

set changed [changed_cells $before]
puts "eco: [llength $changed] cells new, moved or resized,\
  [destroy_signal_wires $changed] nets to route again"
global_route -end_incremental -allow_congestion
global_connect
keep_guides_of_unrouted_nets

# DETAILED ROUTE
# The layers of the route stage (flow/sde/route.tcl). The route ends after
# 40 iterations: T16's ECO route held 2 shorts from iteration 24 to 40,
# and its iteration 40 alone ran for more than 8 minutes (T10's
# stubborn-tiles iterations after 40 over 20 minutes each). Markers left
# are repaired net by net in the next stage (flow/sde/eco_fix.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7
set strips [block_edge_drops]
detailed_route \
  -output_drc $::build/eco_drc.rpt \
  -droute_end_iter 40 \
  -drc_report_iter_step 4 \
  -verbose 1
puts "eco: [detailed_route_num_drvs] router violations left"
release_edge_drops $strips
save_stage eco
