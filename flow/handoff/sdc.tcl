source [file dirname [info script]]/../common/kit.tcl

set sdc $::env(SDC)
set out $::env(OUT)

# ROUTED LEVEL
# As in the final stage: both corners, the level's SPEF on each, clocks
# propagated once the tree is built.
read_db $::env(DATABASE)
read_kit_corners
if {[info exists ::env(PART_LIB_SS)]} {
  read_liberty -corner slow $::env(PART_LIB_SS)
  read_liberty -corner fast $::env(PART_LIB_FF)
}
read_spef -corner slow $::env(SPEF_SS)
read_spef -corner fast $::env(SPEF_FF)
set ::clock_tree_built 1
read_sdc $sdc

# PORT BUDGET REFERENCES
# The flow's constraints take each budget's reference from a procedure of
# the sign-off tool, which is not part of the hand-off. The procedure is
# called again here and its words are written into the commands.
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

set handle [open $sdc]
set lines [split [read -nonewline $handle] \n]
close $handle

set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lassign [at_mean_arrival $clock] clock_option clock_name reference_option pin
    if {$reference_option ne "-reference_pin"} {
      error "$clock has no reference register: is the tree built?"
    }
    set pin_name [get_full_name $pin]
    dict set references $variable [list $clock $pin_name]
  }
}
if {![dict size $references]} {
  error "$sdc sets no port budget through at_mean_arrival"
}

# HAND-OFF CONSTRAINTS
set output [list "# Written by flow/handoff/sdc.tcl from [file tail $sdc] on the routed level." ""]
set written 0
foreach line $lines {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend output "# The budgets below count from the clock pin of one register of each clock,"
    lappend output "# the one nearest the clock's mean register latency, with the clocks"
    lappend output "# propagated. The mean register latencies of the routed level, from"
    lappend output "#   [file normalize $::env(DATABASE)]"
    lappend output "#   [file normalize $::env(SPEF_SS)]"
    lappend output "# were:"
    dict for {variable reference} $references {
      lassign $reference clock pin_name
      lappend output [format "#   %-10s %5.1f ps at SS, %5.1f ps at FF, reference %s" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast] $pin_name]
    }
    lappend output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line -> variable]} {
    continue
  }
  dict for {variable reference} $references {
    lassign $reference clock pin_name
    set words "-clock $clock -reference_pin \[get_pins {[escaped $pin_name]}\]"
    if {[string first "\{*\}\$$variable" $line] >= 0} {
      set line [string map [list "\{*\}\$$variable" $words] $line]
      incr written
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\msource\M} $line] && ![string match "#*" [string trim $line]]} {
    error "$sdc: no plain form for: $line"
  }
  foreach variable [dict keys $references] {
    if {[regexp "\\\$$variable\\M" $line]} {
      error "$sdc: \$$variable is used other than as {*}\$$variable: $line"
    }
  }
  lappend output $line
}

set handle [open $out w]
puts $handle [join $output \n]
close $handle
puts "handoff sdc: $out, $written budget commands with [dict size $references] reference registers"
