set check_name flat_timing
source [file dirname [info script]]/flat_link.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set copies [link_flat $corner]
read_mode $::env(SDC)
set report $::env(REPORT)

# SLACK
set results {}
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  lappend results $check $worst $total
}

# BOUNDARY PATHS
# Paths through any port of a partition copy, both directions.
set boundary [get_pins -of_objects [get_cells $copies]]
set crossing {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
  lappend crossing $check [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
}

set header "$mode $corner, [llength [get_cells -hierarchical *]] instances"
puts "flat_timing: $header"
foreach {check worst total} $results {
  puts [format "flat_timing: %s %s %s WNS %.1f ps TNS %.1f ps, worst across the boundary %s ps" \
    $mode $corner $check $worst $total [dict get $crossing $check]]
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report

set failed 0
foreach {check worst total} $results {
  if {$worst < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "flat_timing: FAIL at $mode $corner"
  exit 1
}
puts "flat_timing: PASS at $mode $corner"
