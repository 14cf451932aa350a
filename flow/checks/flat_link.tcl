source [file dirname [info script]]/../common/kit.tcl
source $::flow/sde/shift_libs.tcl

proc require {path} {
  if {![file readable $path]} {
    puts "$::check_name: FAIL, $path is missing"
    exit 1
  }
  return $path
}

# The partition copies are linked from the partition's own netlist, never
# from its timing model, so no partition Liberty is read here.
proc link_flat {corner} {
  foreach name {PART_NETLIST TOP_NETLIST TOP_SPEF PART_SPEF SDC} {
    require $::env($name)
  }
  set ::flavours {L R SL}
  suppress_msg 1212
  # In shift mode the registers behind clock gates are timed as sign-off
  # times them (flow/sde/shift_libs.tcl).
  set shift [expr {[info exists ::env(MODE)] && $::env(MODE) eq "shift"}]
  foreach lib [kit_libs $corner] {
    set lib [require $lib]
    if {$shift && [string match *_SEQ_* [file tail $lib]]} {
      set lib [ungated_copy $lib]
    }
    read_liberty $lib
  }
  read_verilog [require $::env(PART_NETLIST)]
  read_verilog [require $::env(TOP_NETLIST)]
  link_design sde

  # PARASITICS
  set copies [get_cells -filter "ref_name == sde_part" *]
  if {[llength $copies] != 4} {
    puts "$::check_name: FAIL, [llength $copies] partition copies in $::env(TOP_NETLIST)"
    exit 1
  }
  read_spef [require $::env(TOP_SPEF)]
  foreach copy $copies {
    read_spef -path [get_full_name $copy] [require $::env(PART_SPEF)]
  }
  return [lmap copy $copies {get_full_name $copy}]
}

# The SDC measures its port budgets against the built tree.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc [require $sdc]
  set_propagated_clock [all_clocks]
}
