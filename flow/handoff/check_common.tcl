source [file dirname [info script]]/../common/kit.tcl

set problems {}

proc finish {} {
  foreach problem [lrange $::problems 0 39] {
    puts "$::check: $problem"
  }
  if {[llength $::problems] > 40} {
    puts "$::check: [expr {[llength $::problems] - 40}] more problems"
  }
  if {[llength $::problems]} {
    puts "$::check: FAIL"
    exit 1
  }
  puts "$::check: PASS"
  exit 0
}

proc give_up {message} {
  lappend ::problems "cannot check: $message"
  finish
}

proc require {path} {
  if {![file readable $path]} {
    give_up "$path is missing"
  }
  return $path
}

# Runs a script in the caller's scope with the timer's output captured.
# An error stops the check; each warning or error line of the output is a
# problem. Returns the output.
proc captured {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  if {$failed} {
    lappend ::problems "$label: $result"
    finish
  }
  foreach line [split $output \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend ::problems "$label: $line"
    }
  }
  return $output
}

proc read_kit_and_blocks {corner blocks} {
  suppress_msg 1212 1111 1140
  foreach lib [concat [kit_libs $corner] $blocks] {
    read_liberty [require $lib]
  }
}
