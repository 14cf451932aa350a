source [file dirname [info script]]/../common/kit.tcl
source $::flow/sde/timing.tcl

set_thread_count $::env(THREADS)

load_stage flat_hold {SS FF}
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)

# FILL
# Plain fill only: decap cells added after routing can break spacing to the
# wires. A gap takes the implant of its neighbours, and the clock tree is
# LVT, so both flavours are offered, as in the partition.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# HAND-OFF VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $::build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::build/final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same
# SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build/final.spef
foreach corner {SS FF} {
  file copy -force $::build/final.spef $::build/final_$corner.spef
}
read_spef -corner slow $::build/final_SS.spef
read_spef -corner fast $::build/final_FF.spef

# REPORTS
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde.func.sdc
set report $::build/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/final_drv.rpt
report_cell_usage
report_design_area
corner_figures final
