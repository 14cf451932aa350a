source [file dirname [info script]]/../common/kit.tcl

set stage $::env(STAGE)
set sdc $::env(SDC)
set failures {}

load_stage $stage

# CONSTRAINTS
# Any object that matches nothing counts, because OpenSTA only warns and
# then drops the command.
sta::redirect_string_begin
read_sdc $sdc
set warnings [sta::redirect_string_end]
foreach line [split $warnings "\n"] {
  if {[regexp {not found|matches nothing|STA-03[0-9][0-9]} $line]} {
    lappend failures "$sdc: $line"
  }
}
# Unconstrained endpoints are judged in the functional mode. In shift mode
# scan_en is held at 1, so the functional D inputs of every scan flop are
# cut by case analysis and show as unconstrained by design.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unconstrained [sta::redirect_string_end]
set unconstrained_lines [lsearch -all -inline -not [split $unconstrained "\n"] {}]
if {$::env(MODE) eq "func" && [llength $unconstrained_lines]} {
  lappend failures "$sdc: [lindex $unconstrained_lines 0] ([llength $unconstrained_lines] lines from check_setup)"
}

# MACROS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "gate: $failure"
  }
  puts "gate: FAIL, [llength $failures] problems at stage $stage"
  exit 1
}
puts "gate: PASS at stage $stage with $sdc ([llength $macros] macros)"
