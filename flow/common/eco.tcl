# Steps of an ECO on a routed database: edits that the resizer does not make,
# legalization of the changed cells only, and the wires that must be routed
# again.

# A leaf buffer of a clock tree can end far from its registers when later
# legalization moves either of them. Each clock buffer whose loads are all
# registers or macros, and whose load centre lies more than max_distance_um
# from it (Manhattan), goes back to that centre. Returns the moved buffers.
proc recentre_leaf_drivers {max_distance_um} {
  set block [ord::get_db_block]
  set limit [expr {round($max_distance_um * [$block getDefUnits])}]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads 0
    set x 0
    set y 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set name [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $name] || [string match INV* $name]} {
          set leaf 0
        }
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
    if {$driver eq "" || !$leaf || $loads == 0} {
      continue
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]] || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    set box [$driver getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $x) + abs($cy - $y) > $limit} {
      puts [format "eco: %s moved %.1f um to its %d loads" [$driver getName] \
        [expr {(abs($cx - $x) + abs($cy - $y)) / double([$block getDefUnits])}] $loads]
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      lappend moved $driver
    }
  }
  return $moved
}

# A data net whose far loads see a slow edge on the routed wire gets a buffer
# of the driver's size at the centre of the loads whose slew at the slow
# corner exceeds limit_ns. Returns the new buffers.
proc buffer_slow_loads {limit_ns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set groups [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ns * 1000.0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict lappend groups [get_full_name $net] $pin
  }
  set added {}
  set index 0
  foreach name [lsort [dict keys $groups]] {
    set dbnet [sta::sta_to_db_net [get_nets $name]]
    if {[$dbnet getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [$db findMaster BUFx4f_ASAP7_75t_R]
    }
    set new_net [odb::dbNet_create $block "eco_slew_net_$index"]
    set buffer [odb::dbInst_create $block $master "eco_slew_buf_$index"]
    [$buffer findITerm A] connect $dbnet
    [$buffer findITerm Y] connect $new_net
    set x 0
    set y 0
    set pins [dict get $groups $name]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $new_net
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: [$buffer getName] ([$master getName]) takes [llength $pins] loads of $name"
    lappend added $buffer
    incr index
  }
  return $added
}

# The masters of all cells, to find the new and resized ones afterwards.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only the given cells move: the rest are locked around the legalization.
proc legalize_only {cells} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every signal and clock net are destroyed, so that the router
# takes the whole design again from its guides. An incremental route of only
# the changed cells' nets stopped in its third iteration with DRT-1231 (a pin
# without access point) on flops whose nets it had not touched, twice (run
# P12), so the whole partition is routed again. Returns the number of nets.
proc destroy_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The detailed router takes every net that has guides as a net to route,
# whether or not it has wires (runs P9 and P11's first attempt: 662,220 and
# 682,928 violations in the first iteration, with the old wires still in
# place). Guides are kept only on the nets whose wires were destroyed.
proc keep_guides_of_unrouted_nets {} {
  set cleared 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    } elseif {[llength [$net getGuides]] > 0} {
      incr kept
    }
  }
  puts "eco: guides cleared on $cleared routed nets, kept on $kept nets to route"
}
