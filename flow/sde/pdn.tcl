source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/geometry.tcl

load_stage floorplan
set block [ord::get_db_block]
set phase [reserved_phase [microns [[$block getDieArea] yMax]]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M9 straps are the block's supply pins. The IR check feeds them at the
# bump sites that bumps.tcl lists.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 strap groups
# Wider M6 needs 0.072 um spacing and would cover a reserved track, so each
# strap is four minimum-width wires on the free tracks of one 0.32 um period.
# VDD takes period 0 and VSS period 8 of every 17 (5.44 um). Offsets count
# from the core's lower edge.
lassign [platform_track M6 y] m6_first_track m6_track_pitch
set core_bottom [[$block getCoreArea] yMin]
set first_period [expr {int(ceil(double($core_bottom - $m6_first_track) / (5 * $m6_track_pitch)))}]
set group_pitch [expr {17 * 5 * $m6_track_pitch}]
foreach {net period} {VDD 0 VSS 8} {
  for {set slot 1} {$slot <= 4} {incr slot} {
    set track [expr {5 * ($first_period + $period) + ($::phase + $slot) % 5}]
    set centre [expr {$m6_first_track + $track * $m6_track_pitch}]
    add_pdn_stripe -grid core -layer M6 -nets $net -width 0.032 \
      -pitch [microns $group_pitch] -offset [microns [expr {$centre - $core_bottom}]]
  }
}

# M7 to M9 mesh
# M7 and M8 are twice as dense as M9, since the copies' own drop leaves the
# top little of its share (Specification, section 10.6): at M9's pitch the
# copies read 17 to 20 mV at the top (run T11). The M7 straps take a tenth
# of M7, which also carries signals and the clock trunks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.176 -pitch 5.44 -offset 2.72
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.125
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.125

# The M8 and M9 via arrays need a wider cut pitch than the default to keep
# the V7 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# The M4 supply pins of the banks take vias from the M5 straps that cross
# them. The column sum SRAMs draw about ten times the banks' current per um2
# and read 7 to 9% drop on the core straps alone (run T11). With their own M5
# pairs every 1.08 um their VSS pins were still the top's worst nodes (10.4
# mV, T16), so the pairs stand every 0.54 um, which halves the run along each
# 96 nm M4 pin line to the next cut.
define_pdn_grid -name srams -macro -cells fakeram_256x128 \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

define_pdn_grid -name column_sums -macro -cells fakeram7_64x28 \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid column_sums -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid column_sums -layers {M4 M5}

pdngen

# M6 GROUP VIAS
# pdngen finds no legal via from an M5 strap to a minimum-width M6 wire (it
# keeps the M5 enclosure inside the wire), and its M6 to M7 arrays put cuts on
# neighbouring tracks 32 nm apart, below the V5 and V6 spacing. Its M6 to M7
# arrays are removed, and both levels get single cuts that alternate in x
# between neighbouring wires of a group. The partitions' M6 supply pins are
# joined to the M7 straps the same way.
proc wires_on {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

proc partition_pins {net layer_name} {
  set boxes {}
  foreach inst [instances_of sde_part] {
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          set x0 [$shape xMin]
          set x1 [$shape xMax]
          set y0 [$shape yMin]
          set y1 [$shape yMax]
          if {$orient eq "MX"} {
            lassign [list [expr {[$bbox getDY] - $y1}] [expr {[$bbox getDY] - $y0}]] y0 y1
          } elseif {$orient eq "MY"} {
            lassign [list [expr {[$bbox getDX] - $x1}] [expr {[$bbox getDX] - $x0}]] x0 x1
          } elseif {$orient ne "R0"} {
            error "[$inst getName] has orientation $orient"
          }
          lappend boxes [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
                              [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
        }
      }
    }
  }
  return $boxes
}

# Slot 1 to 4 of an M6 wire inside its 0.32 um period
proc group_slot {y_centre} {
  lassign [platform_track M6 y] offset pitch
  set slot [expr {(($y_centre - $offset) / $pitch - $::phase) % 5}]
  if {($y_centre - $offset) % $pitch != 0 || $slot == 0} {
    error "M6 supply wire at y [microns $y_centre] is off the free tracks"
  }
  return $slot
}

# Index of the 0.32 um period that holds an M6 supply wire's group
proc group_period {y_centre} {
  lassign [platform_track M6 y] offset pitch
  set track [expr {($y_centre - $offset) / $pitch}]
  return [expr {($track - ($::phase + [group_slot $y_centre]) % 5) / 5}]
}

# Cuts where vertical straps cross M6 wires. Odd slots start 'first' from the
# strap's left edge, even slots 'stagger' further, then one every 'step'. A
# cut whose strap enclosure would pass the strap's end is left out, because
# the enclosure would bend the strap (M5.AUX.3).
proc stitch {swire via m6_wires straps first stagger step margin} {
  set reach [[$via getBBox] yMax]
  set count 0
  foreach wire $m6_wires {
    lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
    set y [expr {($wire_y0 + $wire_y1) / 2}]
    set offset [expr {$first + ([group_slot $y] % 2 == 0 ? $stagger : 0)}]
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      if {$y - $reach < $strap_y0 || $y + $reach > $strap_y1
          || $strap_x1 < $wire_x0 || $strap_x0 > $wire_x1} {
        continue
      }
      for {set x [expr {$strap_x0 + $offset}]} {$x <= $strap_x1 - $margin} {incr x $step} {
        if {$x - $margin >= $wire_x0 && $x + $margin <= $wire_x1} {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr count
        }
      }
    }
  }
  return $count
}

