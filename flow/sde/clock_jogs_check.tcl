source [file dirname [info script]]/../common/kit.tcl

set_thread_count $::env(THREADS)

# ROUTER RULE CHECK OF THE CLOCK JOGS
# flow/sde/clock_jogs.py edits the trunks' wires outside the router. The
# detailed router's own checker reads the database before the edit
# (DATABASE, no REFERENCE) and after it (REFERENCE the report from before),
# and the second run fails on any marker that the edit adds. The checker
# also reports markers on the routed database that the router's last
# iteration did not (682 on T21, line-end and spacing rules on M2 to M4 at
# pin access, which the sign-off deck passes); they are the reference
# here, not a pass of their own.
proc markers {report} {
  set result {}
  set handle [open $report]
  set kind ""
  set sources ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: (.*)$} $line -> kind]} {
      continue
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      continue
    } elseif {[regexp {^bbox = (.*) on Layer (\S+)$} $line -> box layer]} {
      if {$kind eq ""} {
        error "clock jogs check: a marker without a type in $report"
      }
      dict lappend result [list $kind $layer $box] $sources
      set kind ""
    } else {
      error "clock jogs check: unparsed line in $report: $line"
    }
  }
  close $handle
  return $result
}

if {![file readable $::env(DATABASE)]} {
  error "clock jogs check: $::env(DATABASE) is missing"
}
read_db $::env(DATABASE)
file delete -force $::env(REPORT)
drt::check_drc -output_file $::env(REPORT)
if {![file exists $::env(REPORT)]} {
  error "clock jogs check: the checker wrote no report $::env(REPORT)"
}
set found [markers $::env(REPORT)]
puts "clock jogs check: [dict size $found] markers on $::env(DATABASE)"
if {![info exists ::env(REFERENCE)]} {
  exit
}
set reference [markers $::env(REFERENCE)]
set added {}
dict for {key sources} $found {
  if {![dict exists $reference $key]} {
    lappend added "$key [lsort -unique $sources]"
  }
}
puts "clock jogs check: [dict size $reference] markers before the edit, [llength $added] added by it"
foreach marker [lrange $added 0 19] {
  puts "clock jogs check: added $marker"
}
if {[llength $added]} {
  error "clock jogs check: the edit added [llength $added] router markers, see $::env(REPORT)"
}
