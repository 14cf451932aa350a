set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/rules.tcl

set kind $::env(KIND)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

proc swap_to {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  $inst swapMaster $master
}

switch $kind {
  rules {
    # CLOCK WIRE BELOW THE TRUNK LAYERS
    # A 5 um jog on the layer under the lowest trunk layer, starting at the
    # end of the longest piece of the clock port's net, which drives the
    # first buffer of the tree.
    set net [$block findNet clk_core]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "clk_core has no wires"
    }
    set low_layer [$tech findRoutingLayer [expr {[[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 0]] getRoutingLevel] - 1}]]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    set longest 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {![$shape isVia] && $length > $longest} {
          set longest $length
          set x [$shape xMax]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder append $wire
    $encoder newPath $low_layer ROUTED
    $encoder addPoint $x $y
    set die [$block getDieArea]
    set step_x [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? 5 * $dbu : -5 * $dbu}]
    set step_y [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? 5 * $dbu : -5 * $dbu}]
    if {[$low_layer getDirection] eq "HORIZONTAL"} {
      $encoder addPoint [expr {$x + $step_x}] $y
    } else {
      $encoder addPoint $x [expr {$y + $step_y}]
    }
    $encoder end
    puts "plant: [$low_layer getName] wire on clk_core at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"

    # PADDED CELL ABUTTED
    # The first padded cell with a logic neighbour on its right is moved up
    # against it.
    set by_row {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [signal_pins $master] == 0} {
        continue
      }
      dict lappend by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
    }
    set moved ""
    dict for {row members} $by_row {
      set members [lsort -integer -index 0 $members]
      foreach current [lrange $members 0 end-1] next [lrange $members 1 end] {
        set inst [lindex $current 1]
        if {[signal_pins [$inst getMaster]] >= 5} {
          set neighbour [lindex $next 1]
          set width [[$inst getMaster] getWidth]
          $inst setLocation [expr {[[$neighbour getBBox] xMin] - $width}] [[$inst getBBox] yMin]
          set moved [$inst getName]
          break
        }
      }
      if {$moved ne ""} {
        break
      }
    }
    puts "plant: $moved abuts its right neighbour"

    # SUPPLY WIRE ON A RESERVED M6 TRACK
    set m6 [$tech findLayer M6]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set phase [reserved_phase [expr {[$die dy] / double($dbu)}]]
    set track [expr {$phase + 5 * (([$core yMin] / round($::m6_pitch * $dbu)) / 5 + 2)}]
    set y [expr {round($::m6_offset * $dbu) + $track * round($::m6_pitch * $dbu)}]
    set half [expr {[$m6 getWidth] / 2}]
    set supply [$block findNet VDD]
    set swire [lindex [$supply getSWires] 0]
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half}] [expr {[$core xMin] + 2 * $dbu}] [expr {$y + $half}] STRIPE
    puts "plant: VDD M6 wire on reserved track $track at y [expr {$y / double($dbu)}]"
  }

  slvt {
    # Two cells in five with signal pins go to their SLVT twins.
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set count 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [signal_pins [$inst getMaster]] == 0} {
        continue
      }
      if {[incr count] % 5 < 2 && [regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        swap_to $inst $twin
        incr swapped
      }
    }
    puts "plant: $swapped of $count cells swapped to SLVT"
  }

  utilization {
    # Every buffer and inverter upsized in place, as by a runaway resizer.
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        swap_to $inst BUFx24_ASAP7_75t_$flavour
        incr swapped
      } elseif {[regexp {^INVx[0-9p]+_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        swap_to $inst INVx13_ASAP7_75t_$flavour
        incr swapped
      }
    }
    puts "plant: $swapped buffers and inverters upsized"
  }

  channel {
    # u_part0 moved south by 2.56 um, a multiple of the M6 reserved period,
    # which widens the channel under u_part1 to over 12 um.
    set copy [$block findInst u_part0]
    set box [$copy getBBox]
    set y [expr {[$box yMin] - round(2.56 * $dbu)}]
    set status [$copy getPlacementStatus]
    $copy setPlacementStatus PLACED
    $copy setLocation [$box xMin] $y
    $copy setPlacementStatus $status
    puts "plant: u_part0 moved to y [expr {$y / double($dbu)}]"
  }

  jogs {
    # SHORT ON M7
    # An M7 piece of a signal net laid along the first M7 wire of a clock
    # net, which the router's checker must report as a marker that the
    # database before the clock jogs did not have.
    set target ""
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
      }
      $paths begin [$net getWire]
      while {$target eq "" && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && [$shape yMax] - [$shape yMin] > 200} {
            set target [list [$net getName] [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
            break
          }
        }
      }
      if {$target ne ""} {
        break
      }
    }
    if {$target eq ""} {
      error "no clock net with an M7 wire"
    }
    lassign $target clock x y0 y1
    set victim ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set victim $net
        break
      }
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder append [$victim getWire]
    $encoder newPath [$tech findLayer M7] ROUTED
    $encoder addPoint $x [expr {$y0 + 50}]
    $encoder addPoint $x [expr {$y1 - 50}]
    $encoder end
    puts "plant: M7 piece of [$victim getName] on $clock at x [expr {$x / double($dbu)}]"
  }

  default {
    error "unknown KIND $kind"
  }
}

write_db $::env(OUT)
if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog $::env(NETLIST_OUT)
}
