set check_name flat_hold
source [file dirname [info script]]/../checks/flat_link.tcl

# BOUNDARY HOLD ENDPOINTS IN THE FLAT VIEW
# The top's repairs time the copies through their Liberty views, which have
# one delay table an arc and so cannot give both the early and the late
# delay of a copy's clock and data paths. At SS on T20, u_part3/xb_wdata[20]
# changes at 778.1 ps through the view, at 751.2 ps early and 876.1 ps late
# in the flat netlist, so the crossbar flop it feeds read +26.0 ps of hold
# in the top's sessions and -0.9 ps flat. Here the paths across the
# copies' boundary are timed as the flat check times them, and each top pin
# that ends one below the margin is listed with its slack.
set copies [link_flat $::env(CORNER)]
read_mode $::env(SDC)
set margin $::env(MARGIN_PS)
set boundary [get_pins -of_objects [get_cells $copies]]
set ends [find_timing_paths -path_delay min -through $boundary -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]

# A path that ends inside a copy is delayed at the copy's input, which this
# step does not do yet, so such a path stops it.
set handle [open $::env(OUT) w]
foreach end $ends {
  set pin [get_full_name [$end pin]]
  if {[regexp {^u_part\d+/} $pin]} {
    close $handle
    puts "flat_hold: FAIL, $pin ends a boundary hold path inside a copy"
    exit 1
  }
  set slack [expr {[$end slack] * 1e12}]
  puts $handle [format "%s %.2f" $pin $slack]
  puts [format "flat_hold: %s %s %s %.1f ps" $::env(MODE) $::env(CORNER) $pin $slack]
}
close $handle
puts "flat_hold: $::env(MODE) $::env(CORNER), [llength $ends] endpoints below $margin ps"
