source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

load_stage pdn
read_liberty $::env(PART_LIB)
read_sdc $::flow/sdc/sde.func.sdc
set_cell_padding

# ROUTING LAYERS
# The top routes signals on M2 to M7 and clock trunks on M6 and M7, whose
# RC the tree builder estimates on M6. The router takes the same setting in
# the next stage.
set ::signal_layers M2-M7
set ::clock_trunk_layers M6-M7
set_clock_trunk_layers M6

# SYNTHESIS BUFFERS
remove_buffers

# GLOBAL PLACEMENT
# The top fills about a tenth of its free area. A target density near the
# partition's keeps each unit together instead of spreading it over the hub.
global_placement -timing_driven -density 0.6

# ELECTRICAL REPAIR
# scan_en and test_mode are held constant in the functional SDC, and the
# resizer skips constant nets, so scan_en would reach every scan flop
# unbuffered. Their case analysis is lifted while ports and nets are
# repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZATION
detailed_placement
check_placement -verbose
optimize_mirroring

save_stage place

# REPORTS
estimate_parasitics -placement
set report $::build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/place_drv.rpt
report_cell_usage
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
