# SHIFT-MODE LIBRARIES
# In shift mode the scan enable holds every clock gate's SE at 1. The kit's
# gate arcs carry the condition "(ENA) + (!ENA * SE)", under which OpenSTA
# passes no clock edge through the gate, and every register behind a gate
# goes untimed. Sign-off reads the gates without the condition, and so do the
# flow's shift-mode sessions: the sequential libraries are read from copies
# in the build folder with the condition's lines blanked.
proc ungated_copy {lib} {
  file mkdir $::build/ungated
  set out $::build/ungated/[file tail $lib]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text]
  if {$count == 0} {
    error "shift libraries: no clock gate condition in $lib"
  }
  puts "shift libraries: $count clock gate conditions blanked in [file tail $lib]"
  set handle [open $out.new w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $out.new $out
  return $out
}

proc read_shift_corners {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner name} {slow SS fast FF} {
    foreach lib [kit_libs $name] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [ungated_copy $lib]
      }
      read_liberty -corner $corner $lib
    }
  }
}
