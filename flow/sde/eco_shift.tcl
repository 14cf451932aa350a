source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/timing.tcl
source $::flow/common/eco.tcl
source $::flow/common/hold.tcl

set_thread_count $::env(THREADS)

# SHIFT-MODE HOLD ON THE ROUTED TOP
# The ECO (flow/sde/eco.tcl) repairs in the functional mode only. In shift
# mode the test clock muxes clock the stream and register domains from the
# core tree, and their crossings with the core become timed paths in both
# directions: T15's sign-off missed hold in shift mode by 93.0 ps at SS on
# 36 endpoints, core registers into the register domain's synchronizers
# (u_done.u_toggle_sync, u_regs.u_ack_sync) and port_rdata, with the domain
# hung 130 ps after the core mean for the paths the other way (T14 -248.1
# ps on hold_addr into u_regfile.access_addr). No one offset serves both
# directions, so hold is repaired here, in a session with the shift-mode
# constraints on the routed wires, before the functional ECO. On T15's
# route this took shift hold from -95.4 to +22.4 ps at SS and from -65.0 to
# +10.0 ps at FF with 186 hold buffers (probe). The new cells are legalized
# here; the ECO routes every signal net again.
load_stage route {SS FF}
read_liberty -corner slow $::env(PART_LIB_SS)
read_liberty -corner fast $::env(PART_LIB_FF)
set ::clock_tree_built 1
read_sdc $::flow/sdc/sde.shift.sdc
# Padding as in the ECO: T16's session legalized its hold buffers without
# it and left 20 flops abutting them (rule report).
set_cell_padding
read_spef -corner slow $::build/route.spef
read_spef -corner fast $::build/route.spef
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
