source [file dirname [info script]]/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/first_stages.tcl

set_thread_count $::env(THREADS)

load_stage place
read_sdc $::env(SDC)
set_cell_padding

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# RESET SYNCHRONIZERS
# The first two stages of each reset synchronizer clear asynchronously, so
# they map to flops without a scan twin and stay off the chains. Their
# retiming flop (rst_q) is a scan flop and is stitched like every other:
# the synchronizer drives rst = rst_q & ~test_mode, so shifting through it
# moves no reset.

# CLOCK GROUPS
# Flops are ordered by functional clock, so that a chain changes clock tree
# as seldom as possible. A lockup latch follows each change.
set clock_names {}
foreach clock_name {clk_core clk_stream clk_reg} {
  if {[llength [get_clocks -quiet $clock_name]] > 0} {
    lappend clock_names $clock_name
  }
}
# all_registers ignores case analysis, so a flop behind a test clock mux is
# found under clk_core too. The mux-fed clocks are taken first.
set group_of [dict create]
foreach clock_name [lreverse $clock_names] {
  foreach cell [all_registers -clock $clock_name -cells -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $group_of $name]} {
      dict set group_of $name $clock_name
    }
  }
}

# CHAIN ORDER
# Within each functional clock, the flops are taken one clock branch at a
# time: a branch is the flops behind one clock gate, or those on the clock
# net itself where no gate lies on the way. On the signed-off partition
# (run P13), whose chains went in five-row strips regardless of branch, 7,209
# of the 10,248 scan hops joined flops of different branches, and those hops
# carried 6,540 hold buffers; the 3,039 hops inside one branch carried 21.
# The gates' branches end up tens of picoseconds apart after routing, while
# the flops behind one gate stay within a few.
#
# Branches follow one another by the nearest flop to the current chain end.
# Inside a branch the chain goes to the nearest flop next, then 2-opt
# shortens it; a branch of more than 300 flops (a level's ungated registers)
# is taken in strips of five rows, left to right and then right to left.
# On P13's placement this ordering gave 24.1 mm of scan wire with 181
# branch changes, against 16.4 mm and 7,184 changes in strips.
proc clock_branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Open path through the points {x y name}, from the one nearest to start.
proc nearest_path {points start} {
  set path {}
  set current $start
  while {[llength $points] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set distance [manhattan $current $point]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set current [lindex $points $best]
    lappend path $current
    set points [lreplace $points $best $best]
  }
  # 2-opt on the open path, the first point kept.
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [manhattan [lindex $path [expr {$i - 1}]] [lindex $path $i]]
        set after [manhattan [lindex $path [expr {$i - 1}]] [lindex $path $j]]
        if {$j + 1 < $count} {
          set before [expr {$before + [manhattan [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
          set after [expr {$after + [manhattan [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
        }
        if {$after < $before - 1e-9} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

proc strip_path {points} {
  set strip [expr {5 * 0.270}]
  set keyed {}
  foreach point $points {
    lassign $point x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $point]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# The partition keeps the five-row strips of its signed-off run (P13) until
# a full run in branch order has passed; the top takes branches.
if {$::env(SCAN_ORDER) eq "strips"} {
  set strip [expr {5 * 0.270}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $group_of $name]} {
      error "stitch: flop $name has no functional clock"
    }
    lassign [$inst getLocation] x y
    set x_um [expr {double($x) / $dbu}]
    set y_um [expr {double($y) / $dbu}]
    set row [expr {int($y_um / $strip)}]
    set key [expr {$row % 2 ? -$x_um : $x_um}]
    lappend flops [list [lsearch $clock_names [dict get $group_of $name]] $row $key $name]
  }
  # Tcl sorts are stable, so the last key sorts first.
  set flops [lsort -real -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
} elseif {$::env(SCAN_ORDER) eq "branches"} {
  set branch_count 0
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $group_of $name]} {
      error "stitch: flop $name has no functional clock"
    }
    lassign [$inst getLocation] x y
    set clock_index [lsearch $clock_names [dict get $group_of $name]]
    dict lappend branches [list $clock_index [clock_branch_of $inst]] \
      [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
  }

  set flops {}
  set current {0.0 0.0}
  foreach clock_index [lsort -integer -unique [lmap key [dict keys $branches] {lindex $key 0}]] {
    set left [dict filter $branches script {key points} {expr {[lindex $key 0] == $clock_index}}]
    while {[dict size $left] > 0} {
      set best {}
      set best_distance Inf
      dict for {key points} $left {
        foreach point $points {
          set distance [manhattan $current $point]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $key
          }
        }
      }
      set points [dict get $left $best]
      dict unset left $best
      if {[llength $points] > 300} {
        set path [strip_path $points]
      } else {
        set path [nearest_path $points $current]
      }
      foreach point $path {
        lappend flops [list $clock_index 0 0 [lindex $point 2]]
      }
      set current [lindex $path end]
      incr branch_count
    }
  }
  puts "stitch: $branch_count clock branches"
} else {
  error "stitch: unknown SCAN_ORDER $::env(SCAN_ORDER)"
}

# SYNCHRONIZER PAIRS
# Each first stage is taken out of the order with its second stage and put
# back as a pair where the first stage stood, so that no lockup latch,
# chain end or other flop ever follows a first stage.
set member_of [dict create]
foreach member $flops {
  dict set member_of [lindex $member 3] $member
}
set second_of [dict create]
dict for {name member} $member_of {
  if {![is_first_stage $name]} {
    continue
  }
  set second [[second_stage_of [$block findInst $name]] getName]
  if {![dict exists $member_of $second]} {
    error "stitch: second stage $second of $name is on no chain"
  }
  if {[lindex [dict get $member_of $second] 0] != [lindex $member 0]} {
    error "stitch: $name and its second stage $second have different clocks"
  }
  dict set second_of $name $second
}
set seconds [dict values $second_of]
set paired {}
foreach member $flops {
  set name [lindex $member 3]
  if {$name in $seconds} {
    continue
  }
  lappend paired $member
  if {[dict exists $second_of $name]} {
    lappend paired [dict get $member_of [dict get $second_of $name]]
  }
}
set flops $paired
puts "stitch: [dict size $second_of] synchronizer first stages paired with their second stage"

set wire 0.0
set previous {}
foreach member $flops {
  set inst [$block findInst [lindex $member 3]]
  lassign [$inst getLocation] x y
  set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {$previous ne {}} {
    set wire [expr {$wire + [manhattan $previous $point]}]
  }
  set previous $point
}
puts [format "stitch: %s, scan order %.0f um end to end" $::env(SCAN_ORDER) $wire]

# CHAINS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set first_chain [expr {[info exists ::env(FIRST_CHAIN)] ? $::env(FIRST_CHAIN) : 0}]
set chains [expr {$chain_count - $first_chain}]
set total [llength $flops]
set per_chain [expr {($total + $chains - 1) / $chains}]

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::build/chains.txt w]

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  return $net
}

proc place_near {inst target} {
  $inst setLocation {*}[$target getLocation]
  $inst setPlacementStatus PLACED
}

proc place_at_port {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_driver_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "stitch: $port_name is driven by [$driver getName]"
      }
    }
  }
  return $net
}

# A first stage opens the next chain rather than end one.
set bounds [list 0]
for {set chain 1} {$chain < $chains} {incr chain} {
  set split [expr {$chain * $per_chain}]
  if {[is_first_stage [lindex $flops [expr {$split - 1}] 3]]} {
    incr split -1
  }
  lappend bounds $split
}
lappend bounds $total
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {[lindex $bounds [expr {$chain + 1}]] - [lindex $bounds $chain]}]
}
puts "stitch: $total flops in $chains chains of [join $lengths {, }]"

