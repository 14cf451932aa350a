source [file dirname [info script]]/../common/kit.tcl
source $::flow/sde/timing.tcl
source $::flow/common/pins.tcl
source $::flow/sde/shift_libs.tcl

set_thread_count $::env(THREADS)

# SHIFT-MODE HOLD BY FLAVOUR SWAPS
# The ECO routes every signal net again after the shift-mode hold repair
# (flow/sde/eco_shift.tcl), and the swap stage's LVT cells speed up paths
# and the clock muxes' test inputs. Both can take a shift hold path below
# zero: on T19 the LVT swap of the stream clock's test mux gate, made for
# slew, took shift hold at FF from +3.1 to -4.0 ps on ten paths from the
# input FIFO's storage, and sign-off read the same -4.0 ps. Cells on such a
# path go from LVT to their slower RVT twin, which
# needs no new placement or route. A shift session picks the swaps on the
# extracted wires of the swap stage's result, and a functional session
# keeps each one only where setup at SS and hold at FF stay met (or no
# worse, where they were missed) and the total negative setup slack gets
# no worse. Paths below an 8 ps margin are taken.
set phase $::env(PHASE)
set margin_ps 8.0
read_db $::build/eco_vt.odb
if {$phase eq "shift"} {
  read_shift_corners
} else {
  read_kit_corners
}
read_rc
set_kit_dont_use
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
set ::clock_tree_built 1
read_spef -corner slow $::build/eco_fix.spef
read_spef -corner fast $::build/eco_fix.spef
read_sdc $::flow/sdc/sde.$phase.sdc
corner_figures "shift swaps $phase start"

proc path_slack_ps {path_end} {
  return [expr {[$path_end slack] * 1e12}]
}

# The slower twin of a data-path cell, or nothing
proc slower_twin {pin} {
  if {[get_property $pin direction] ne "output"} {
    return ""
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^([A-Z0-9]+?x[0-9p]+f?)_ASAP7_75t_L$} $cell -> size] || [string match ICG* $cell]} {
    return ""
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    return ""
  }
  set candidate ${size}_ASAP7_75t_R
  if {[get_lib_cells -quiet */$candidate] eq "" || ![same_pins $cell $candidate]} {
    return ""
  }
  return $candidate
}

# SHIFT SESSION
if {$phase eq "shift"} {
  set swaps {}
  set set_aside [dict create]
  foreach corner {fast slow} {
    for {set step 0} {$step < 200} {incr step} {
      set worst_path {}
      foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -sort_by_slack -slack_max $margin_ps] {
        if {![dict exists $set_aside [get_full_name [$path_end pin]]]} {
          set worst_path $path_end
          break
        }
      }
      if {$worst_path eq ""} {
        break
      }
      set slack [path_slack_ps $worst_path]
      set endpoint [get_full_name [$worst_path pin]]
      set best {}
      set best_gain 0.0
      foreach path_pin [[$worst_path path] pins] {
        set pin [get_pins -quiet [get_full_name $path_pin]]
        if {$pin eq ""} {
          continue
        }
        set candidate [slower_twin $pin]
        if {$candidate eq ""} {
          continue
        }
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set cell [get_property [get_cells $inst_name] ref_name]
        replace_cell [get_cells $inst_name] $candidate
        set gain [expr {[path_slack_ps [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $endpoint]] 0]] - $slack}]
        set setup [sta::worst_slack -corner slow -max]
        replace_cell [get_cells $inst_name] $cell
        if {$gain > $best_gain && $setup > 0.0} {
          set best_gain $gain
          set best [list $inst_name $cell $candidate]
        }
      }
      if {$best eq ""} {
        puts [format "shift swaps: nothing gains on %s at %.1f ps (%s), set aside" $endpoint $slack $corner]
        dict set set_aside $endpoint 1
        continue
      }
      lassign $best inst_name cell candidate
      replace_cell [get_cells $inst_name] $candidate
      lappend swaps [list $inst_name $cell $candidate]
      puts [format "shift swaps: %s to %s for %s, %.1f ps gained (%s)" $inst_name $candidate $endpoint $best_gain $corner]
    }
  }
  corner_figures "shift swaps shift end"
  set handle [open $::build/eco_shift_vt.txt w]
  foreach swap $swaps {
    puts $handle $swap
  }
  close $handle
  puts "shift swaps: [llength $swaps] picked, [dict size $set_aside] endpoints set aside"
  exit
}

# FUNCTIONAL SESSION
set worst_floor [expr {min(0.0, [sta::worst_slack -corner slow -max])}]
set hold_floor [expr {min(0.0, [sta::worst_slack -corner fast -min])}]
set handle [open $::build/eco_shift_vt.txt]
set picked [split [string trim [read $handle]] \n]
close $handle
set kept 0
foreach swap $picked {
  if {$swap eq ""} {
    continue
  }
  lassign $swap inst_name cell candidate
  set tns_before [sta::total_negative_slack -corner slow -max]
  replace_cell [get_cells $inst_name] $candidate
  if {[sta::worst_slack -corner slow -max] < $worst_floor ||
      [sta::total_negative_slack -corner slow -max] < $tns_before - 0.01 ||
      [sta::worst_slack -corner fast -min] < $hold_floor} {
    replace_cell [get_cells $inst_name] $cell
    puts "shift swaps: $inst_name kept as $cell, the functional mode would lose"
    continue
  }
  incr kept
}
corner_figures "shift swaps func end"
puts "shift swaps: $kept of [llength $picked] kept"
save_stage eco_vt
