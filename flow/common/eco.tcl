# Steps of an ECO on a routed database: edits that the resizer does not make,
# legalization of the changed cells only, and the wires that must be routed
# again.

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

# The wires of every signal net are destroyed, so that the router takes
# them again from their guides, and a clock net keeps its wires unless a
# changed cell sits on it. An incremental route of only the changed cells'
# nets stopped in its third iteration with DRT-1231 (a pin without access
# point) on flops whose nets it had not touched, twice (run P12). Routed
# again with the signals, the clock moved: P14's sign-off skew read
# 100.4 ps against 84.5 ps before its ECO. Returns the number of nets.
proc destroy_signal_wires {changed} {
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set count 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    if {$type eq "CLOCK" && ![dict exists $touched [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco: $kept clock nets keep their wires"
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
