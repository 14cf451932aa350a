source [file dirname [info script]]/../common/kit.tcl
source $::flow/sde/geometry.tcl

read_db $::build/pdn.odb
set block [ord::get_db_block]

# BUMP SITES
# VDD and VSS bumps alternate every 25 um along x, 50 um apart in y, so each
# rail has a bump every 50 um. Each bump moves to the nearest point midway
# between two M9 straps of its own net (at most 6.25 um), so that its 16 um
# pad lands on both. A pad must lie inside the die and clear of the notch.
# The IR check feeds each rail at three points on each of those two straps.
set pitch [dbu 50.0]
set pad_half [dbu 8.0]
lassign [lindex [lsort -integer -index 0 [die_corners]] end] die_width
set die_height [[$block getDieArea] yMax]
foreach corner [die_corners] {
  lassign $corner x y
  if {$x != 0 && $x != $die_width} {
    set notch_x $x
  }
  if {$y != 0 && $y != $die_height} {
    set notch_y $y
  }
}

proc inside {x y} {
  global die_width die_height notch_x notch_y pad_half
  if {$x - $pad_half < 0 || $y - $pad_half < 0 || $x + $pad_half > $die_width || $y + $pad_half > $die_height} {
    return 0
  }
  return [expr {$x + $pad_half <= $notch_x || $y + $pad_half <= $notch_y}]
}

set output [open $::build/power_sources.toml w]
foreach {net_name shift} {VDD 0 VSS 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer $straps]
  set points {}
  set bumps 0
  for {set y [expr {$pitch / 2}]} {$y < $die_height} {incr y $pitch} {
    for {set nominal [expr {$pitch / 2 + $shift * $pitch / 2}]} {$nominal < $die_width} {incr nominal $pitch} {
      set best {}
      foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
        set centre [expr {($left + $right) / 2}]
        if {$best eq "" || abs($centre - $nominal) < abs([lindex $best 0] - $nominal)} {
          set best [list $centre $left $right]
        }
      }
      lassign $best x left right
      if {![inside $x $y]} {
        continue
      }
      incr bumps
      foreach strap [list $left $right] {
        foreach offset {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} [microns $strap] [microns [expr {$y + [dbu $offset]}]]]
        }
      }
    }
  }
  puts $output "sources.$net_name = \[[join $points ", "]\]"
  puts "$net_name: $bumps bumps, [llength $points] feed points"
}
close $output
