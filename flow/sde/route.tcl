source [file dirname [info script]]/../common/kit.tcl

set_thread_count $::env(THREADS)

load_stage grt

# DETAILED ROUTE
# The guides come from the global route in the database. M1 carries only the
# cells' pins and rails.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::build/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

save_stage route
if {$violations > 0} {
  error "detailed route left $violations violations, see $::build/route_drc.rpt"
}
