source [file dirname [info script]]/../common/kit.tcl
source $::flow/sde/timing.tcl
source $::flow/common/pins.tcl

set_thread_count $::env(THREADS)

# FLAVOUR SWAPS ON THE ROUTED TOP
# The ECO's repair times the nets that its own buffers create with no wire
# (the resizer holds no estimated parasitics after read_spef), so the top
# left it 39.0 ps short at SS (probe E4). The last misses are taken here
# on the extracted wires of the ECO's result, by swapping cells on the
# worst path from RVT to LVT. An LVT cell has the RVT cell's footprint and
# pins, so nothing is placed or routed again. A hand-made list of 33
# changes on E4's result (probe E5) took setup from -39.0 to +20.4 ps, but
# two of them went from BUFx5 to BUFx4f, whose output pin starts 54 nm
# further in: one routed via then missed its pin and LVS found the net
# open. This stage changes only the flavour, and checks that the two
# masters' pin shapes are the same before it swaps. It starts from the
# ECO's route with its last markers repaired (flow/sde/eco_fix.tcl).
load_stage eco_fix {SS FF}
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
set ::clock_tree_built 1
read_spef -corner slow $::build/eco_fix.spef
read_spef -corner fast $::build/eco_fix.spef
# The SDC is read once the wires are, as sign-off reads it, so that its
# port budgets are set against the clock arrival on the extracted wires.
read_sdc $::flow/sdc/sde.func.sdc
corner_figures "swaps start"

proc path_slack_ps {path_end} {
  return [expr {[$path_end slack] * 1e12}]
}

# A swap is kept when it gains the most on the worst path left without
# making the design's worst setup or its total negative setup slack worse,
# and never takes hold at FF below zero or below where it stood. An endpoint
# on which no swap gains is set aside and the next worst is taken: on T17
# the stage stopped at its first endpoint, scan_out[3] at -16.9 ps on the
# flow's extraction (+0.3 ps in sign-off), and left the three crossbar
# endpoints that sign-off failed at -10.9 ps with RVT cells on their paths.
set margin_ps 20.0
set hold_floor [expr {min(0.0, [sta::worst_slack -corner fast -min])}]
set swaps {}
set set_aside [dict create]
for {set step 0} {$step < 200} {incr step} {
  set worst_path {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -sort_by_slack -slack_max $margin_ps] {
    if {![dict exists $set_aside [get_full_name [$path_end pin]]]} {
      set worst_path $path_end
      break
    }
  }
  if {$worst_path eq ""} {
    break
  }
  set slack [path_slack_ps $worst_path]
  if {$slack >= $margin_ps} {
    break
  }
  set endpoint [get_full_name [$worst_path pin]]
  set pin_names {}
  foreach pin [[$worst_path path] pins] {
    lappend pin_names [get_full_name $pin]
  }
  set worst_before [sta::worst_slack -corner slow -max]
  set tns_before [sta::total_negative_slack -corner slow -max]

  set best {}
  set best_gain 0.0
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set cell [get_property [get_cells $inst_name] ref_name]
    if {![regexp {^([A-Z0-9]+?x[0-9p]+f?)_ASAP7_75t_R$} $cell -> size]} {
      continue
    }
    # Clock gates stay. A scan flop is swapped only as the path's launch
    # flop (its output is on the path): on T15 the last miss, -6.0 ps, had
    # only its RVT launch flop left, SDFHx4, with the capture flop 88 ps
    # earlier on the clock. The hold check below covers the paths into it.
    if {[string match ICG* $cell]} {
      continue
    }
    # The clock tree keeps its cells.
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    set candidate ${size}_ASAP7_75t_L
    if {[get_lib_cells -quiet */$candidate] eq ""} {
      continue
    }
    if {![same_pins $cell $candidate]} {
      puts "swaps: $cell and $candidate differ in their pins, $inst_name kept"
      continue
    }
    replace_cell [get_cells $inst_name] $candidate
    set gain [expr {[path_slack_ps [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]] - $slack}]
    set worst [sta::worst_slack -corner slow -max]
    set tns [sta::total_negative_slack -corner slow -max]
    set hold [sta::worst_slack -corner fast -min]
    replace_cell [get_cells $inst_name] $cell
    if {$gain > $best_gain && $worst >= $worst_before - 0.01 && $tns >= $tns_before - 0.01 && $hold >= $hold_floor} {
      set best_gain $gain
      set best [list $inst_name $candidate]
    }
  }
  if {$best eq ""} {
    puts [format "swaps: nothing gains on %s at %.1f ps, set aside" $endpoint $slack]
    dict set set_aside $endpoint 1
    continue
  }
  lassign $best inst_name candidate
  replace_cell [get_cells $inst_name] $candidate
  lappend swaps "$inst_name $candidate"
  puts [format "swaps: %s to %s for %s, %.1f ps gained, worst setup %.1f ps" $inst_name $candidate $endpoint $best_gain [sta::worst_slack -corner slow -max]]
}
puts "swaps: [dict size $set_aside] endpoints set aside: [dict keys $set_aside]"
corner_figures "swaps end"

