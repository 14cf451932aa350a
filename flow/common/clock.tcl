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

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# of the ungated tree whose arrival brings the pin closest to the target: the
# registers' mean latency less an offset. An early SRAM clock gives the SRAM
# inputs the hold time that the macro needs and its outputs more setup time.
# A feed buffer beside that net's driver carries the long wire to the SRAM,
# so that the wire becomes a trunk net on M5 and M6. Hung straight from the
# tree net, the wire delayed the clock gates on that net by up to 30 ps at
# SS. Driven as a leaf net from a buffer beside the tree, it came out up to
# 50 ps off the tree's estimate after the global route.
proc attach_macro_clock_pins {detached clock_name offset_ps {pad_name BUFx2_ASAP7_75t_L} {tolerance_ps 9}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set feed_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set pad_master [[ord::get_db] findMaster $pad_name]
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

    set leaf_buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$count"]
    set leaf_net [odb::dbNet_create $block "clknet_sram_$count"]
    $leaf_net setSigType CLOCK
    [$leaf_buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    set inst_box [$inst getBBox]
    set x [expr {$pin_x <= [$inst_box xMin] + 1000 ? [$inst_box xMin] - 2000 : [$inst_box xMax] + 500}]
    $leaf_buffer setLocation $x $pin_y
    $leaf_buffer setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $feed_master "clkbuf_sram_feed_$count"]
    set feed_net [odb::dbNet_create $block "clknet_sram_feed_$count"]
    $feed_net setSigType CLOCK
    [$buffer findITerm Y] connect $feed_net
    [$leaf_buffer findITerm A] connect $feed_net
    $buffer setPlacementStatus PLACED

    # The nets are ranked by their driver's arrival plus one buffer and
    # about 0.6 ps a micron of wire to the SRAM. The first guess is measured,
    # and its error corrects the ranking for the rest, since two buffers and
    # the SRAM's pin load lie on the way. The ten nets ranked closest are
    # tried.
    set sram_pin [get_pins $inst_name/clk]
    set ranked {}
    foreach net [ungated_tree_nets $net_name] {
      set driver [net_driver_pin $net]
      if {$driver eq "" || [string match clkbuf_pad_* [get_full_name [$driver instance]]]
          || [string match clkbuf_sram_* [get_full_name [$driver instance]]]} {
        continue
      }
      set arrival [pin_latency $clock_name $driver]
      lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
      set wire [expr {0.6e-12 * (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      lappend ranked [list [expr {$arrival + 25e-12 + $wire}] $net $x $y]
    }
    set ranked [lsort -real -index 0 [lmap candidate $ranked {
      linsert $candidate 0 [expr {abs([lindex $candidate 0] - $target)}]
    }]]
    lassign [lindex $ranked 0] error predicted net x y
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set bias [expr {[pin_latency $clock_name $sram_pin] - $predicted}]
    [$buffer findITerm A] disconnect
    set ranked [lsort -real -index 0 [lmap candidate $ranked {
      lset candidate 0 [expr {abs([lindex $candidate 1] + $bias - $target)}]
    }]]

    # A pin that comes out late cannot be mended, so an early one is
    # preferred and padded up afterwards.
    set best {}
    set best_error {}
    foreach candidate [lrange $ranked 0 9] {
      lassign $candidate error predicted net x y
      $buffer setLocation $x $y
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set error [expr {[pin_latency $clock_name $sram_pin] - $target}]
      set error [expr {$error > $tolerance_ps * 1e-12 ? $error + 1e-9 : abs($error)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_location [list $x $y]
      }
      [$buffer findITerm A] disconnect
    }
    $buffer setLocation {*}$best_location
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set pads 0
    while {$target - [pin_latency $clock_name $sram_pin] > $tolerance_ps * 1e-12 && $pads < 6} {
      add_branch_pad [list pin [$buffer findITerm A]] $pad_master sram_${count}_$pads
      estimate_parasitics -placement
      incr pads
    }
    puts [format "clock: %s clk from %s and %d pads at %.1f ps, target %.1f ps" $inst_name [$best getName] $pads \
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

# GATED BRANCH BALANCING
# The tree builder balances the clock gates' branches only by their number
# of levels. On P14's tree their mean latencies spread over 75 ps at SS,
# while the registers behind one gate stayed within 5 ps (median). Each
# early branch gets a chain of buffers in front of its gate's clock pin, one
# buffer a round, until its mean at the slow corner lies within tolerance_ps
# of the latest branch's mean before padding. Registers with no gate above
# them are grouped by their leaf buffer and padded between that buffer and
# its registers. The target stays fixed, since a floating one rises with
# each overshoot. The SRAMs must still be detached here, and the SDC is
# read again afterwards so that the port budgets take the new mean latency.

proc branch_key {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $driver]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    if {$leaf eq "" && ![string match clkbuf_pad_* [$driver getName]]} {
      set leaf $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list leaf $leaf]
}

proc branch_means {clock_name} {
  estimate_parasitics -placement
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_name] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set key [branch_key $iterm]
    if {[lindex $key 1] eq ""} {
      continue
    }
    dict update sums $key entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0}}] count slow fast
      set entry [list [incr count] [expr {$slow + [dict get $corners slow]}] [expr {$fast + [dict get $corners fast]}]]
    }
  }
  return [dict map {key entry} $sums {
    lassign $entry count slow fast
    list [expr {$slow / $count * 1e12}] [expr {$fast / $count * 1e12}] $count
  }]
}

proc add_branch_pad {key master index} {
  set block [ord::get_db_block]
  lassign $key kind driver
  set pad [odb::dbInst_create $block $master "clkbuf_pad_$index"]
  set net [odb::dbNet_create $block "clknet_pad_$index"]
  $net setSigType CLOCK
  if {$kind in {gate pin}} {
    set clock_pin [expr {$kind eq "gate" ? [$driver findITerm CLK] : $driver}]
    set input [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    set loads [list $clock_pin]
  } else {
    # The registers may hang from a pad already, so the chain is followed
    # down to the net that drives them.
    set input [[$driver findITerm Y] getNet]
    while {1} {
      set next ""
      set loads {}
      foreach iterm [$input getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {[string match clkbuf_pad_* [$load getName]]} {
          set next [[$load findITerm Y] getNet]
        } elseif {![string match BUF* $load_master] && ![string match INV* $load_master] && ![string match ICG* $load_master]} {
          lappend loads $iterm
        }
      }
      if {$next eq ""} {
        break
      }
      set input $next
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  set points [lmap iterm $loads {
    set box [$iterm getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  lassign [group_centre $points] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

proc balance_gated_branches {clock_name buffer_name tolerance_ps max_rounds} {
  set master [[ord::get_db] findMaster $buffer_name]
  set_propagated_clock [get_clocks $clock_name]
  set added 0
  for {set round 1} {$round <= $max_rounds + 1} {incr round} {
    set means [branch_means $clock_name]
    set slow [dict values [dict map {key value} $means {lindex $value 0}]]
    set fast [dict values [dict map {key value} $means {lindex $value 1}]]
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}$slow]
    }
    puts [format "clock: round %d, %d branches, means %.1f to %.1f ps at SS, %.1f to %.1f ps at FF, target %.1f ps" \
      $round [dict size $means] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $target]
    if {$round > $max_rounds} {
      break
    }
    set padded 0
    dict for {key value} $means {
      if {$target - [lindex $value 0] > $tolerance_ps} {
        add_branch_pad $key $master $added
        incr added
        incr padded
      }
    }
    if {$padded == 0} {
      break
    }
  }
  puts "clock: $added buffers pad the branches of $clock_name"
  return $added
}
