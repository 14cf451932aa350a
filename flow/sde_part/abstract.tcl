source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set view $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The LEF view blocks M1 to M5 and the free M6 tracks whole, so it reads the
# same from the placed and the routed database. It is taken from the placed
# one so that the top can be floorplanned before the partition is routed.
read_db $::build/[expr {$view eq "lef" ? "place" : "final"}].odb
read_kit_libs $corner
read_rc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# LEF VIEW
# The top routes over a partition only on M7 and on the reserved M6 tracks.
# M1 to M5 are blocked whole, and M6 everywhere except the reserved tracks
# and the supply pins.
if {$view eq "lef"} {
  set m6 [$tech findLayer M6]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }

  set supply_tracks {}
  foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_tracks [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set dbu [$block getDefUnits]
  set pitch [expr {round($::m6_pitch * $dbu)}]
  set offset [expr {round($::m6_offset * $dbu)}]
  set half_width [expr {[$m6 getWidth] / 2}]
  set phase [reserved_phase [expr {[$die yMax] / double($dbu)}]]
  # Every track that is neither reserved nor a supply pin's is blocked, in
  # runs of neighbouring tracks. The edge tracks and the tracks of a supply
  # period that have no pin count too.
  set bands {}
  set first {}
  set last_track [expr {([$die yMax] - $offset - $half_width) / $pitch}]
  for {set track 0} {$track <= $last_track + 1} {incr track} {
    set y [expr {$offset + $track * $pitch}]
    set free [expr {$track <= $last_track && $track % $::m6_period != $phase && $y ni $supply_tracks}]
    if {$free && $first eq ""} {
      set first $y
    } elseif {!$free && $first ne ""} {
      set low [expr {max([$die yMin], $first - $half_width)}]
      set high [expr {min([$die yMax], $y - $pitch + $half_width)}]
      odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
      lappend bands [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
        [expr {$low / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
      set first {}
    }
  }
  # The supply pins end at the core edge, 0.54 um inside the die edge. The
  # strips between a pin's end and the die edge are blocked, or the top routes
  # its own M6 wires there and shorts them to the pin ends.
  foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach {x_low x_high} [list [$die xMin] [$box xMin] [$box xMax] [$die xMax]] {
          if {$x_high > $x_low} {
            odb::dbObstruction_create $block $m6 $x_low [$box yMin] $x_high [$box yMax]
            lappend bands [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$x_low / double($dbu)}] \
              [expr {[$box yMin] / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
          }
        }
      }
    }
  }
  write_abstract_lef $::build/sde_part.lef

  # The writer merges the M6 bands into one rectangle over the reserved
  # tracks, so its M6 obstruction is replaced by the bands themselves.
  set handle [open $::build/sde_part.lef]
  set text [read $handle]
  close $handle
  set split [string first "  OBS" $text]
  set tail [string range $text $split end]
  if {![regsub {LAYER M6 ;\n(\s*RECT[^\n]*\n)+} $tail "LAYER M6 ;\n[join $bands \n]\n" tail]} {
    error "no M6 obstruction in the abstract"
  }
  set handle [open $::build/sde_part.lef w]
  puts -nonewline $handle "[string range $text 0 [expr {$split - 1}]]$tail"
  close $handle
  exit
}

# TIMING MODEL
# The constraints are set here rather than read from the partition's SDC,
# because a driving cell on the clock port would be counted into every arc.
# Clocks are propagated, so the arcs hold the partition's insertion delay and
# its clock tree path arcs give that delay to the top's tree.
# The derates stay in the model: the top derates the copies' delay arcs but
# not their setup and hold arcs.
create_clock -name clk_core -period 909 [get_ports clk_core]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Functional mode: the test pins are held low at the top
set_case_analysis 0 [get_ports test_mode]
# Scan enable stays free, so that the model has the scan input and output
# arcs for the top's shift mode beside the functional ones.

set_propagated_clock [all_clocks]
read_spef $::build/final.spef
write_timing_model -library_name sde_part_$corner -cell_name sde_part $::build/sde_part_$corner.lib

# The model's arcs are scalar, taken with no slew at the ports, and
# write_timing_model gives its pins no slew limit. The kit's limit of 320 ps
# is added, so that the top repairs and signs off the
# slew at the copies' inputs as at any cell's (up to 850 ps at T12's global
# route).
set handle [open $::build/sde_part_$corner.lib]
set text [read $handle]
close $handle
if {![regsub {(\n\s*time_unit\s*:\s*"1ps"\s*;)} $text "\\1\n  default_max_transition : 320;" text]} {
  error "no time unit in the timing model"
}
set handle [open $::build/sde_part_$corner.lib w]
puts -nonewline $handle $text
close $handle