set tech [ord::get_db_tech]

# M6 GROUP WIRES
# pdngen removes as floating every wire that its own M6 to M7 arrays cannot
# reach, and keeps one wire of each group. The other three are drawn here
# over the kept wire's length.
lassign [platform_track M6 y] m6_first_track m6_track_pitch
set m6_layer [$tech findLayer M6]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set drawn {}
  foreach wire [wires_on $net M6] {
    lassign $wire x0 y0 x1 y1
    dict set drawn [list $x0 [expr {($y0 + $y1) / 2}]] 1
  }
  foreach wire [wires_on $net M6] {
    lassign $wire x0 y0 x1 y1
    set period [group_period [expr {($y0 + $y1) / 2}]]
    for {set slot 1} {$slot <= 4} {incr slot} {
      set y [expr {$m6_first_track + (5 * $period + ($::phase + $slot) % 5) * $m6_track_pitch}]
      if {![dict exists $drawn [list $x0 $y]]} {
        odb::dbSBox_create $swire $m6_layer $x0 [expr {$y - ($y1 - $y0) / 2}] $x1 [expr {$y + ($y1 - $y0) / 2}] STRIPE
        dict set drawn [list $x0 $y] 1
      }
    }
  }
}

# COLUMN SUM GROUPS
# Over each column sum SRAM and its halo every other free period takes a
# group, VDD and VSS in turn, long enough to cross two M7 straps of each net
# beyond the SRAM.
set m6_period [expr {5 * $m6_track_pitch}]
set m6_width [$m6_layer getWidth]
set taken {}
foreach net_name {VDD VSS} {
  foreach wire [wires_on [$block findNet $net_name] M6] {
    lassign $wire x0 y0 x1 y1
    dict set taken [group_period [expr {($y0 + $y1) / 2}]] 1
  }
}
foreach inst [instances_of fakeram7_64x28] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [dbu 10.88]}]
  set x1 [expr {[$box xMax] + [dbu 10.88]}]
  set first [expr {int(ceil(double([$box yMin] - [dbu 2.0] - $m6_first_track) / $m6_period))}]
  set last [expr {int(floor(double([$box yMax] + [dbu 2.0] - $m6_first_track) / $m6_period)) - 1}]
  set turn 0
  for {set period $first} {$period <= $last} {incr period 2} {
    if {[dict exists $taken [expr {$period - 1}]] || [dict exists $taken $period]
        || [dict exists $taken [expr {$period + 1}]]} {
      continue
    }
    set net [$block findNet [lindex {VDD VSS} $turn]]
    set swire [lindex [$net getSWires] 0]
    for {set slot 1} {$slot <= 4} {incr slot} {
      set y [expr {$m6_first_track + (5 * $period + ($::phase + $slot) % 5) * $m6_track_pitch}]
      odb::dbSBox_create $swire $m6_layer $x0 [expr {$y - $m6_width / 2}] $x1 [expr {$y + $m6_width / 2}] STRIPE
    }
    dict set taken $period 1
    set turn [expr {1 - $turn}]
  }
}

# SOUTH STRAP ENDS
# The VDD M5 straps start at the first VDD rail, inside the lowest VDD M6
# group, whose V5 enclosures hung past their ends and bent them (M5.AUX.3,
# run T11). They are carried down to the VSS straps' south end.
set m5_floor [lindex [lsort -integer [lmap wire [wires_on [$block findNet VSS] M5] {lindex $wire 1}]] 0]
set m5_layer [$tech findLayer M5]
set net [$block findNet VDD]
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $m5_layer && [$wire yMin] > $m5_floor
        && [$wire yMin] < $core_bottom + [dbu 0.27]} {
      odb::dbSBox_create $swire $m5_layer [$wire xMin] $m5_floor [$wire xMax] [$wire yMax] STRIPE
      odb::dbSBox_destroy $wire
    }
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL"
          && [[[$wire getBlockVia] getBottomLayer] getName] eq "M6"} {
        odb::dbSBox_destroy $wire
      }
    }
  }
  set swire [lindex [$net getSWires] 0]

  # V5: one cut per crossing, 29 nm left or right of the 0.12 um strap's centre
  set v5_cuts [stitch $swire [$tech findVia VIA56] [wires_on $net M6] [wires_on $net M5] \
    [dbu 0.031] [dbu 0.058] [dbu 1.0] [dbu 0.023]]

  # V6: a cut every 0.156 um along the 0.544 um strap, staggered by 0.078 um
  set m6_wires [concat [wires_on $net M6] [partition_pins $net M6]]
  set v6_cuts [stitch $swire [$tech findVia VIA67] $m6_wires [wires_on $net M7] \
    [dbu 0.016] [dbu 0.078] [dbu 0.156] [dbu 0.027]]
  puts "$net_name: $v5_cuts M5 to M6 cuts, $v6_cuts M6 to M7 cuts"
}

# CHECKS
# A broken grid is kept under another name for inspection.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    save_stage pdn_failed
    error "power grid check failed on $net: $message"
  }
}

save_stage pdn
