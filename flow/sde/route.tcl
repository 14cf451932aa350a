source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/edges.tcl

set_thread_count $::env(THREADS)

load_stage grt

# DETAILED ROUTE
# The guides come from the global route in the database, which put clock
# nets on M6 and M7. Signals take M2 to M7, and M1 carries only the cells'
# pins and rails. The SRAMs' clock pins lie on M4, two layers below that
# range: held to M6-M7 here, the router found no path to the column-sum
# SRAMs' pins (DRT-0255, run T6). Clocks may therefore drop to M4, and the
# guides keep the trunks on M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
# A marker report every fourth iteration shows where a slow route stands:
# T8 was stopped at its sixteenth iteration with none written.
# The route ends after 40 iterations. In T10 (twelve threads, 64 allowed)
# the count fell to 5 by the 40th iteration, after 3 h 17 min, and then
# held at 5 to 6 while each stubborn-tiles iteration took over 20 minutes;
# the violations left are judged by fill, GDS and sign-off downstream.
set strips [block_edge_drops]
detailed_route \
  -output_drc $::build/route_drc.rpt \
  -droute_end_iter 40 \
  -drc_report_iter_step 4 \
  -save_guide_updates \
  -verbose 1

set violations [detailed_route_num_drvs]
release_edge_drops $strips
puts "route: $violations violations left"

# A route with violations left is kept under another name for inspection
# and repair, since make deletes a target whose recipe fails.
save_stage route
if {$violations > 0} {
  file rename -force $::build/route.odb $::build/route_failed.odb
  error "detailed route left $violations violations, see $::build/route_drc.rpt"
}
