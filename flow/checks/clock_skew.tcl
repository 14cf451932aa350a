set check_name clock_skew
source [file dirname [info script]]/flat_link.tcl

set corner $::env(CORNER)
set limit $::env(SKEW_LIMIT_PS)
set copies [link_flat $corner]
read_mode $::env(SDC)
set clock [sta::find_clock clk_core]
if {$clock eq "NULL"} {
  puts "clock_skew: FAIL, $::env(SDC) defines no clk_core"
  exit 1
}

# ACTIVE EDGE
# A sink's latency is taken at the edge that launches its output: rise for
# flops and SRAMs, fall for the lockup latches, which open while CLK is low.
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      if {[sta::is_clock [$edge to_pin]]} {
        set active ""
        break
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Earliest and latest arrival of clk_core at the pin, from the clock's edge.
# A pin that only another clock reaches in this mode returns "other".
proc latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set other 0
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\mclk_core ([v^]) \(clock prop\)} [$path tag] -> mark]} {
        if {[string match "*(clock prop)*" [$path tag]]} {
          set other 1
        }
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {([$path arrival] - [$::clock time $source]) * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return [expr {$other ? "other" : ""}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# SINKS
# Arrivals exist only once the timer has run.
sta::worst_slack_cmd max
# Every register, lockup latch and SRAM clocked by clk_core, at both levels.
# Clock gates pass the clock on and are no sinks.
set sinks {}
set untimed {}
set other_domains 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set times [latency $pin $edge]
  set name [get_full_name $pin]
  if {$times eq "other"} {
    incr other_domains
    continue
  }
  if {![llength $times]} {
    lappend untimed $name
    continue
  }
  set level top
  regexp {^(u_part[0-9]+)/} $name -> level
  set kind [expr {[string match fakeram* [get_name [[$pin instance] cell]]] ? "SRAMs" : "registers"}]
  set group "$level $kind"
  lassign $times early late
  lappend sinks [list $name $group $early $late [expr {($early + $late) / 2}]]
}
if {![llength $sinks]} {
  puts "clock_skew: FAIL, no register is clocked by clk_core"
  exit 1
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "# pin group early_ps late_ps latency_ps"
foreach sink [lsort -real -index 4 $sinks] {
  lassign $sink name group early late middle
  puts $report [format "%s {%s} %.1f %.1f %.1f" $name $group $early $late $middle]
}
close $report

proc spread {sinks index} {
  set values [lmap sink $sinks {lindex $sink $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set groups [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
puts [format "clock_skew: %-18s %7s %10s %10s %10s" group sinks min_ps mean_ps max_ps]
foreach group $groups {
  set members [lsearch -all -inline -index 1 $sinks $group]
  set values [lmap sink $members {lindex $sink 4}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [spread $members 4] low high
  puts [format "clock_skew: %-18s %7d %10.1f %10.1f %10.1f" $group [llength $members] $low $mean $high]
}

# The judged skew is the spread of the latency midway between early and late,
# as sign-off measures latency. The spread of late arrivals and the late to
# early extreme are printed beside it.
lassign [spread $sinks 4] low high
set skew [expr {$high - $low}]
lassign [spread $sinks 3] late_low late_high
lassign [spread $sinks 2] early_low early_high
puts "clock_skew: $other_domains register clock pins are on clk_stream or clk_reg in this mode"
puts [format "clock_skew: %s func, %d sinks, latency %.1f to %.1f ps, skew %.1f ps (limit %s ps)" \
  $corner [llength $sinks] $low $high $skew $limit]
puts [format "clock_skew: late arrivals spread %.1f ps, latest late to earliest early %.1f ps" \
  [expr {$late_high - $late_low}] [expr {$late_high - $early_low}]]

# Skew between launch and capture on real paths, for reference only. This
# OpenSTA fails on its own -clocks option, so every clock is reported.
report_clock_skew -setup -digits 1 >> $::env(REPORT)
report_clock_skew -hold -digits 1 >> $::env(REPORT)

if {[llength $untimed]} {
  puts "clock_skew: FAIL, [llength $untimed] sinks see no propagated clk_core, for example [lrange $untimed 0 2]"
  exit 1
}
if {$skew > $limit} {
  puts "clock_skew: FAIL at $corner"
  exit 1
}
puts "clock_skew: PASS at $corner"
