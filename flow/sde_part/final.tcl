source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set_thread_count $::env(THREADS)

load_stage eco {SS FF}

# FILL
# Fill goes in after routing so that the router keeps the gaps between cells
# for pin access. A gap takes the implant of its neighbours, so both flavours
# are offered. Decaps are left out, since they add leakage.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $::build/final.def
write_verilog $::build/final.v
write_verilog -include_pwr_gnd $::build/final_pg.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build/final.spef

# REPORTS
# The extraction annotates one corner only: the fast corner then timed the
# routed partition without wire delays (hold -33.3 ps, against sign-off's
# -6.1 ps in run P10). Each corner reads the SPEF.
read_spef -corner slow $::build/final.spef
read_spef -corner fast $::build/final.spef
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde_part.func.sdc
set report $::build/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
