source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/trunks.tcl
source $::flow/common/hold.tcl

set_thread_count $::env(THREADS)

# SECOND REPAIR
# Legalizing the first round's buffers moves cells by up to 60 um, which
# lengthens the wires of the SRAM write data and their select fan-out. A
# second round on the rerouted database repairs what that move broke.
load_stage groute {SS FF}
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde_part.func.sdc
unset_case_analysis [get_ports scan_en]
set_cell_padding
set_clock_trunk_layers
mark_clock_trunk_nets
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M6 0.0
global_route -congestion_iterations 100 -congestion_report_file $::build/grepair_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 3 10
detailed_placement -max_displacement {20 5}
global_route -end_incremental -congestion_report_file $::build/grepair_incremental.rpt
global_connect

save_stage grepair

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $::build/grepair_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
