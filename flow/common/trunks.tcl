# CLOCK TRUNK NETS
# The global router takes the clock layer range only for a net whose type is
# CLOCK and none of whose loads is a register clock pin. The rule report
# calls a net a trunk when one of its loads passes the clock on or is a
# hardened block other than an SRAM. Trunk nets of any other type are made
# CLOCK here, and trunk nets that also reach register clock pins, which keep
# the signal range, are listed. The detailed router ignores the clock range,
# so only the guides hold the trunks on their layers.
proc mark_clock_trunk_nets {} {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getId] $net
  }
  set register_pins {}
  set marked {}
  set mixed {}
  set trunks 0
  dict for {id net} $clock_nets {
    set passes 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $register_pins $key]} {
        set port [get_lib_pins -quiet */$key]
        dict set register_pins $key [expr {$port ne "" && [get_property [lindex $port 0] is_register_clock]}]
      }
      incr registers [dict get $register_pins $key]
      if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
        set passes 1
      }
      foreach other [$inst getITerms] {
        set out [$other getNet]
        if {[$other isOutputSignal] && $out ne "NULL" && [dict exists $clock_nets [$out getId]]} {
          set passes 1
        }
      }
    }
    if {!$passes} {
      continue
    }
    incr trunks
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      lappend marked [$net getName]
    }
    if {$registers} {
      lappend mixed [$net getName]
    }
  }
  puts "clock layers: $trunks trunk nets, [llength $marked] made CLOCK [lrange $marked 0 4],\
    [llength $mixed] also drive register clock pins and route as leaf nets [lrange $mixed 0 9]"
  return [llength $mixed]
}
