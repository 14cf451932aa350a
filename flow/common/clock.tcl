# MACRO CLOCK PINS
# SRAM clock pins are taken off their net before the tree is built, and each
# is given a leaf buffer of its own afterwards, driven from the same tree
# level as the nearest leaf buffer of the registers on that net.

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc detach_macro_clock_pins {} {
  set detached {}
  foreach inst [sram_instances] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    lappend detached [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] SRAM clock pins detached"
  return $detached
}

# The net that a clock buffer's input hangs from, traced up through buffers
# and inverters. A clock gate on the way makes it a gated branch.
proc clock_branch_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Nets of the ungated tree below a root net, through buffers and inverters.
proc ungated_tree_nets {root_name} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Mean latency of the registers' clock pins, and the latency at one pin,
# both at the slow corner in seconds.
proc register_latency {clock_name} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_name] {
    lappend values [dict get $corners slow]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_latency {clock_name pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] $clock_name slow]
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Each SRAM gets a buffer of its own beside its clock pin, hung from the net
# of the ungated tree whose arrival brings the pin closest to the target: the
# registers' mean latency less an offset. An early SRAM clock gives the SRAM
# inputs the hold time that the macro needs and its outputs more setup time.
proc attach_macro_clock_pins {detached clock_name offset_ps} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  estimate_parasitics -placement
  set target [expr {[register_latency $clock_name] - $offset_ps * 1e-12}]
  set count 0
  foreach entry $detached {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$count"]
    set leaf_net [odb::dbNet_create $block "clknet_sram_$count"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    set inst_box [$inst getBBox]
    set x [expr {$pin_x <= [$inst_box xMin] + 1000 ? [$inst_box xMin] - 2000 : [$inst_box xMax] + 500}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    # The ten nets whose drivers' arrivals, plus one buffer and about 0.6 ps
    # a micron of wire, come closest to the target are tried, and the one
    # that brings the pin closest is kept.
    set sram_pin [get_pins $inst_name/clk]
    set ranked {}
    foreach net [ungated_tree_nets $net_name] {
      set driver [net_driver_pin $net]
      if {$driver eq ""} {
        continue
      }
      set arrival [pin_latency $clock_name $driver]
      lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
      set wire [expr {0.6e-12 * (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      lappend ranked [list [expr {abs($arrival + 25e-12 + $wire - $target)}] $net]
    }
    set best {}
    set best_error {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
      set net [lindex $candidate 1]
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set error [expr {abs([pin_latency $clock_name $sram_pin] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "clock: %s clk from %s at %.1f ps, target %.1f ps" $inst_name [$best getName] \
      [expr {[pin_latency $clock_name $sram_pin] * 1e12}] [expr {$target * 1e12}]]
    incr count
  }
}

# WIDE LEAF NETS
# The tree builder gives some leaf buffers sinks in two groups 25 um apart
# (a clock-gate branch whose registers sit in two places). Routed round
# their neighbours, such a net carried 236 um of M2 to M4 wire for 11 pins
# and a slew of 382 ps. A buffer's sinks are split here, at the widest gap
# along the longer side, until each group spans at most max_span_um (half
# perimeter). Each further group gets a copy of the buffer beside it, driven
# from the same net as the original, so it stays on the same tree level.

proc sink_groups {points limit} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || $dx + $dy <= $limit} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [sink_groups [lrange $sorted $cut end] $limit]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach point $group {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc split_wide_leaf_nets {max_span_um} {
  set block [ord::get_db_block]
  set limit [expr {round($max_span_um * [$block getDefUnits])}]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  set split 0
  set added 0
  foreach net $clock_nets {
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq "" || [llength $points] < 2} {
      continue
    }
    # Trunk nets, whose loads are buffers further down, are long by design.
    set leaf 1
    foreach point $points {
      set load [[[lindex $point 0] getInst] getMaster]
      if {[string match BUF* [$load getName]] || [string match INV* [$load getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      continue
    }
    set groups [sink_groups $points $limit]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set input [[$driver findITerm A] getNet]
    lassign [group_centre [lindex $groups 0]] x y
    $driver setLocation $x $y
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block $master "clkbuf_split_$added"]
      set copy_net [odb::dbNet_create $block "clknet_split_$added"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [group_centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  puts "clock: $split leaf nets wider than $max_span_um um split, $added buffers added"
  return $added
}
