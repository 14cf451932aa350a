# ROUTING LAYERS
set ::signal_layers M2-M6
set ::clock_trunk_layers M5-M6

# Clock nets above the leaf level stay on M5 and M6. The tree builder
# estimates its wires on M5 and the router takes the same range for clocks.
proc set_clock_trunk_layers {{rc_layer M5}} {
  set_wire_rc -clock -layer $rc_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

# PADDING
# One site on each side of every cell with five or more signal pins, found
# from the masters that the design can use.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr pins
        }
      }
      if {$pins >= 5} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc set_cell_padding {} {
  set names [padded_masters]
  set_placement_padding -masters $names -left 1 -right 1
  return $names
}

# RESERVED M6 TRACKS
# M6 tracks lie at y = 0.016 + 0.064 n from the die origin. Tracks with
# n mod 5 = phase are blocked over the whole outline for the chip's own
# feedthroughs.
set ::m6_offset 0.016
set ::m6_pitch 0.064
set ::m6_period 5

proc reserved_phase {die_height} {
  set last [expr {round(($die_height - 2 * $::m6_offset) / $::m6_pitch)}]
  for {set phase 0} {$phase < $::m6_period} {incr phase} {
    if {(($last - $phase) % $::m6_period) == $phase} {
      return $phase
    }
  }
  error "no reserved phase is symmetric for a die height of $die_height um"
}

proc reserve_m6_tracks {phase} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set half_width [expr {[$layer getWidth] / 2}]
  set pitch [expr {round($::m6_pitch * $dbu)}]
  set offset [expr {round($::m6_offset * $dbu)}]
  set count 0
  for {set n $phase} {$offset + $n * $pitch + $half_width <= [$die yMax]} {incr n $::m6_period} {
    set y [expr {$offset + $n * $pitch}]
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    incr count
  }
  return $count
}

# M6 STRAP GROUPS
# Groups of minimum-width wires on the four free tracks of a period, one net
# to a group, repeated every pitch. Each wire drops onto every M5 strap of
# its net, with the cuts of neighbouring tracks staggered by 0.048 um in x.
proc add_m6_strap_groups {phase pitch first_periods} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set layer [$tech findLayer M6]
  set via [$tech findVia VIA56]
  set width [$layer getWidth]
  set core [$block getCoreArea]
  set period_dbu [expr {round($::m6_period * $::m6_pitch * $dbu)}]
  set pitch_dbu [expr {round($pitch * $dbu)}]
  set track_dbu [expr {round($::m6_pitch * $dbu)}]
  set offset_dbu [expr {round($::m6_offset * $dbu)}]
  set stagger [expr {round(0.024 * $dbu)}]
  set count 0
  set ::m6_floating_skipped 0

  foreach {net_name first_period} $first_periods {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set swire [odb::dbSWire_create $net ROUTED]

    set first [expr {$offset_dbu + ($first_period * $::m6_period + $phase + 1) * $track_dbu}]
    for {set base $first} {$base + 3 * $track_dbu + $width / 2 <= [$core yMax]} {incr base $pitch_dbu} {
      for {set slot 0} {$slot < 4} {incr slot} {
        set y [expr {$base + $slot * $track_dbu}]
        set y_low [expr {$y - $width / 2}]
        set y_high [expr {$y + $width / 2}]
        set shift [expr {$slot % 2 ? $stagger : -$stagger}]
        set drops {}
        foreach strap $straps {
          lassign $strap x strap_low strap_high
          if {$y_low >= $strap_low && $y_high <= $strap_high} {
            lappend drops [expr {$x + $shift}]
          }
        }
        # A wire that no strap of its net reaches would float: it is left out.
        if {![llength $drops]} {
          incr ::m6_floating_skipped
          continue
        }
        odb::dbSBox_create $swire $layer [$core xMin] $y_low [$core xMax] $y_high STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$core xMin] $y_low [$core xMax] $y_high
        $pin setPlacementStatus FIRM
        foreach x $drops {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr count
      }
    }
  }
  return $count
}
