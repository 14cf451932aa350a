source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/eco.tcl
source $::flow/common/trunks.tcl
source $::flow/sde/edges.tcl
source $::flow/sde/eco_route.tcl

set_thread_count $::env(THREADS)

# ROUTING OF THE SCAN AND SHIFT-HOLD STAGE'S NETS
# The nets whose wires flow/sde/eco_hold.tcl destroyed are routed among the
# wires of every other net (flow/sde/eco_route.tcl). Two faults of such a
# route on T17's result are handled here:
# - The detailed router also takes up wires of untouched nets beside the
#   new routes, and stopped where such a net's pin had no access point,
#   since it computes access only for the pins of the nets it was given
#   (DRT-1231 on u_regfile.g_shadow[27].value[11]_reg/SE, on the scan
#   enable net net10552). The pins named in such errors have their nets'
#   wires destroyed too, and the route starts again, at most four times.
# - With every other wire fixed, the route held 90 to 91 markers from its
#   third iteration to its fortieth, shorts and end-of-line keep-outs on
#   M2 between new and old wires. As in the marker repair stage
#   (flow/sde/eco_fix.tcl), the signal nets named in the markers, old and
#   new, have their wires destroyed and are routed again, in up to two
#   more rounds.
load_stage eco_hold_placed
set block [ord::get_db_block]

set handle [open $::build/eco_hold_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
if {![llength $names]} {
  puts "eco hold route: no net to route"
  save_stage eco_hold
  exit
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco hold route: net $name not in the database"
  }
  return $net
}

proc destroy_wire {net why} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco hold route: [$net getName] routed again, $why"
}

# Route with retries on pins without access point; returns the markers left.
proc route_with_retries {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_nets_without_wires $report} left]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $left
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt >= 5} {
      save_stage eco_hold_failed
      error "eco hold route: detailed route stopped in attempt $attempt: $left"
    }
    foreach {match pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco hold route: no instance for pin $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        error "eco hold route: pin $pin_name without access point is on [$net getSigType] net [$net getName]"
      }
      destroy_wire $net "its pin $pin_name had no access point in attempt $attempt"
    }
  }
}

# Signal nets named in a marker report; any unparsed line stops the stage.
proc marker_nets {report} {
  set nets [dict create]
  set markers 0
  set handle [open $report]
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
      error "eco hold route: unparsed line in $report: $line"
    }
    foreach src [lrange [split $line] 1 end] {
      if {[string match "net:*" $src]} {
        set net [find_net [string range $src 4 end]]
        if {[$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $handle
  puts "eco hold route: $markers markers in $report, [dict size $nets] signal nets named"
  return $nets
}

foreach name $names {
  if {[[find_net $name] getWire] ne "NULL"} {
    error "eco hold route: net $name still has wires"
  }
}
puts "eco hold route: [llength $names] nets to route"
set left [route_with_retries $::build/eco_hold_drc.rpt]
for {set round 1} {$left > 0 && $round <= 2} {incr round} {
  puts "eco hold route: round $round, $left markers left"
  set nets [marker_nets $::build/eco_hold_drc.rpt]
  if {![dict size $nets]} {
    break
  }
  dict for {name net} $nets {
    destroy_wire $net "named in a marker of round [expr {$round - 1}]"
  }
  set left [route_with_retries $::build/eco_hold_drc.rpt]
}
puts "eco hold route: $left router violations left"
save_stage eco_hold
