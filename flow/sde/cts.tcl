source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/clock.tcl

set_thread_count $::env(THREADS)

load_stage stitch {SS FF}
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
read_sdc $::flow/sdc/sde.func.sdc

# test_mode stays low: with the test clock muxes open, the crossings would
# be timed as core clock paths.

set_cell_padding
unset_dont_use {SDFHx2_ASAP7* SDFHx3_ASAP7* SDFHx4_ASAP7*}

# CLOCK LAYERS
# Trunks above the leaf level run on M6 and M7, whose RC the tree builder
# estimates on M6. Signals use M2 to M7.
set ::signal_layers M2-M7
set ::clock_trunk_layers M6-M7
set_clock_trunk_layers M6

# SRAM CLOCK PINS
# The banks and column sum SRAMs come off the core clock before the tree is
# built and are hung on the register tree afterwards, so that no macro tree
# clocks them ahead of the flops.
set sram_pins [detach_macro_clock_pins]

# TEST CLOCK MUX
# The test side of the stream and register clock muxes is taken off the core
# clock too. As a sink of its own the tree balanced it against the copies'
# insertion, to 1,160 ps at SS (run T11), so that in shift mode those two
# domains clocked 850 ps after the core registers and their synchronizers
# missed hold by 788 ps.
proc detach_test_clock_pins {} {
  set net [[[ord::get_db_block] findBTerm clk_core] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(AND|OR|AO|OA|NAND|NOR)} [[$inst getMaster] getName]]} {
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  if {[llength $detached] == 0} {
    error "no test clock mux input on clk_core"
  }
  puts "clock: [llength $detached] test clock mux inputs detached"
  return $detached
}

