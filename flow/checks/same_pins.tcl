# FLAVOUR TWINS' PINS
# The top's flavour-swap stage (flow/sde/eco_vt.tcl) changes routed cells
# from RVT to LVT in place, which is safe only while both masters have the
# same pin shapes. This check reads the kit's cell views and compares the
# pairs named in PAIRS ("from to" per line), or, with PAIRS unset, every
# RVT cell with its LVT twin. It exits 1 when a pair differs or a master
# is missing, and prints each such pair.
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) build/checks
}
source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/pins.tcl
read_kit_lefs

set pairs {}
if {[info exists ::env(PAIRS)] && [string trim $::env(PAIRS)] ne ""} {
  foreach line [split [string trim $::env(PAIRS)] \n] {
    lappend pairs [string trim $line]
  }
} else {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
        lappend pairs [list $name ${base}_ASAP7_75t_L]
      }
    }
  }
}
if {[llength $pairs] == 0} {
  puts "same_pins: no pairs to compare"
  exit 1
}
set differ 0
foreach pair $pairs {
  lassign $pair from to
  if {![same_pins $from $to]} {
    puts "same_pins: $from and $to differ"
    incr differ
  }
}
puts "same_pins: [llength $pairs] pairs compared, $differ differ"
exit [expr {$differ > 0}]
