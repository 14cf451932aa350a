source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/eco.tcl
source $::flow/common/trunks.tcl
source $::flow/sde/edges.tcl
source $::flow/sde/eco_route.tcl

set_thread_count $::env(THREADS)

# CLOCK TRUNKS ON M6 AND M7
# The global router gives the trunk nets M5 for their vertical runs and M2
# to M4 for short pieces, although the block's clock layers are M6-M7 (T20:
# clknet_0_u_xbar.g_bank[3].bank_clk has 18 M5 guides, one of them 19 um
# long, and 6 on M6). The detailed router follows the guides, so the trunks
# broke the layer rule 1,434 times on T20, and 1,432 times when routed alone
# on T20's empty global route. Here each trunk net whose wires leave M6-M7
# away from its pins is routed again: its guides below M6 that span more
# than one gcell move to M6 (horizontal layers) or M7 (vertical layers),
# with a stack of guides up to M7 in their two end gcells, and the detailed
# router takes the nets among the kept wires of all others.
load_stage eco_fix
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
read_liberty $::env(PART_LIB_SS)
set ::clock_tree_built 1
set clock_nets [dict create]
foreach mode {func shift} {
  read_sdc $::flow/sdc/sde.$mode.sdc
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getId] $net
  }
}

# TRUNK NETS OFF THEIR LAYERS
# As in the rule report: a trunk drives a buffer, inverter, gate or mux
# that passes the clock on, or a copy's clock pin, and may use the layers
# below M6 only for vias and pieces of at most 1 um within 1 um of its
# own pins.
set lowest [[$tech findLayer M6] getRoutingLevel]
set stub [expr {round(1.0 * $dbu)}]

proc is_trunk {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sde_part"} {
      return 1
    }
    foreach other [$inst getITerms] {
      set out [$other getNet]
      if {[$other isOutputSignal] && $out ne "NULL" && [dict exists $::clock_nets [$out getId]]} {
        return 1
      }
    }
  }
  return 0
}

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
    if {$x0 >= $px0 - $::stub && $x1 <= $px1 + $::stub && $y0 >= $py0 - $::stub && $y1 <= $py1 + $::stub} {
      return 1
    }
  }
  return 0
}

proc layer_misses {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes [pin_boxes $net]
  set misses 0
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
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
        set low 99
        foreach box [$via getBoxes] {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level > 0 && $level < $low} {
            set low $level
          }
        }
        set long 0
      } else {
        set low [[$shape getTechLayer] getRoutingLevel]
        set long [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) > $::stub}]
      }
      if {$low < $::lowest && ($long || ![near_pin $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]])} {
        incr misses
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $misses
}

set trunks {}
set total 0
dict for {id net} $clock_nets {
  if {![is_trunk $net]} {
    continue
  }
  set misses [layer_misses $net]
  if {$misses} {
    lappend trunks $net
    incr total $misses
  }
}
puts "eco clock layers: [llength $trunks] trunk nets with $total shapes off M6-M7"
if {![llength $trunks]} {
  save_stage clock_layers
  exit
}
foreach net $trunks {
  odb::dbWire_destroy [$net getWire]
}

# GUIDES
# A guide below M6 that spans one gcell is pin access and stays.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]

# A guide whose via layer is the layer above stands for a via in its gcell.
proc add_guide {net level via_level x0 y0 x1 y1} {
  set layer [$::tech findRoutingLayer $level]
  set via_layer [$::tech findRoutingLayer $via_level]
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

proc lift_guides {} {
  set moved 0
  foreach net $::trunks {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      set box [$guide getBox]
      if {$level >= $::lowest || ([$box dx] <= $::step && [$box dy] <= $::step)} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set vertical [expr {[$box dy] > [$box dx]}]
      odb::dbGuide_destroy $guide
      set top [expr {$vertical ? 7 : 6}]
      add_guide $net $top $top $x0 $y0 $x1 $y1
      if {$vertical} {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $::step}]] [list $x0 [expr {$y1 - $::step}] $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 [expr {$x0 + $::step}] $y1] [list [expr {$x1 - $::step}] $y0 $x1 $y1]]
      }
      foreach end $ends {
        for {set stack $level} {$stack < 7} {incr stack} {
          add_guide $net $stack [expr {$stack + 1}] {*}$end
        }
      }
      incr moved
    }
  }
  puts "eco clock layers: $moved guides moved up to M6 or M7"
}

# The guides are lifted each time the route keeps the unrouted nets' guides.
rename keep_guides_of_unrouted_nets keep_guides_as_routed
proc keep_guides_of_unrouted_nets {} {
  keep_guides_as_routed
  lift_guides
}
set left [route_with_access_retries $::build/clock_layers_drc.rpt "eco clock layers"]
puts "eco clock layers: $left router violations left"

set after 0
foreach net $trunks {
  incr after [layer_misses $net]
}
puts "eco clock layers: $after shapes off M6-M7 on the routed trunk nets"
save_stage clock_layers
if {$left > 0} {
  file rename -force $::build/clock_layers.odb $::build/clock_layers_failed.odb
  error "eco clock layers: the route left $left violations, see $::build/clock_layers_drc.rpt"
}