set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index [expr {$first_chain + $chain}]
  set members [lrange $flops [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]

  # Scan input buffer
  set in_bterm [$block findBTerm "scan_in\[$port_index\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net $block "scan_in\[$port_index\]"]
    $in_bterm connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port_index"]
  [$in_buffer findITerm A] connect $in_net
  set previous [new_net $block "scan_chain_${port_index}_in"]
  [$in_buffer findITerm Y] connect $previous
  place_at_port $in_buffer $in_bterm
  puts $report "chain $port_index in scan_in\[$port_index\]"

  set previous_group [lindex $members 0 0]
  set previous_flop {}
  set position 0
  foreach member $members {
    lassign $member group row key name
    set flop [$block findInst $name]

    # Lockup latch where the clock tree changes
    if {$group != $previous_group} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${port_index}_$position"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [new_net $block "scan_lockup_${port_index}_${position}_q"]
      [$latch findITerm Q] connect $previous
      place_near $latch $previous_flop
      puts $report "latch [$latch getName]"
      incr latches
    }

    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "flop $name"
    set previous_group $group
    set previous_flop $flop
    incr position
  }

  set out_net [port_driver_net $block "scan_out\[$port_index\]"]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_index"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_at_port $out_buffer [$block findBTerm "scan_out\[$port_index\]"]
  puts $report "out scan_out\[$port_index\]"
}
close $report
puts "stitch: $latches lockup latches"
puts "stitch: [check_first_stages $block] first stages drive their own second stage's scan input"

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

save_stage stitch
