source [file dirname [info script]]/check_common.tcl

set top $::env(TOP)
set sdc $::env(SDC)
set check "handoff_sdc [file tail $sdc]"

# NETLIST
read_kit_and_blocks SS $::env(BLOCK_LIBS)
read_verilog [require $::env(NETLIST)]
captured "link_design" {
  if {![link_design $top]} {
    error "$::env(NETLIST) does not link"
  }
}

# CONSTRAINTS
# The SDC must stand alone. The sign-off tool's SDC procedures exist on this
# machine, so sourcing their file would work here and fail elsewhere: any
# source, load or package is refused.
require $sdc
foreach command {source load package} {
  rename $command handoff_$command
  proc $command {args} "error \"the SDC calls $command \$args\""
}
captured "read_sdc" {read_sdc $sdc}
foreach command {source load package} {
  rename $command {}
  rename handoff_$command $command
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  lappend problems "no clock defined"
}
puts "$check: clocks [join $clocks {, }] on [llength [get_ports *]] ports of $top"
finish
