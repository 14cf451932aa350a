source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/geometry.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# OUTLINE
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set corners [die_corners]
set notch_x [lindex [lsort -integer [lmap corner $corners {expr {[lindex $corner 0] ? [lindex $corner 0] : $die_width}}]] 0]
set notch_y [lindex [lsort -integer [lmap corner $corners {expr {[lindex $corner 1] ? [lindex $corner 1] : $die_height}}]] 0]
set aspect [expr {double($die_width) / $die_height}]
set notch_width [expr {double($die_width - $notch_x) / $die_width}]
set notch_height [expr {double($die_height - $notch_y) / $die_height}]
expect {[llength $corners] == 6} "die outline has [llength $corners] corners, an L has 6"
expect {abs($aspect - 1.6) < 0.02} "aspect ratio [format %.3f $aspect], target 1.6"
expect {abs($notch_width - 0.35) < 0.02} "notch is [format %.3f $notch_width] of the width, target 0.35"
expect {abs($notch_height - 0.45) < 0.02} "notch is [format %.3f $notch_height] of the height, target 0.45"
puts "outline [microns $die_width] x [microns $die_height] um, notch above x [microns $notch_x] y [microns $notch_y]"

# NOTCH
# Nothing of the block's own may lie in the notch: no cell, row, pin or
# supply wire.
foreach inst [$block getInsts] {
  expect {![overlaps [$inst getBBox] $notch_x $notch_y $die_width $die_height]} "[$inst getName] lies in the notch"
}
foreach row [$block getRows] {
  expect {![overlaps [$row getBBox] $notch_x $notch_y $die_width $die_height]} "row [$row getName] lies in the notch"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      expect {![overlaps $wire $notch_x $notch_y $die_width $die_height]} "[$net getName] wire in the notch"
    }
  }
}

# PINS
# Frame input, scatter output, core and stream clocks and resets and test
# ports on the south edge; the register port, done, clk_reg and rst_reg_n on
# the west edge inside the channel between u_part0 and u_part1.
set part0 [instance_matching {^u_part0$}]
set part1 [instance_matching {^u_part1$}]
set channel_low [[$part0 getBBox] yMax]
set channel_high [[$part1 getBBox] yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  expect {[llength $pins] == 1} "$name has [llength $pins] pins"
  foreach pin $pins {
    set box [$pin getBBox]
    if {[regexp {^(reg_|done$|clk_reg$|rst_reg_n$)} $name]} {
      expect {[$box xMin] == 0 && [$box yMin] >= $channel_low && [$box yMax] <= $channel_high} \
        "$name is not on the west edge between u_part0 and u_part1"
    } else {
      expect {[$box yMin] == 0} "$name is not on the south edge"
    }
  }
}

