source [file dirname [info script]]/../common/kit.tcl
source $::flow/sde/geometry.tcl

set stage $::env(STAGE)
read_db $::build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SHAPES
# One line a shape, in um: outline, macros by kind, cells by the top-level
# unit that holds them, and pins.
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set file [open $::build/${stage}_shapes.txt w]
set outline {}
foreach corner [die_corners] {
  lappend outline [um [lindex $corner 0]] [um [lindex $corner 1]]
}
puts $file "outline $outline"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set coordinates "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "sde_part" ? "partition" : "sram"}]
    puts $file "$kind [$inst getName] $coordinates"
  } elseif {[string match FILLER* [$master getName]]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    puts $file "tap - $coordinates"
  } else {
    set unit [lindex [split [$inst getName] "./"] 0]
    if {![string match u_* $unit] || $unit eq [$inst getName]} {
      set unit top
    }
    puts $file "cell $unit $coordinates"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $file "pin [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
close $file
