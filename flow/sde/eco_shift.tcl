source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/timing.tcl
source $::flow/common/eco.tcl
source $::flow/common/hold.tcl
source $::flow/sde/shift_libs.tcl

set_thread_count $::env(THREADS)

# SHIFT-MODE HOLD ON THE ROUTED TOP
# The ECO (flow/sde/eco.tcl) repairs in the functional mode only. In shift
# mode the test clock muxes clock the stream and register domains from the
# core tree, and their crossings with the core become timed paths in both
# directions. No one offset of the domains serves both, so hold is repaired
# here, in a session with the shift-mode constraints on the routed wires,
# before the functional ECO. The new cells are legalized here; the ECO routes
# every signal net again.
#
# The registers behind clock gates are timed as sign-off times them
# (flow/sde/shift_libs.tcl). Until T18 this session read the kit's
# libraries, left them untimed, and sign-off read shift hold -22.1 ps at SS
# on u_xbar.rdata[4]_reg/SI. The margin stays at 10 ps, although the ECO's
# reroute took up to 11.4 ps from it on T17 (beat_data[49]_reg at FF): at
# 20 ps the repair on T17's route took in 6,862 endpoints, changed 6,126
# cells and still left -2.0 ps at FF.
read_db $::build/route.odb
read_shift_corners
read_rc
set_kit_dont_use
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
set ::clock_tree_built 1
# Padding as in the ECO: T16's session legalized its hold buffers without
# it and left 20 flops abutting them (rule report).
set_cell_padding
read_spef -corner slow $::build/route.spef
read_spef -corner fast $::build/route.spef
# The SDC is read once the wires are, as sign-off reads it, so that the
# scan ports' budgets are set against the clock arrival on the extracted
# wires of every register, those behind clock gates included.
read_sdc $::flow/sdc/sde.shift.sdc
corner_figures "shift start"

set before [cell_masters]
repair_hold 10 5
set added [changed_cells $before]
corner_figures "shift repaired"
puts "eco shift: [llength $added] cells added or resized"
if {[llength $added]} {
  legalize_only $added
}
save_stage route_shift