# SLEW
# The ECO repairs slew before its reroute, and the new wires can take a pin
# back over the limit: T15's sign-off failed electrical on
# cmd_word[113]_reg/SI (376.9 ps at SS) and place10130/A (320.8 ps). The
# driver of each pin over the limit at SS goes to LVT, whose stronger drive
# gives a sharper edge on the same wire (E5's swaps cleared five slew
# misses), when the two masters' pins match and neither hold at FF nor the
# worst setup at SS gets worse than before. A swap that leaves the worst
# setup within 0.01 ps passes: T19's AND2x2 on the stream clock's test mux
# left it unchanged in the report and was refused by the strict comparison,
# so 349.8 ps of slew stayed at _70846_/B.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

for {set round 0} {$round < 3} {incr round} {
  set violators [slew_violators]
  puts "swaps: slew round $round, [llength $violators] pins over the limit at SS"
  set swapped 0
  foreach pin_name $violators {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    set cell [get_property [get_cells $inst_name] ref_name]
    if {![regexp {^([A-Z0-9]+?x[0-9p]+f?)_ASAP7_75t_R$} $cell -> size] || [string match ICG* $cell]} {
      continue
    }
    set candidate ${size}_ASAP7_75t_L
    if {[get_lib_cells -quiet */$candidate] eq "" || ![same_pins $cell $candidate]} {
      continue
    }
    set setup_before [sta::worst_slack -corner slow -max]
    replace_cell [get_cells $inst_name] $candidate
    if {[sta::worst_slack -corner fast -min] < $hold_floor || [sta::worst_slack -corner slow -max] < $setup_before - 0.01} {
      replace_cell [get_cells $inst_name] $cell
      continue
    }
    lappend swaps "$inst_name $candidate"
    incr swapped
    puts "swaps: $inst_name to $candidate for the slew at $pin_name"
  }
  if {!$swapped} {
    break
  }
}
puts "swaps: [llength [slew_violators]] pins over the slew limit at SS left"
corner_figures "slew end"

# HOLD
# The reroute can also take a hold path at FF just below zero (T15: -0.2 ps
# on u_xbar.field_bank[101]_reg to u_xbar.return_data[467]_reg, after the
# ECO's 10 ps margin). Cells on the worst hold path go from LVT to RVT, the
# slower twin, when it gains on that path and leaves the worst setup at SS
# no worse than before, until hold at FF has a 3 ps margin.
set hold_margin_ps 3.0
for {set step 0} {$step < 50} {incr step} {
  set worst_path [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
  if {$worst_path eq ""} {
    break
  }
  set slack [path_slack_ps $worst_path]
  if {$slack >= $hold_margin_ps} {
    break
  }
  set endpoint [get_full_name [$worst_path pin]]
  set setup_before [sta::worst_slack -corner slow -max]
  set best {}
  set best_gain 0.0
  foreach path_pin [[$worst_path path] pins] {
    set pin_name [get_full_name $path_pin]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set cell [get_property [get_cells $inst_name] ref_name]
    if {![regexp {^([A-Z0-9]+?x[0-9p]+f?)_ASAP7_75t_L$} $cell -> size] || [string match ICG* $cell]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    set candidate ${size}_ASAP7_75t_R
    if {[get_lib_cells -quiet */$candidate] eq "" || ![same_pins $cell $candidate]} {
      continue
    }
    replace_cell [get_cells $inst_name] $candidate
    set gain [expr {[path_slack_ps [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint]] 0]] - $slack}]
    set setup [sta::worst_slack -corner slow -max]
    replace_cell [get_cells $inst_name] $cell
    if {$gain > $best_gain && $setup >= $setup_before} {
      set best_gain $gain
      set best [list $inst_name $candidate]
    }
  }
  if {$best eq ""} {
    puts [format "swaps: nothing gains hold on %s at %.1f ps" $endpoint $slack]
    break
  }
  lassign $best inst_name candidate
  replace_cell [get_cells $inst_name] $candidate
  lappend swaps "$inst_name $candidate"
  puts [format "swaps: %s to %s, worst hold at FF %.1f ps" $inst_name $candidate [sta::worst_slack -corner fast -min]]
}
corner_figures "hold end"

set handle [open $::build/eco_vt.txt w]
puts $handle [join $swaps \n]
close $handle
puts "swaps: [llength $swaps] cells swapped between RVT and LVT"
save_stage eco_vt
