source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/eco.tcl
source $::flow/common/trunks.tcl
source $::flow/sde/edges.tcl

set_thread_count $::env(THREADS)

# REPAIR OF THE ECO ROUTE'S LAST MARKERS
# The ECO routes every signal net again around the clock's kept wires and
# can end with a few markers where signal pins crowd under a clock trunk:
# T15 one M5 short at (173.7, 34.1) um beside bank 0 after 40 iterations,
# T16 two shorts at (173.7, 34.4) and (174.9, 34.4) um, one of them
# against a clock trunk's M3 wire, held from iteration 24 to 40. Here the
# wires of the signal nets named in the ECO's final marker report are
# destroyed, those nets alone get guides from a fresh global route, and
# the detailed router routes them among the wires of every other net,
# which stay as they are. Clock nets keep their wires unless a marker
# names no signal net, in which case its clock nets are routed again too.
load_stage eco

# MARKERS
# The report's lines are "violation type: ...", "srcs: ..." and
# "bbox = ... on Layer ..."; any other line stops the stage.
set report $::build/eco_drc.rpt
if {![file exists $report]} {
  error "eco_fix: no marker report $report"
}
set block [ord::get_db_block]
set markers 0
set to_route [dict create]
set f [open $report r]
while {[gets $f line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string match "violation type:*" $line]} {
    incr markers
    continue
  }
  if {[string match "bbox = *" $line]} {
    puts "eco_fix: marker $markers $line"
    continue
  }
  if {![string match "srcs:*" $line]} {
    error "eco_fix: unparsed line in $report: $line"
  }
  set signal {}
  set clock {}
  foreach src [lrange [split $line] 1 end] {
    if {![string match "net:*" $src]} {
      continue
    }
    set name [string range $src 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco_fix: net $name of marker $markers not in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock $net
    } elseif {[$net getSigType] eq "SIGNAL"} {
      lappend signal $net
    }
  }
  set chosen [expr {[llength $signal] ? $signal : $clock}]
  foreach net $chosen {
    dict set to_route [$net getName] $net
  }
}
close $f
puts "eco_fix: $markers markers in the ECO's report, [dict size $to_route] nets to route again"

if {$markers == 0} {
  puts "eco_fix: nothing to repair"
  save_stage eco_fix
  exit
}
if {[dict size $to_route] == 0} {
  error "eco_fix: $markers markers name no net to route again"
}

dict for {name net} $to_route {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_fix: routing again [$net getSigType] net $name"
}

# GLOBAL ROUTE
# The layers and adjustments of the ECO (flow/sde/eco.tcl); guides stay
# only on the nets without wires.
set ::signal_layers M2-M7
set ::clock_trunk_layers M6-M7
set_clock_trunk_layers M6
mark_clock_trunk_nets
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.0
global_route -congestion_iterations 50 -allow_congestion
global_connect
keep_guides_of_unrouted_nets

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set strips [block_edge_drops]
detailed_route \
  -output_drc $::build/eco_fix_drc.rpt \
  -droute_end_iter 40 \
  -drc_report_iter_step 4 \
  -verbose 1
puts "eco_fix: [detailed_route_num_drvs] router violations left"
release_edge_drops $strips
save_stage eco_fix