# Synthesis shares one AND gate between the two muxes' test inputs, so the
# stream and register domains, whose trees differ by about 150 ps, could
# only be hung together (T14: register flops 654 ps, stream flops 805 ps
# against the core registers' 811 ps in shift mode at SS). Each mux gets a
# gate of its own.
proc split_test_clock_gates {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk_core] getNet]
  set count 0
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![regexp {^AND} [[$gate getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach load [[[$gate findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    foreach load [lrange $loads 1 end] {
      set clone [odb::dbInst_create $block [$gate getMaster] "test_clock_gate_$count"]
      set clone_net [odb::dbNet_create $block "test_clock_net_$count"]
      foreach input [$gate getITerms] {
        if {[$input isInputSignal]} {
          [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
      }
      [$clone findITerm Y] connect $clone_net
      $load disconnect
      $load connect $clone_net
      lassign [[$load getInst] getLocation] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr count
    }
  }
  puts "clock: $count test clock gates added"
}

split_test_clock_gates
set test_pins [detach_test_clock_pins]

# CLOCK TREE
# The partition copies carry their internal insertion delay as clock tree
# path arcs in their model, and the tree builder clocks their pins that much
# earlier than the top's flops.
# Dummy loads are left out: with two corners loaded the builder finds no
# master for its dummy inverter (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

report_cts

# One crossbar leaf net spread its six flops over 81 um and reached 82 ps
# of clock slew at TT (run T11), so wide leaf nets are split as in the
# partition.
split_wide_leaf_nets 24

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde.func.sdc

# Each SRAM clock pin gets a buffer of its own beside the pin, hung from the
# net of the ungated tree within 40 um whose arrival brings the buffer's
# output nearest the target: 20 ps at SS ahead of the flops' mean arrival.
# That gives the SRAM inputs part of their 50 ps of hold and keeps the SRAMs
# inside the 100 ps clock spread: with the flops at 772 to 846 ps after
# balancing (run C4) and the SRAMs landing within 12 ps of a target 40 ps
# ahead of the mean, the spread over the hierarchy was 124 ps. The buffer's
# delay with its input wire is measured and the choice made again.
proc clock_arrival_ps {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk_core slow]} {
    return {}
  }
  return [expr {[dict get $arrivals clk_core slow] * 1e12}]
}

proc nearby_tree_nets {root_name x y reach} {
  set found {}
  foreach net [ungated_tree_nets $root_name] {
    set driver {}
    set near 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      lassign [$iterm getAvgXY] placed iterm_x iterm_y
      if {$placed && abs($iterm_x - $x) + abs($iterm_y - $y) <= $reach} {
        set near 1
      }
    }
    # A copy's own clock pin net is no tree net for other loads.
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sde_part"} {
        set near 0
      }
    }
    if {$driver ne "" && $near} {
      lappend found [list $net [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    }
  }
  return $found
}

proc hang_sram_clocks {detached rounds} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set reach [expr {40 * [$block getDefUnits]}]
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival clk_core slow] - 20.0}]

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
    dict set candidates $count [nearby_tree_nets $net_name $pin_x $pin_y $reach]
    dict set delay $count 45.0
    incr count
  }

  for {set round 0} {$round < $rounds} {incr round} {
    for {set index 0} {$index < $count} {incr index} {
      set input [[$block findInst clkbuf_sram_$index] findITerm A]
      set best {}
      set best_error {}
      foreach candidate [dict get $candidates $index] {
        lassign $candidate net pin
        set arrival [clock_arrival_ps $pin]
        if {$arrival eq ""} {
          continue
        }
        set error [expr {abs($arrival + [dict get $delay $index] - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best eq ""} {
        error "no clock tree net within 40 um of clkbuf_sram_$index"
      }
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    for {set index 0} {$index < $count} {incr index} {
      set driver [net_driver [[[$block findInst clkbuf_sram_$index] findITerm A] getNet]]
      set start [clock_arrival_ps [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
      set output [clock_arrival_ps [get_pins clkbuf_sram_$index/Y]]
      dict set delay $index [expr {$output - $start}]
      puts [format "clock round %d: %s at %.1f ps, target %.1f ps" $round \
        [lindex $detached $index 0] $output $target]
    }
  }
}

# Each test mux input hangs from the ungated core tree net within 60 um whose
# arrival brings the shift-mode mean of its domain's flops nearest a target
# 130 ps after the core registers' mean at SS. The delay from the mux input
# to those flops is measured with test_mode at 1, and the choice made again.
# In shift mode the domains' crossings with the core are timed paths both
# ways. Those from the domains into the core's synchronizers and register
# file missed hold by up to 247 ps with the register flops 157 ps ahead of
# the core mean (T14), so the domains are hung late. The paths the other
# way, from core registers into the domains' synchronizers and port_rdata,
# then lose that margin, and the shift-mode hold session after routing
# (flow/sde/eco_shift.tcl) repairs them.
set ::shift_offset_ps 130.0

proc shift_arrivals {pin_name shifted_pins} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies] clk_core]
  set values {}
  foreach pin $shifted_pins {
    lappend values [expr {[dict get $latencies $pin slow] * 1e12}]
  }
  set input [clock_arrival_ps [get_pins $pin_name]]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  sta::worst_slack_cmd max
  return [list $input [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# The functional clock of the mux that a test gate drives.
proc test_mux_clock {gate} {
  foreach load [[[$gate findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    foreach pin [[$load getInst] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [regexp {^(clk_stream|clk_reg)(_int)?$} [$net getName] -> clock]} {
        return $clock
      }
    }
  }
  error "no functional clock behind [$gate getName]"
}

proc hang_test_clocks {detached rounds} {
  set block [ord::get_db_block]
  set reach [expr {60 * [$block getDefUnits]}]
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies]
  set values {}
  dict for {pin corners} [dict get $latencies clk_core] {
    if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      lappend values [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $::shift_offset_ps}]

  foreach entry $detached {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set clock [test_mux_clock [$block findInst $inst_name]]
    set shifted_pins [dict keys [dict get $latencies $clock]]
    lassign [$iterm getAvgXY] placed x y
    set candidates [nearby_tree_nets clk_core $x $y $reach]
    if {[llength $candidates] == 0} {
      error "no clock tree net within 60 um of $inst_name"
    }
    set delay 300.0
    for {set round 0} {$round <= $rounds} {incr round} {
      set best {}
      set best_error {}
      foreach candidate $candidates {
        lassign $candidate net pin
        set arrival [clock_arrival_ps $pin]
        if {$arrival eq ""} {
          continue
        }
        set error [expr {abs($arrival + $delay - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best eq ""} {
        error "no clock arrival on the tree nets near $inst_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $best
      lassign [shift_arrivals $inst_name/$pin_name $shifted_pins] input mean
      set delay [expr {$mean - $input}]
      puts [format "clock round %d: %s/%s on %s at %.1f ps, %s flops %.1f ps, target %.1f ps" \
        $round $inst_name $pin_name [$best getName] $input $clock $mean $target]
    }
  }
}

# COPY CLOCK PINS
# The tree builder drove each copy's clock pin from a leaf buffer up to
# 145 um away, u_part0 and u_part3 from one BUFx8 between them (T14, T15):
# on T14's routed top u_part0's pin had 255.6 ps of slew at SS (402.0 ps
# at the tree stage's estimate), where the copy's insertion delay is
# measured with a sharp edge, and its register means spread 47 ps across
# the four copies. Each copy's pin gets a BUFx12f of its own just outside
# the copy beside the pin, so that the long wire ends at a buffer input and
# the copy sees the edge that its model assumes; the balancing below then
# times the copies through those buffers.
proc buffer_copy_clock_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sde_part"} {
      continue
    }
    set iterm [$inst findITerm clk_core]
    lassign [$iterm getAvgXY] placed x y
    set box [$inst getBBox]
    # Below a pin on the copy's bottom edge, else above one on its top edge.
    if {abs($y - [$box yMin]) <= abs([$box yMax] - $y)} {
      set y [expr {[$box yMin] - 2 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 2 * $dbu}]
    }
    set name clkcopy_[$inst getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk_core] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    set driver [[net_driver [$iterm getNet]] getInst]
    puts [format "copy clock pin: %s/clk_core driven by %s at (%.1f, %.1f) um" [$inst getName] [$driver getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# The copies are balanced on their registers' mean latency from the pin,
# measured on the routed partition (part_insertion.txt). The model's
# max_clock_tree_path arc, used before run T16, is its latest register's
# (341.9 ps at SS for P16, mean 311.5 ps), and so the copies' register means
# landed about 35 ps ahead of the top's registers (T14 routed, flat: copy
# means 739.0 to 786.5 ps, top registers 817.4 ps).
proc part_insertion_ps {corner} {
  set handle [open $::build/part_insertion.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$corner (\[-0-9.\]+)\$" $text -> value]} {
    error "no $corner figure in $::build/part_insertion.txt"
  }
  return $value
}

source $::flow/sde/clock_balance.tcl
buffer_copy_clock_pins
set insertion_ss [part_insertion_ps SS]
puts [format "copies balanced on an insertion delay of %.1f ps at SS (model's latest register %.1f ps)" \
  $insertion_ss [clock_tree_path_delay $::env(PART_LIB_SS)]]
balance_clock $insertion_ss 3
hang_sram_clocks $sram_pins 2
hang_test_clocks $test_pins 2
separate_tree_loads
detailed_placement
save_stage cts_tree

# Scan enable is left free in the repair, so that the shift paths get hold
# repair too. Their setup is timed in shift mode at 5 ns, so it is left out
# here, where an SI path across a lockup latch would be timed between two
# functional clocks.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -to [get_pins */SI]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup is repaired at SS and hold at FF. Most hold paths are scan paths
# between neighbouring flops, so the margin is small.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 100
# The HB delay cells, barred with every xp cell, are freed for hold: a scan
# path between two gated branches needs up to 60 ps at FF, three or four
# buffers each.
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_kit_dont_use

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage cts

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::build/cts_timing.rpt
report_clock_skew -digits 1 > $report
report_clock_skew -include_internal_latency -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/cts_drv.rpt
report_cell_usage
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
