source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set_thread_count 4

load_stage pdn
read_sdc $::flow/sdc/sde_part.func.sdc

# Scan enable is left free here, or its net to every flop would count as a
# constant and get no buffer tree.
unset_case_analysis [get_ports scan_en]

set_cell_padding
set_clock_trunk_layers

# SYNTHESIS BUFFERS
# The resizer rebuilds the buffering from placed wires.
remove_buffers

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_design

# TIMING REPAIR
# repair_design fixes slew and load only. Setup is repaired here on placed
# wires, ahead of legalization, with a margin for the wire growth that
# legalization and routing bring.
repair_timing -setup -setup_margin 20 -repair_tns 100

# LEGALIZATION
detailed_placement
check_placement -verbose
optimize_mirroring

# Buffers from the repair steps join the supply nets here.
global_connect

save_stage place

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/place_drv.rpt
report_cell_usage
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
