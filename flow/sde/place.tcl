source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

load_stage pdn
read_liberty $::env(PART_LIB)
read_sdc $::flow/sdc/sde.func.sdc
set_cell_padding

# Scan flops are never added by repair, but may be sized up in place where
# one drives a wide select.
unset_dont_use {SDFHx2_ASAP7* SDFHx3_ASAP7* SDFHx4_ASAP7*}

# ROUTING LAYERS
# The top routes signals on M2 to M7 and clock trunks on M6 and M7, whose
# RC the tree builder estimates on M6. The router takes the same setting in
# the next stage.
set ::signal_layers M2-M7
set ::clock_trunk_layers M6-M7
set_clock_trunk_layers M6

# SYNTHESIS BUFFERS
remove_buffers

# PARTITION CHANNEL
# The channel between u_part1 and u_part2 carries wires only. Cells placed
# there for u_part2 sit on the wrong side of it, since its ports face east
# and south, and their nets would have to cross the copy, where the top has
# no horizontal layer.
source $::flow/sde/geometry.tcl
set block [ord::get_db_block]
set west [[instance_matching {^u_part1$}] getBBox]
set east [[instance_matching {^u_part2$}] getBBox]
# The blockage is soft: the channel's rows keep their taps, which a hard
# blockage would push out (DPL-0036).
set channel [odb::dbBlockage_create $block [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
  [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
$channel setSoft

# u_part2's ports face the sequencer strip, which keeps a channel's width
# away from them, and the channel carries their wires south to the hub
# as the one between the copies does for u_part1. T12's placement had
# filled it to 31% with the ports' own stages and buffers.
set port_channel [odb::dbBlockage_create $block [$east xMax] [$east yMin] \
  [expr {[$east xMax] + [dbu 10.0]}] [$east yMax]]
$port_channel setSoft

# GLOBAL PLACEMENT
# The top fills about a tenth of its free area. A target density near the
# partition's keeps each unit together instead of spreading it over the hub.
global_placement -timing_driven -density 0.6

# ELECTRICAL REPAIR
# scan_en, test_mode and scan_in are held constant in the functional SDC,
# and the resizer skips constant nets, so scan_en would reach every scan flop
# unbuffered and scan_in the far copies. Their case analysis is lifted while
# ports and nets are repaired. The slew margin covers the wire changes of
# legalization.
estimate_parasitics -placement
set held_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $held_ports
buffer_ports
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_design -slew_margin 15
set_case_analysis 0 $held_ports

# SEQUENCER STRIP
# The fence steers global placement only. The legalizer stops on it
# (DPL-0017 on a member, with no member left in the notch), so the fence is
# dropped once its members are in place and legalization moves them only
# locally. The
# fence also spans the notch, which has no rows, so members that global
# placement left there first move west into the strip.
set region [$block findRegion sequencer_strip]
set strip [lindex [$region getBoundaries] 0]
set notch_x [lindex [lsort -unique -integer [lmap corner [die_corners] {lindex $corner 0}]] end-1]
set notch_y [lindex [lsort -unique -integer [lmap corner [die_corners] {lindex $corner 1}]] end-1]
set row_height [dbu 0.27]
set moved 0
foreach group [$region getGroups] {
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y - $row_height} {
      $inst setLocation [expr {$notch_x - [$box getDX] - [dbu 0.054]}] [expr {max([$box yMin], [$strip yMin])}]
      incr moved
    }
  }
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
puts "$moved fence members moved out of the notch"

# LEGALIZATION
# Legalization and mirroring lengthen a few wires, so the nets are repaired
# once more and the new buffers legalized. Global placement leaves a few
# cells over the partition copies and banks; one flop ended 24 um inside
# u_part3's west edge and 26 um below its north edge, beyond the
# legalizer's default reach of 500 sites and 100 rows (27 um each way), and
# legalization stopped (DPL-0036, run T9). The reach is 80 um, more than
# half a copy's width.
detailed_placement -max_displacement {80 80}
optimize_mirroring
estimate_parasitics -placement
unset_case_analysis $held_ports
repair_design -slew_margin 15
set_case_analysis 0 $held_ports
detailed_placement -max_displacement {80 80}
check_placement -verbose

save_stage place

# REPORTS
estimate_parasitics -placement
set report $::build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/place_drv.rpt
report_cell_usage
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
