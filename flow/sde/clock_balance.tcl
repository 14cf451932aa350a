# CLOCK BALANCING
# The tree builder balances the gated branches and the copies' macro tree
# against the register tree only coarsely. Every core clock sink (a register,
# or a partition copy with its insertion delay) is brought up to a common
# target at SS, the arrival that 90% of the sinks reach. Delay buffers go as
# high in the tree as the earliest sink below allows, so that one chain
# serves a whole branch.

proc clock_pin_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow] * 1e12}]
}


# About the delay of one BUFx2 at SS between two clock pins
set ::clock_delay_step 22.0

# Sink arrivals at SS in ps, keyed by the db pin name
proc sink_arrivals {insertion_ps} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals [iterm_name $iterm] [expr {[dict get $corners slow] * 1e12}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sde_part"} {
      set arrival [slow_arrival [get_pins [$inst getName]/clk_core]]
      dict set arrivals [$inst getName]/clk_core [expr {$arrival + $insertion_ps}]
    }
  }
  return $arrivals
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|ICG)} $master]} {
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    return [$output getNet]
  }
  return NULL
}

# Least slack to the target among the sinks below a clock input
proc branch_room {iterm} {
  set name [iterm_name $iterm]
  if {[dict exists $::branch_room $name]} {
    return [dict get $::branch_room $name]
  }
  if {[dict exists $::sink_arrival $name]} {
    set room [expr {max(0.0, $::clock_target - [dict get $::sink_arrival $name])}]
  } else {
    set room 1e9
    set net [clock_cell_output [$iterm getInst]]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set room [expr {min($room, [branch_room $load])}]
        }
      }
    }
  }
  dict set ::branch_room $name $room
  return $room
}

proc place_delay {iterm applied} {
  set room [branch_room $iterm]
  if {$room < 1e8 && $room - $applied >= $::clock_delay_step} {
    set count [expr {min(12, int(($room - $applied) / $::clock_delay_step))}]
    add_clock_delay $iterm $count
    set applied [expr {$applied + $count * $::clock_delay_step}]
    incr ::clock_delay_added $count
  }
  if {![dict exists $::sink_arrival [iterm_name $iterm]]} {
    set net [clock_cell_output [$iterm getInst]]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          place_delay $load $applied
        }
      }
    }
  }
}

proc balance_clock {insertion_ps rounds} {
  set ::clock_delay_count [expr {[info exists ::clock_delay_count] ? $::clock_delay_count : 0}]
  set root [[[ord::get_db_block] findBTerm clk_core] getNet]
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set ::sink_arrival [sink_arrivals $insertion_ps]
    set all [lsort -real [dict values $::sink_arrival]]
    if {$round == 0} {
      set ::clock_target [lindex $all [expr {int(0.9 * [llength $all])}]]
    }
    puts [format "clock balance round %d: sinks %.1f to %.1f ps at SS, target %.1f ps" \
      $round [lindex $all 0] [lindex $all end] $::clock_target]
    if {$round == $rounds} {
      break
    }
    set ::branch_room [dict create]
    set ::clock_delay_added 0
    foreach load [$root getITerms] {
      if {[$load isInputSignal]} {
        place_delay $load 0.0
      }
    }
    puts "clock balance round $round: $::clock_delay_added delay buffers"
  }
}

proc add_clock_delay {iterm count} {
  set head $iterm
  set core [[ord::get_db_block] getCoreArea]
  lassign [$iterm getAvgXY] placed x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set dbu [[ord::get_db_block] getDefUnits]
  for {set index 0} {$index < $count} {incr index} {
    set name "clkdelay_$::clock_delay_count"
    # A BUFx2 on a copy's clock pin (20 fF) gave it 157 ps of slew at SS.
    set cell BUFx2_ASAP7_75t_R
    if {$index == 0 && [[$iterm getInst] isBlock]} {
      set cell BUFx12f_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $head]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    set buffer [[net_driver [$head getNet]] getInst]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set head [$buffer findITerm A]
    incr ::clock_delay_count
  }
}

# The partition's insertion delay, from its model's clock tree path arc
proc clock_tree_path_delay {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path arc in $liberty"
  }
  return $delay
}

# Spread of the core clock over the hierarchy at each corner: the top's
# registers, the SRAM clock buffers, and each copy's pin plus its insertion
# delay. Returns the larger spread in ps.
proc report_core_clock_spread {insertion} {
  set worst 0.0
  set registers [dict get [::clock_arrival::latencies] clk_core]
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $registers {
      if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        lappend values [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    set registers_low [tcl::mathfunc::min {*}$values]
    set registers_high [tcl::mathfunc::max {*}$values]
    set others {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getName] eq "sde_part"} {
        set pin [get_pins $name/clk_core]
        set delay [dict get $insertion $corner]
      } elseif {[string match clkbuf_sram_* $name]} {
        set pin [get_pins $name/Y]
        set delay 0.0
      } else {
        continue
      }
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend others [expr {[dict get $arrival clk_core $corner] * 1e12 + $delay}]
    }
    lappend values {*}$others
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "core clock %s: registers %.1f to %.1f ps, SRAMs and copies %.1f to %.1f ps, spread %.1f ps" \
      $corner $registers_low $registers_high [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] $spread]
    set worst [expr {max($worst, $spread)}]
  }
  return $worst
}

# TRUNK AND LEAF LOADS
# A net that drives register clock pins is a leaf net to the global router,
# which routes it on the signal layers, but a trunk to the rule report when
# it also drives a buffer, gate or mux of the tree (a delay chain hung on a
# leaf net, an SRAM buffer, a test mux input). On T11 such nets carried 580
# of the 1,546 clock-layer violations. The tree loads move to a copy of the
# driver beside them, driven from the same net, so the original keeps the
# registers alone. Hardened blocks count as registers here: their pins stay
# on a leaf net, which the rule report still takes as a trunk.
proc separate_tree_loads {} {
  set block [ord::get_db_block]
  set register_pins {}
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    set tree_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $register_pins $key]} {
        set port [get_lib_pins -quiet */$key]
        dict set register_pins $key [expr {$port ne "" && [get_property [lindex $port 0] is_register_clock]}]
      }
      if {[dict get $register_pins $key]} {
        incr registers
      } else {
        lappend tree_loads $iterm
      }
    }
    if {$driver eq "" || !$registers || ![llength $tree_loads]} {
      continue
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set copy [odb::dbInst_create $block $master "clkbuf_tree_$added"]
    set copy_net [odb::dbNet_create $block "clknet_tree_$added"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set x 0
    set y 0
    foreach iterm $tree_loads {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $tree_loads]}] [expr {$y / [llength $tree_loads]}]
    $copy setPlacementStatus PLACED
    incr added
  }
  puts "clock: $added leaf nets gave their tree loads to a copy of the driver"
  return $added
}
