source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set problems {}
set examples {}

proc note {kind message} {
  dict lappend ::examples $kind $message
}

proc finish {} {
  foreach problem $::problems {
    puts "rule_report: $problem"
  }
  if {[llength $::problems]} {
    puts "rule_report: FAIL"
    exit 1
  }
  puts "rule_report: PASS"
  exit 0
}

proc give_up {message} {
  lappend ::problems "cannot check: $message"
  finish
}

# DATABASE
set database $::env(DATABASE)
if {![file readable $database]} {
  give_up "$database is missing"
}
if {[catch {read_db $database} message]} {
  give_up "$database: $message"
}
read_kit_libs SS
foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty $lib
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rows [$block getRows]
if {![llength $rows]} {
  give_up "no rows in $database"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
puts "rule_report: $database, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# CLOCK NETWORK
# A clock net is above the leaf level when one of its loads passes the clock
# on (buffer, inverter, clock gate, mux) or is the clock pin of a hardened
# block, whose own tree lies behind the pin. The union over all modes counts,
# so the test clock paths are included.
set clock_nets {}
foreach sdc $::env(SDCS) {
  if {![file readable $sdc]} {
    give_up "$sdc is missing"
  }
  if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc: $message"
  }
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getId] $net
  }
}
if {![dict size $clock_nets]} {
  give_up "no clock network found"
}
set hard_blocks [expr {[info exists ::env(BLOCK_MASTERS)] ? $::env(BLOCK_MASTERS) : ""}]

proc drives_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::hard_blocks} {
      return 1
    }
    foreach other [$inst getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set out [$other getNet]
      if {$out ne "NULL" && [dict exists $::clock_nets [$out getId]]} {
        return 1
      }
    }
  }
  return 0
}

set trunk_nets {}
dict for {id net} $clock_nets {
  if {[drives_tree $net]} {
    lappend trunk_nets $net
  }
}

# CLOCK LAYERS
# Below the trunk layers only pin access is allowed: vias, and wire pieces at
# most stub_length long that lie within stub_length of a pin of the same net.
# The router reaches the M1 pins of the tree cells through M2 to M4 jogs of a
# few tracks, so 1 um covers access and nothing that runs between cells.
lassign [split $::env(CLOCK_LAYERS) -] lowest_name highest_name
set lowest [[$tech findLayer $lowest_name] getRoutingLevel]
set highest [[$tech findLayer $highest_name] getRoutingLevel]
set stub_length [expr {round(1.0 * $dbu)}]

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box px0 py0 px1 py1
    if {$x0 >= $px0 - $::stub_length && $x1 <= $px1 + $::stub_length
        && $y0 >= $py0 - $::stub_length && $y1 <= $py1 + $::stub_length} {
      return 1
    }
  }
  return 0
}

proc via_levels {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set levels {}
  foreach box [$via getBoxes] {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > 0} {
      lappend levels $level
    }
  }
  return [lsort -integer $levels]
}

set clock_violations 0
set unrouted 0
set routed_length 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    note unrouted [$net getName]
    continue
  }
  set boxes [pin_boxes $net]
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        set levels [via_levels $shape]
        set low [lindex $levels 0]
        set high [lindex $levels end]
        set where "via [lindex $levels 0]-[lindex $levels end]"
        set long 0
      } else {
        set low [[$shape getTechLayer] getRoutingLevel]
        set high $low
        set where [[$shape getTechLayer] getName]
        set long [expr {max($x1 - $x0, $y1 - $y0) > $stub_length}]
        incr routed_length [expr {max($x1 - $x0, $y1 - $y0)}]
      }
      if {$high > $highest || ($low < $lowest && ($long || ![near_pin $boxes $x0 $y0 $x1 $y1]))} {
        incr clock_violations
        note clock "[$net getName] $where at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) to ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}])"
      }
    }
  }
  odb::delete_dbWirePathItr $paths
}
puts "rule_report: [dict size $clock_nets] clock nets, [llength $trunk_nets] above the leaf level, [format %.1f [expr {$routed_length / double($dbu)}]] um of their wire"
if {$unrouted} {
  lappend problems "$unrouted clock nets above the leaf level have no wires, for example [lrange [dict get $examples unrouted] 0 2]"
}

# PADDING
# The padded masters follow from the pin count in the LEF. Cells without
# signal pins (fill, decap, tap) may stand in the padding site, because the
# rule keeps room for pin access and they need none.
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

set pin_counts {}
set row_members {}
set row_bottoms [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $pin_counts $name]} {
    dict set pin_counts $name [signal_pins $master]
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set passive [expr {[dict get $pin_counts $name] == 0}]
  set padded [expr {[$master getType] eq "CORE" && [dict get $pin_counts $name] >= 5}]
  set entry [list [$box xMin] [$box xMax] $passive $padded [$inst getName]]
  foreach bottom $row_bottoms {
    if {$bottom >= [$box yMin] && $bottom < [$box yMax]} {
      dict lappend row_members $bottom $entry
    }
  }
}
if {$unplaced} {
  lappend problems "$unplaced instances are not placed"
}

