source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set_thread_count $::env(THREADS)

# DETAILED ROUTE
load_stage grepair {SS FF}
set_clock_trunk_layers
detailed_route \
  -output_drc $::build/route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1
save_stage route
