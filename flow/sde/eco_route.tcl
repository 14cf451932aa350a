# ROUTING OF THE NETS WITHOUT WIRES AMONG THE ROUTED ONES
# Used by the ECO stages that change a few cells on the routed top. The
# callers destroy the wires of the nets to route again; those nets alone keep
# guides from a fresh global route, and the detailed router routes them
# among the wires of every other net, which stay as they are. Layers and
# adjustments are the ECO's (flow/sde/eco.tcl). Returns the number of
# violations that the router leaves; a router error is raised again once
# the edge drops are released.
proc route_nets_without_wires {drc_report {iterations 40}} {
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

  set_routing_layers -signal M2-M7 -clock M4-M7
  set strips [block_edge_drops]
  set failed [catch {
    detailed_route \
      -output_drc $drc_report \
      -droute_end_iter $iterations \
      -drc_report_iter_step 4 \
      -verbose 1
  } message]
  release_edge_drops $strips
  if {$failed} {
    error $message
  }
  return [detailed_route_num_drvs]
}

# An ECO route among routed wires can stop with DRT-1231 on a pin of a net
# that it was not given (T20: u_regfile.g_shadow[29].value[15]_reg/SE),
# whose own wires cover the access points. Each such net loses its wires
# and the route starts again, at most five times.
proc route_with_access_retries {report label {iterations 40}} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_nets_without_wires $report $iterations} left]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $left
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt >= 5} {
      error "$label: detailed route stopped in attempt $attempt: $left"
    }
    foreach {match pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "$label: no instance for pin $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        error "$label: pin $pin_name without access point is on [$net getSigType] net [$net getName]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$label: [$net getName] routed again, its pin $pin_name had no access point in attempt $attempt"
    }
  }
}

# MARKER REPAIR
# As the ECO's marker repair (flow/sde/eco_fix.tcl): the wires of the
# signal nets that the route's last marker report names are destroyed, so
# that the next route can move them too. A marker that names no signal net
# frees its clock nets. The report's lines are "violation type: ...",
# "srcs: ..." and "bbox = ..."; any other line stops the caller. Returns
# the number of nets freed.
proc free_marker_nets {report label} {
  if {![file exists $report]} {
    error "$label: no marker report $report"
  }
  set block [ord::get_db_block]
  set markers 0
  set to_route [dict create]
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "bbox = *" $line]} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      incr markers
      continue
    }
    if {![string match "srcs:*" $line]} {
      close $handle
      error "$label: unparsed line in $report: $line"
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
        close $handle
        error "$label: net $name of marker $markers not in the database"
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock $net
      } elseif {[$net getSigType] eq "SIGNAL"} {
        lappend signal $net
      }
    }
    foreach net [expr {[llength $signal] ? $signal : $clock}] {
      dict set to_route [$net getName] $net
    }
  }
  close $handle
  dict for {name net} $to_route {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: $markers markers, [dict size $to_route] nets freed: [lrange [dict keys $to_route] 0 9]"
  return [dict size $to_route]
}
