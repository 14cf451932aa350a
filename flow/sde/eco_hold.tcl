source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/timing.tcl
source $::flow/common/eco.tcl
source $::flow/common/hold.tcl

set_thread_count $::env(THREADS)

# SCAN ORDER AND SHIFT-MODE HOLD AFTER THE ECO'S ROUTE
# The shift-mode session before the ECO (flow/sde/eco_shift.tcl) leaves
# shift hold with 10 ps of margin on the route's wires, but the ECO routes
# every signal net again and repairs in the functional mode only. On T17 the
# sign-off then read shift hold -22.1 ps at SS, -11.0 ps at TT and -3.3 ps at
# FF on scan_in[8] into u_xbar.rdata[4]_reg/SI, and -1.4 ps at FF on
# beat_data[49]_reg, against +10.9 ps at SS and +10.0 ps at FF before the
# reroute. Here hold is repaired again in a session with the shift-mode
# constraints on the extracted wires of the ECO's result, with the same
# margin and the kit's hold buffers. The new cells are legalized with the
# others locked and the wires of the signal nets on them are destroyed;
# those nets are routed in a session of their own
# (flow/sde/eco_hold_route.tcl). The functional mode is timed again by the
# flavour swaps that follow (flow/sde/eco_vt.tcl).
#
# In shift mode the scan enable holds every clock gate's SE at 1, and with
# the kit's Liberty OpenSTA then passes no clock edge through the gate: its
# CLK-to-GCLK arcs carry the condition "(ENA) + (!ENA * SE)". The flow's
# shift-mode sessions therefore left every register behind a clock gate
# untimed (T17: u_xbar.rdata[4]_reg/SI unconstrained here, -22.1 ps in
# sign-off). Sign-off reads the gates without that condition, and so does
# this session: the kit's sequential libraries are read from copies in the
# build folder with the condition's lines blanked, as sign-off's copies
# have them.
proc ungated_copy {lib} {
  file mkdir $::build/ungated
  set out $::build/ungated/[file tail $lib]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text]
  if {$count == 0} {
    error "eco hold: no clock gate condition in $lib"
  }
  puts "eco hold: $count clock gate conditions blanked in [file tail $lib]"
  set handle [open $out w]
  puts -nonewline $handle $text
  close $handle
  return $out
}

read_db $::build/eco_fix.odb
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
read_rc
set_kit_dont_use

# SYNCHRONIZER FIRST STAGES AHEAD OF A LOCKUP LATCH
# The stitch (flow/common/stitch.tcl) keeps a synchronizer's first stage
# from ending a chain, but not from ending a clock tree's run inside one,
# where a lockup latch follows it. A first stage must feed only its second
# stage and, in shift, the next flop's scan input; a latch fails the
# crossings check (T17: u_done.u_ack_sync.meta_reg ahead of
# scan_lockup_9_4638). Such a stage changes places with the flop before it
# in the chain, which then feeds the latch. Each of the three nets changes
# one load, and all three are routed again below. The flop before it must
# drive the stage's scan input directly and share its clock net; any other
# arrangement stops the stage.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_first_stage {name} {
  return [regexp {sync\.(meta|d)(\[\d+\])?_reg$} $name]
}
set block [ord::get_db_block]
set chain_nets [dict create]
set moved {}
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  set latch_d [$latch findITerm D]
  set stage_out [$latch_d getNet]
  set stage_q [driver_iterm $stage_out]
  if {$stage_q eq "" || ![is_first_stage [[$stage_q getInst] getName]]} {
    continue
  }
  set stage [$stage_q getInst]
  set stage_si [$stage findITerm SI]
  set before_out [$stage_si getNet]
  set before_q [driver_iterm $before_out]
  if {$before_q eq "" || ![string match SDFH* [[[$before_q getInst] getMaster] getName]]} {
    error "eco hold: the scan input of [$stage getName] is not driven by a scan flop"
  }
  set before [$before_q getInst]
  if {[[$before findITerm CLK] getNet] ne [[$stage findITerm CLK] getNet]} {
    error "eco hold: [$before getName] and [$stage getName] have different clock nets"
  }
  set before_si [$before findITerm SI]
  set upstream [$before_si getNet]
  $stage_si disconnect
  $stage_si connect $upstream
  $before_si disconnect
  $before_si connect $stage_out
  $latch_d disconnect
  $latch_d connect $before_out
  foreach net [list $upstream $stage_out $before_out] {
    dict set chain_nets [$net getName] $net
  }
  lappend moved "[$stage getName] [$before getName] [$latch getName]"
  puts "eco hold: [$stage getName] moved ahead of [$before getName], which now feeds [$latch getName]"
}
set handle [open $::build/eco_hold_chains.txt w]
puts $handle [join $moved \n]
close $handle
puts "eco hold: [llength $moved] first stages moved off a lockup latch"

read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
set ::clock_tree_built 1
set_cell_padding
read_spef -corner slow $::build/eco_fix.spef
read_spef -corner fast $::build/eco_fix.spef
# The SDC is read once the wires are, as sign-off reads it, so that its
# port budgets are set against the clock arrival on the extracted wires.
read_sdc $::flow/sdc/sde.shift.sdc
corner_figures "shift start"

set before [cell_masters]
repair_hold 10 5
set changed [changed_cells $before]
corner_figures "shift repaired"
puts "eco hold: [llength $changed] cells added or resized"
if {![llength $changed] && ![dict size $chain_nets]} {
  close [open $::build/eco_hold_nets.txt w]
  save_stage eco_hold_placed
  exit
}
if {[llength $changed]} {
  legalize_only $changed
}

set nets $chain_nets
foreach inst $changed {
  puts "eco hold: [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco hold: routing again $name"
}
puts "eco hold: [dict size $nets] signal nets to route again"
set handle [open $::build/eco_hold_nets.txt w]
puts $handle [join [dict keys $nets] \n]
close $handle
save_stage eco_hold_placed
