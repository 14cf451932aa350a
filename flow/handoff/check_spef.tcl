source [file dirname [info script]]/check_common.tcl

set top $::env(TOP)
set check "handoff_spef [file tail $::env(SPEF)]"

# NETLIST
read_kit_and_blocks SS $::env(BLOCK_LIBS)
read_verilog [require $::env(NETLIST)]
captured "link_design" {
  if {![link_design $top]} {
    error "$::env(NETLIST) does not link"
  }
}

# PARASITICS
# A SPEF net that the netlist lacks is a warning of the reader.
require $::env(SPEF)
captured "read_spef" {read_spef $::env(SPEF)}

# ANNOTATION
# Every driver whose net reaches a load must be annotated in full. A driver
# without loads has no wire to extract.
set report [captured "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set loadless 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    give_up "report line not understood: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "driver $name not found"
  }
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$section eq "partially unannotated" || [llength $loads]} {
    lappend problems "$section driver $name with [llength $loads] loads"
  } else {
    incr loadless
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $counts $kind]} {
    give_up "no count of $kind drivers in the annotation report"
  }
}
puts "$check: [dict get $counts unannotated] unannotated drivers, $loadless of them without loads; [dict get $counts {partially unannotated}] partially annotated"
finish
