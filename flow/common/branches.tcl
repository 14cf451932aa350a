# CLOCK BRANCH BALANCING
# Needs flow/common/clock.tcl (group_centre) and the sign-off SDC helper that
# the level's SDC sources (::clock_arrival).
#
# On the signed-off partition (run P13), flat timing on the routed netlists
# at SS put the registers behind one clock gate within 5 ps of each other
# (29 ps at most), while the gates' means spread from 380 to 471 ps: the
# spread between branches is the whole of the partition's 98 ps skew. The
# tree builder balances gated branches only by their number of levels.
#
# balance_clock_branches pads each branch: a branch is the registers behind
# one clock gate, or, where no gate lies on the way, the registers on one
# leaf net. A buffer goes in front of the gate's clock pin, or between the
# leaf net and its registers, one a round, until the branch's mean latency
# at the slow corner lies within tolerance_ps below the latest branch's
# before padding (about half a buffer's delay). Either place delays only
# the branch's own registers; a leaf buffer's input would not do, since a
# leaf buffer can drive registers and further buffers at once. The target
# stays fixed: a floating one rose each round as padded branches overshot
# it.
#
# No stage sources this file yet. Probes on P13's databases (run record
# part_cts_probe_1.rst) found that branch means estimated after the tree
# (placement parasitics) do not predict the routed ones (correlation 0.07
# over 222 branches), so the padding has to be measured on extracted
# parasitics, in the first ECO round on the routed partition; with
# estimate 0 the procedure keeps the parasitics already read.

# A register's branch: {gate ITERM} for the clock pin of the gate above it,
# or {leaf NET} for the net that clocks it when no gate lies on the way.
proc register_branch {iterm} {
  set leaf [$iterm getNet]
  set net $leaf
  while {$net ne "NULL"} {
    set driver {}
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
      return [list gate [$driver findITerm CLK]]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list leaf $leaf]
}

proc iterm_full_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_clock_branches {clock_name buffer_name tolerance_ps max_rounds {estimate 1}} {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set latencies {}
    set members {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_name] {
      if {![dict exists $corners slow]} {
        continue
      }
      set branch [register_branch [sta::sta_to_db_pin $pin]]
      dict lappend latencies $branch [expr {[dict get $corners slow] * 1e12}]
      dict lappend members $branch $pin
    }
    set means {}
    dict for {branch values} $latencies {
      dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    # The target is the latest branch before any padding: a floating target
    # would rise each round, as padded branches overshoot it.
    set values [dict values $means]
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}$values]
    }
    set early [tcl::mathfunc::min {*}$values]
    puts [format "clock: round %d, %d branches, means %.1f to %.1f ps, target %.1f ps" $round [dict size $means] \
      $early [tcl::mathfunc::max {*}$values] $target]
    if {[info exists ::env(BRANCH_DEBUG)]} {
      set ranked [lsort -real -stride 2 -index 1 $means]
      foreach {branch mean} [lrange $ranked 0 9] {
        lassign $branch kind handle
        set label [expr {$kind eq "gate" ? [[$handle getInst] getName] : [$handle getName]}]
        puts [format "clock:   early %s %s %d registers %.1f ps, first %s" $kind $label \
          [llength [dict get $members $branch]] $mean [get_full_name [lindex [dict get $members $branch] 0]]]
      }
      dict for {branch mean} $means {
        if {$mean > $target - 3} {
          lassign $branch kind handle
          set label [expr {$kind eq "gate" ? [[$handle getInst] getName] : [$handle getName]}]
          puts [format "clock:   latest %s %s %d registers %.1f ps" $kind $label [llength [dict get $members $branch]] $mean]
        }
      }
    }
    set padded 0
    dict for {branch mean} $means {
      if {$target - $mean <= $tolerance_ps} {
        continue
      }
      # The loads are handed over as the timer's own pin objects: a list of
      # names with escaped brackets came out escaped twice, and the buffers
      # were left without loads (RSZ-3015).
      lassign $branch kind handle
      if {$kind eq "gate"} {
        set old [$handle getNet]
        set loads [get_pins [iterm_full_name $handle]]
        lassign [[$handle getInst] getLocation] x y
      } else {
        set old $handle
        set loads [dict get $members $branch]
        lassign [group_centre [lmap pin $loads {
          set box [[sta::sta_to_db_pin $pin] getBBox]
          list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }]] x y
      }
      set before [llength [$old getITerms]]
      set dbu [$block getDefUnits]
      insert_buffer -buffer_cell $buffer_name -net [get_nets [$old getName]] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_branch_$added -net_name clknet_branch_$added
      # The old net must have lost the loads and gained the buffer's input.
      set after [llength [$old getITerms]]
      if {$after != $before - [llength $loads] + 1} {
        error "clock: padding [$old getName] moved [expr {$before + 1 - $after}] of [llength $loads] loads"
      }
      incr padded
      incr added
    }
    if {$padded == 0} {
      break
    }
  }
  puts "clock: $added buffers pad the branches of $clock_name"
  return $added
}

# The pad buffers as database instances, for legalization. A buffer put on
# a net inside a kept module (sde_lane) takes that module's path and a
# number after the name given, such as g_lane[0].u_lane/clkbuf_branch_1515493:
# matched on the top-level prefix alone, 67 of 687 buffers were left
# unlegalized on other cells, and the router could not clear about 200 M1
# shorts there (probe on P13). Stops unless exactly the expected number is
# found.
proc clock_branch_pads {expected} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)clkbuf_branch_[0-9]+$} [$inst getName]]} {
      lappend pads $inst
    }
  }
  if {[llength $pads] != $expected} {
    error "clock: found [llength $pads] pad buffers, expected $expected"
  }
  return $pads
}
