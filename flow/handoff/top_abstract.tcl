source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/geometry.tcl

set view $::env(VIEW)
set out $::env(OUT)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# TIMING MODEL
# One corner per run: with several corners loaded the model takes the slow
# delays for every corner. The constraints have no driving cell, since the
# model would count the clock port's driver into every arc.
if {$view eq "lib"} {
  set corner $::env(CORNER)
  read_kit_libs $corner
  read_liberty $::env(PART_LIB)
  read_sdc $::flow/handoff/sde.model.sdc
  read_spef $::env(SPEF)
  write_timing_model -library_name sde_$corner -cell_name sde $out
  exit
}

# OUTLINE
# The die is an L: the south band over the full width and the west part up
# to the notch.
lassign [lindex [lsort -integer -index 0 [die_corners]] end] die_width
set die_height [[$block getDieArea] yMax]
set notch_x $die_width
set notch_y $die_height
foreach corner [die_corners] {
  lassign $corner x y
  if {$x != 0 && $x != $die_width} {
    set notch_x $x
  }
  if {$y != 0 && $y != $die_height} {
    set notch_y $y
  }
}
if {$notch_x == $die_width || $notch_y == $die_height} {
  error "the die outline has no notch"
}
set outline [list [list 0 0 $die_width $notch_y] [list 0 $notch_y $notch_x $die_height]]
puts "Outline [microns $die_width] x [microns $die_height] um, notch above x [microns $notch_x] y [microns $notch_y]"

# SUPPLY PINS
# The M9 straps are the supply pins. pdngen also makes pins of the lower
# layers' strap ends at the west edge; they are dropped, so that the SoC
# feeds the block at the bump sites only.
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  set straps {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  if {![llength $straps]} {
    error "$name has no M9 pin"
  }
  set pin [odb::dbBPin_create $term]
  foreach strap $straps {
    odb::dbBox_create $pin $m9 {*}$strap
  }
  $pin setPlacementStatus FIRM
}
write_abstract_lef $out.raw

# OBSTRUCTIONS
# M1 to M8 are blocked over the L and nowhere else, so the notch stays free.
# Each signal pin keeps its layer's spacing to the obstruction. On M6 every
# reserved track stays open with its spacing on both sides.
proc subtract {rects box} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$box_x0 >= $x1 || $box_x1 <= $x0 || $box_y0 >= $y1 || $box_y1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$box_y0 > $y0} {
      lappend result [list $x0 $y0 $x1 $box_y0]
    }
    if {$box_y1 < $y1} {
      lappend result [list $x0 $box_y1 $x1 $y1]
    }
    set low [expr {max($y0, $box_y0)}]
    set high [expr {min($y1, $box_y1)}]
    if {$box_x0 > $x0} {
      lappend result [list $x0 $low $box_x0 $high]
    }
    if {$box_x1 < $x1} {
      lappend result [list $box_x1 $low $x1 $high]
    }
  }
  return $result
}

set pin_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set m6 [$tech findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set m6_clearance [expr {$half_width + [$m6 getSpacing]}]
set pitch [expr {round($::m6_pitch * $dbu)}]
set offset [expr {round($::m6_offset * $dbu)}]
set phase [reserved_phase [microns $die_height]]
set reserved 0

set obstruction_text {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
  set layer [$tech findLayer $name]
  set rects $outline
  if {$name eq "M6"} {
    for {set y [expr {$offset + $phase * $pitch}]} {$y - $half_width < $die_height} {incr y [expr {$::m6_period * $pitch}]} {
      set rects [subtract $rects [list 0 [expr {$y - $m6_clearance}] $die_width [expr {$y + $m6_clearance}]]]
      incr reserved
    }
  }
  if {[dict exists $pin_boxes $name]} {
    set spacing [$layer getSpacing]
    foreach box [dict get $pin_boxes $name] {
      lassign $box x0 y0 x1 y1
      set rects [subtract $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
    }
  }
  lappend obstruction_text "    LAYER $name ;"
  foreach rect [lsort -index 1 -integer [lsort -index 0 -integer $rects]] {
    lappend obstruction_text [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {microns $value}]]
  }
}
puts "Obstructions on M1 to M8, $reserved reserved M6 tracks open, phase $phase"

# The writer's obstructions cover the whole bounding box, notch included, so
# they are replaced.
set handle [open $out.raw]
set text [read $handle]
close $handle
set split [string first "\n  OBS\n" $text]
if {$split < 0} {
  error "no OBS section in [file tail $out].raw"
}
set handle [open $out w]
puts $handle [string range $text 0 $split]
puts $handle "  OBS"
puts $handle [join $obstruction_text \n]
puts $handle "  END"
puts $handle "END sde\n\nEND LIBRARY"
close $handle
file delete $out.raw