set padding_violations 0
set padded_cells 0
dict for {bottom members} $row_members {
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  set left_edges {}
  set reach -1000000000
  foreach member $members {
    lappend left_edges $reach
    lassign $member x0 x1 passive
    if {!$passive} {
      set reach [expr {max($reach, $x1)}]
    }
  }
  set right_edges {}
  set reach 1000000000
  foreach member [lreverse $members] {
    lappend right_edges $reach
    lassign $member x0 x1 passive
    if {!$passive} {
      set reach [expr {min($reach, $x0)}]
    }
  }
  set right_edges [lreverse $right_edges]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $members $i] x0 x1 passive padded name
    if {!$padded} {
      continue
    }
    incr padded_cells
    set left_gap [expr {$x0 - [lindex $left_edges $i]}]
    set right_gap [expr {[lindex $right_edges $i] - $x1}]
    if {$left_gap < $site_width || $right_gap < $site_width} {
      incr padding_violations
      note padding "$name at x [expr {$x0 / double($dbu)}] row y [expr {$bottom / double($dbu)}]: gaps [expr {$left_gap / double($dbu)}] and [expr {$right_gap / double($dbu)}] um"
    }
  }
}
puts "rule_report: $padded_cells padded cells checked, one site is [expr {$site_width / double($dbu)}] um"

# RESERVED M6 TRACKS
# Offset and pitch are taken from the database's M6 track grid and must
# agree with rules.tcl. The phase is recomputed from the die height.
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  give_up "no M6 track grid"
}
set track_ys [lsort -integer -unique [$grid getGridY]]
if {[llength $track_ys] < 2} {
  give_up "M6 track grid has no y pattern"
}
set offset [lindex $track_ys 0]
set pitch [expr {[lindex $track_ys 1] - $offset}]
if {$offset != round($::m6_offset * $dbu) || $pitch != round($::m6_pitch * $dbu)} {
  lappend problems "M6 tracks at offset $offset pitch $pitch dbu, rules.tcl has $::m6_offset and $::m6_pitch um"
}
set phase [reserved_phase [expr {[$die dy] / double($dbu)}]]
set half_width [expr {[$m6 getWidth] / 2}]
set reserved_count [llength [lsearch -all -integer [lmap y $track_ys {expr {(($y - $offset) / $pitch) % $::m6_period}}] $phase]]
puts "rule_report: M6 tracks at [expr {$offset / double($dbu)}] + [expr {$pitch / double($dbu)}] n um, reserved n mod $::m6_period = $phase, $reserved_count tracks"

set track_violations 0
set m6_shapes 0
proc on_reserved {owner y0 y1 x0 x1} {
  incr ::m6_shapes
  set first [expr {int(ceil(double($y0 - $::half_width - $::offset) / $::pitch))}]
  set last [expr {int(floor(double($y1 + $::half_width - $::offset) / $::pitch))}]
  for {set n $first} {$n <= $last} {incr n} {
    set y [expr {$::offset + $n * $::pitch}]
    if {$n % $::m6_period == $::phase && $y - $::half_width < $y1 && $y + $::half_width > $y0} {
      incr ::track_violations
      note track "$owner on reserved track y [expr {$y / double($::dbu)}] at x [expr {$x0 / double($::dbu)}] to [expr {$x1 / double($::dbu)}]"
      return
    }
  }
}

proc via_boxes_on {via layer x y} {
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $found
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          foreach box [via_boxes_on $via $m6 [$point getX] [$point getY]] {
            lassign $box x0 y0 x1 y1
            on_reserved "[$net getName] via" $y0 $y1 $x0 $x1
          }
        } elseif {[$shape getTechLayer] eq $m6} {
          on_reserved "[$net getName] wire" [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach cut [via_boxes_on $via $m6 $x $y] {
          lassign $cut x0 y0 x1 y1
          on_reserved "[$net getName] supply via" $y0 $y1 $x0 $x1
        }
      } elseif {[$box getTechLayer] eq $m6} {
        on_reserved "[$net getName] supply wire" [$box yMin] [$box yMax] [$box xMin] [$box xMax]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        on_reserved "port [$bterm getName]" [$box yMin] [$box yMax] [$box xMin] [$box xMax]
      }
    }
  }
}

# Pins and obstructions of macros count as their metal on M6.
proc placed_y {inst y} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MX R180}} {
    return [expr {[$box yMax] - $y}]
  }
  return [expr {[$box yMin] + $y}]
}

proc placed_x {inst x} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [expr {[$box xMax] - $x}]
  }
  return [expr {[$box xMin] + $x}]
}

proc macro_shape {inst owner box} {
  set ya [placed_y $inst [$box yMin]]
  set yb [placed_y $inst [$box yMax]]
  set xa [placed_x $inst [$box xMin]]
  set xb [placed_x $inst [$box xMax]]
  on_reserved $owner [expr {min($ya, $yb)}] [expr {max($ya, $yb)}] [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    give_up "[$inst getName] is rotated ([$inst getOrient])"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} {
          macro_shape $inst "[$inst getName]/[$mterm getName] pin" $box
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
      macro_shape $inst "[$inst getName] obstruction" $box
    }
  }
}

# REPORT
puts "rule_report: clock-layer violations $clock_violations (trunk layers $::env(CLOCK_LAYERS))"
puts "rule_report: padding violations $padding_violations"
puts "rule_report: reserved-track violations $track_violations (of $m6_shapes M6 shapes)"
foreach kind {clock padding track} {
  if {[dict exists $examples $kind]} {
    foreach example [lrange [dict get $examples $kind] 0 9] {
      puts "rule_report:   $example"
    }
  }
}
foreach {count kind} [list $clock_violations clock-layer $padding_violations padding $track_violations reserved-track] {
  if {$count} {
    lappend problems "$count $kind violations"
  }
}
finish
