source [file dirname [info script]]/check_common.tcl

set cell_name $::env(CELL)
set check "handoff_liberty $cell_name $::env(CORNER)"

# PORTS OF THE LEVEL
# Taken from the module header of the level's own netlist.
set handle [open [require $::env(NETLIST)]]
set inside 0
set ports {}
while {[gets $handle line] >= 0} {
  if {[regexp "^module $cell_name \\(" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);$} $line -> direction range name]} {
    dict set ports $name [list $direction $range]
  } elseif {$inside && [regexp {^\s*(wire|endmodule|[A-Za-z_\\][^ ]* )} $line] && [string match *\;* $line]} {
    break
  }
}
close $handle
if {![dict size $ports]} {
  give_up "no ports declared for $cell_name in $::env(NETLIST)"
}

# WRAPPER
# One instance of the modelled cell with every port of the level tied
# through, as the SoC's netlist would hold it.
set handle [file tempfile wrapper handoff_wrapper.v]
puts $handle "module handoff_wrapper ([join [dict keys $ports] ", "]);"
dict for {name port} $ports {
  lassign $port direction range
  puts $handle "  $direction $range $name;"
}
puts $handle "  $cell_name u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] ", "]);"
puts $handle "endmodule"
close $handle

require $::env(LIB)
captured "read_liberty" {read_liberty $::env(LIB)}
set lib_cells [get_lib_cells -quiet */$cell_name]
if {[llength $lib_cells] != 1} {
  give_up "[llength $lib_cells] cells named $cell_name in $::env(LIB)"
}
read_verilog $wrapper
file delete $wrapper
captured "link_design" {
  if {![link_design handoff_wrapper]} {
    error "link failed"
  }
}

# PINS
# Every port bit is a pin of the model with the same direction, and every
# signal pin of the model is a port.
# The writer keeps the supply nets as input pins without load; the netlists
# carry no supply ports, so those two stay unconnected.
set bits 0
set supplies {}
foreach pin [get_pins u_block/*] {
  set name [string range [get_full_name $pin] [string length u_block/] end]
  set base [regsub {\[\d+\]$} $name ""]
  if {$name in {VDD VSS} && ![dict exists $ports $name]} {
    lappend supplies $name
    continue
  }
  if {![dict exists $ports $base]} {
    lappend problems "model pin $name is no port of $cell_name"
    continue
  }
  set want [lindex [dict get $ports $base] 0]
  set have [get_property $pin direction]
  if {$have ne $want} {
    lappend problems "pin $name is $have in the model, $want in the netlist"
  }
  incr bits
}
set expected 0
dict for {name port} $ports {
  set range [lindex $port 1]
  if {$range eq ""} {
    incr expected
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    incr expected [expr {abs($high - $low) + 1}]
  }
}
if {$bits != $expected} {
  lappend problems "$bits model pins connected against $expected port bits in the netlist"
}
puts "$check: $bits pins of $cell_name linked against [dict size $ports] ports of [file tail $::env(NETLIST)], supply pins [join $supplies] left open"

# USER NETLIST
# A netlist that instantiates the modelled cell links against the model
# beside the kit's libraries.
if {[info exists ::env(USER_NETLIST)] && $::env(USER_NETLIST) ne ""} {
  read_kit_and_blocks $::env(CORNER) {}
  read_verilog [require $::env(USER_NETLIST)]
  captured "link_design $::env(USER_TOP)" {
    if {![link_design $::env(USER_TOP)]} {
      error "link failed"
    }
  }
  set copies [get_cells -quiet -filter "ref_name == $cell_name" *]
  if {![llength $copies]} {
    lappend problems "$::env(USER_NETLIST) has no instance of $cell_name"
  }
  puts "$check: [file tail $::env(USER_NETLIST)] links with [llength $copies] instances of $cell_name"
}

finish
