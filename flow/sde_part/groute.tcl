source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/trunks.tcl
source $::flow/common/hold.tcl

set_thread_count $::env(THREADS)

# GLOBAL ROUTE
# M2 and M3 carry most pin access, so they keep more spare capacity than the
# upper layers. M6 loses a fifth of its tracks to the reservation already.
load_stage cts {SS FF}
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde_part.func.sdc
unset_case_analysis [get_ports scan_en]
set_cell_padding
set_clock_trunk_layers
mark_clock_trunk_nets

# NON-DEFAULT RULES
# The tree's double-spacing rules are taken off, as at the top. On P13's
# tree the global route with them took 24 minutes at one thread, against
# 9 seconds without, dropped rules net by net (GRT-0273) and pushed trunk
# nets off M5 and M6 over the SRAMs, where M6 is the only free horizontal
# layer (run K1).
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "global route: non-default rule taken off $ruled nets"

# M5 and M6 keep no spare capacity. Where their edges fill up, the router
# moves trunk nets down onto M3 and M4 in spite of the clock layer range,
# and the detailed route follows the guides (run K1).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M6 0.0
global_route -congestion_iterations 100 -congestion_report_file $::build/groute_congestion.rpt -verbose

# Repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 5 20
detailed_placement
global_route -end_incremental -congestion_report_file $::build/groute_incremental.rpt
global_connect

save_stage groute

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $::build/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/groute_drv.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
