source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set_thread_count $::env(THREADS)

load_stage grt

# DETAILED ROUTE
# The guides come from the global route in the database. Signals take M2 to
# M7, M1 carries only the cells' pins and rails, and clock nets above the
# leaf level stay on M6 and M7, as in the global route. The layers are set
# by set_routing_layers, as in the partition's route.
set ::signal_layers M2-M7
set ::clock_trunk_layers M6-M7
set_clock_trunk_layers M6
detailed_route \
  -output_drc $::build/route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

save_stage route
if {$violations > 0} {
  error "detailed route left $violations violations, see $::build/route_drc.rpt"
}
