source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/eco.tcl
source $::flow/common/trunks.tcl
source $::flow/sde/edges.tcl
source $::flow/sde/eco_route.tcl

set_thread_count $::env(THREADS)

# HOLD BUFFERS FOR THE FLAT VIEW
# Every top pin that flow/sde/flat_hold.tcl lists below the margin, in any
# mode or corner, gets one cell of its own in front of it. A BUFx2 adds
# about 15 ps at SS and 8 ps at FF, enough for the boundary pins of T20,
# whose paths have over 600 ps of setup slack. A pin that lacks more than
# 8 ps to the margin gets a hold buffer HB2xp67 instead, which adds about
# 25 ps at FF. The buffers are
# legalized with every other cell locked, and the two nets on each are
# routed among the kept wires of all others.
load_stage clock_jogs
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
if {$buffer_master eq "NULL" || $delay_master eq "NULL"} {
  error "eco flat hold: BUFx2_ASAP7_75t_R or HB2xp67_ASAP7_75t_R missing"
}
set margin $::env(MARGIN_PS)

set worst [dict create]
foreach list [split $::env(FLAT_LISTS)] {
  set handle [open $list]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "eco flat hold: unparsed line in $list: $line"
    }
    lassign $line pin slack
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  close $handle
}
puts "eco flat hold: [dict size $worst] pins below the margin"

proc find_iterm {pin} {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco flat hold: no instance $name"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco flat hold: no connected pin $pin"
  }
  return $iterm
}

set_cell_padding
set added {}
set nets [dict create]
set index 0
foreach pin [lsort [dict keys $worst]] {
  set iterm [find_iterm $pin]
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    error "eco flat hold: $pin is on [$net getSigType] net [$net getName]"
  }
  set new_net [odb::dbNet_create $block "flat_hold_net_$index"]
  set master [expr {$margin - [dict get $worst $pin] > 8 ? $delay_master : $buffer_master}]
  set buffer [odb::dbInst_create $block $master "flat_hold_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  set box [$iterm getBBox]
  $buffer setLocation [expr {[$box xMin] - [$master getWidth]}] [expr {[$box yMin]}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set nets [$net getName] $net
  dict set nets [$new_net getName] $new_net
  puts [format "eco flat hold: flat_hold_%d (%s) in front of %s (%.1f ps)" $index [$master getName] $pin [dict get $worst $pin]]
  incr index
}
if {![llength $added]} {
  save_stage flat_hold
  exit
}
legalize_only $added

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco flat hold: [dict size $nets] signal nets to route again"
# In a trial on T23's database with 42 cells (the top's own hold endpoints
# listed too), the route held 31 to 36 markers from its 3rd iteration to
# its 25th, shorts on M2 among the new cells by the output beat's flops.
# The first route stops after 12 iterations, and up to two rounds then
# free every signal net that the last markers name and route again; in
# that trial both rounds ended with the same 32 markers.
set left [route_with_access_retries $::build/flat_hold_drc.rpt "eco flat hold" 12]
puts "eco flat hold: $left router violations left"
for {set round 1} {$left > 0 && $round <= 2} {incr round} {
  file copy -force $::build/flat_hold_drc.rpt $::build/flat_hold_drc_$round.rpt
  free_marker_nets $::build/flat_hold_drc_$round.rpt "eco flat hold repair $round"
  set left [route_with_access_retries $::build/flat_hold_drc.rpt "eco flat hold repair $round"]
  puts "eco flat hold: $left router violations left after repair round $round"
}
save_stage flat_hold
if {$left > 0} {
  file rename -force $::build/flat_hold.odb $::build/flat_hold_failed.odb
  error "eco flat hold: the route left $left violations, see $::build/flat_hold_drc.rpt"
}
