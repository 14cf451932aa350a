source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set_thread_count $::env(THREADS)

load_stage route {SS FF}
set_cell_padding
set_clock_trunk_layers
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde_part.func.sdc
unset_case_analysis [get_ports scan_en]

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD AND SETUP REPAIR
# Cells that were routed stay where they are, so only the new buffers are
# legalized, and only the nets that touch them are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
repair_timing -setup -setup_margin 0

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, [llength $nets] nets rerouted"
# The new buffers sit in a full design, so a few global-route edges may
# stay over capacity. The detailed router resolves them locally.
global_route -end_incremental -allow_congestion
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $::build/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
save_stage eco