# PARTITIONS
# Every M6 track of a copy must fall on a top track, and its reserved set on
# the top's reserved set (R11). Every signal pin must sit on a track of its
# layer, and no port side may face the die edge.
set phase [reserved_phase [microns $die_height]]
lassign [platform_track M6 y] m6_first_track m6_track_pitch
set part_phase [reserved_phase [microns [[$part0 getMaster] getHeight]]]
expect {$part_phase == $phase} "partition reserved phase $part_phase, top $phase"
set copies [instances_of sde_part]
expect {[llength $copies] == 4} "[llength $copies] partition copies"
foreach inst $copies {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set height [$box getDY]
  expect {$orient in {R0 MX MY}} "$name has orientation $orient, only mirrors are allowed"
  expect {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $die_width && [$box yMax] <= $die_height} \
    "$name reaches outside the die"

  set misses 0
  for {set track 0} {$m6_first_track + $track * $m6_track_pitch < $height} {incr track} {
    set local [expr {$m6_first_track + $track * $m6_track_pitch}]
    set y [expr {$orient eq "MX" ? [$box yMax] - $local : [$box yMin] + $local}]
    set top_track [expr {($y - $m6_first_track) / $m6_track_pitch}]
    if {($y - $m6_first_track) % $m6_track_pitch != 0
        || ($track % 5 == $part_phase) != ($top_track % 5 == $phase)} {
      incr misses
    }
  }
  expect {$misses == 0} "$name: $misses M6 tracks off the top's tracks or reserved set"

  set off_track 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        set direction [[$shape getTechLayer] getDirection]
        if {$direction eq "HORIZONTAL"} {
          set local [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set position [expr {$orient eq "MX" ? [$box yMax] - $local : [$box yMin] + $local}]
          lassign [platform_track $layer y] offset pitch
        } else {
          set local [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set position [expr {$orient eq "MY" ? [$box xMax] - $local : [$box xMin] + $local}]
          lassign [platform_track $layer x] offset pitch
        }
        incr pin_count
        if {($position - $offset) % $pitch != 0} {
          incr off_track
        }
      }
    }
  }
  expect {$off_track == 0} "$name: $off_track of $pin_count signal pins off their layer's tracks"

  set sides [flip_sides [dict keys [pin_sides [$inst getMaster]]] $orient]
  foreach side $sides {
    set edge [dict get {N yMax S yMin E xMax W xMin} $side]
    set limit [dict get [dict create yMax $die_height yMin 0 xMax $die_width xMin 0] $edge]
    expect {[$box $edge] != $limit} "$name has ports on the die edge ($side)"
  }
  puts "$name $orient at ([microns [$box xMin]], [microns [$box yMin]]), top edge [microns [$box yMax]]"
}

# CHANNELS
set part2 [instance_matching {^u_part2$}]
set vertical_gap [expr {[[$part1 getBBox] yMin] - [[$part0 getBBox] yMax]}]
set horizontal_gap [expr {[[$part2 getBBox] xMin] - [[$part1 getBBox] xMax]}]
foreach gap [list $vertical_gap $horizontal_gap] {
  expect {$gap > 0 && $gap <= [dbu 12.0]} "channel of [microns $gap] um between partitions, limit 12 um"
}
puts "channels [microns $vertical_gap] um (u_part0 to u_part1), [microns $horizontal_gap] um (u_part1 to u_part2)"

# SHARED BANKS
# One row, west to east by index, back to back in pairs (even R0, odd MY)
# with 11 um pin channels between pairs.
set previous ""
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [instance_matching "^u_xbar\[./\]u_bank$bank\[./\]" fakeram_256x128]
  set box [$inst getBBox]
  expect {[$inst getOrient] eq [expr {$bank % 2 ? "MY" : "R0"}]} "bank $bank has orientation [$inst getOrient]"
  if {$previous ne ""} {
    expect {[$box yMin] == [$previous yMin]} "bank $bank is not in the row"
    set gap [expr {[$box xMin] - [$previous xMax]}]
    set wanted [expr {$bank % 2 ? 0 : [dbu 11.0]}]
    expect {abs($gap - $wanted) <= [dbu 0.1]} "gap of [microns $gap] um west of bank $bank, planned [microns $wanted]"
  }
  set previous $box
}

# RESERVED TRACKS
set reserved 0
set m6 [[ord::get_db_tech] findLayer M6]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box getDX] >= $die_width} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expect {($y - $m6_first_track) % $m6_track_pitch == 0 && (($y - $m6_first_track) / $m6_track_pitch) % 5 == $phase} \
      "M6 obstruction at y [microns $y] is not on a reserved track"
    incr reserved
  }
}
set expected [expr {($die_height - $m6_first_track) / (5 * $m6_track_pitch)}]
expect {abs($reserved - $expected) <= 1} "$reserved reserved M6 tracks blocked, about $expected expected"
puts "$reserved reserved M6 tracks, phase $phase"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "floorplan check: FAIL ([llength $failures])"
  exit 1
}
puts "floorplan check: PASS"
