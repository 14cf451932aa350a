source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps in VDD and VSS pairs every 4.32 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset [expr {1.5 - $core_x}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM's supply pins are M4 bars across its width. The core M5 straps
# run over it and drop onto them.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 STRAP GROUPS
# A wider M6 wire needs 0.072 um of spacing and cannot stand between two
# reserved tracks, so every M6 strap is a group of four minimum-width wires
# on the free tracks of one 0.32 um period. pdngen puts the V5 cuts of
# neighbouring tracks 0.032 um apart, under the 0.034 um cut spacing, and
# drops every second wire, so the groups and their staggered vias are drawn
# here. The wires are the supply pins: the top feeds VDD and VSS from M7
# straps across them. A wire beyond the ends of its net's M5 straps would
# float (the VDD straps stop 0.27 um short of the VSS ones at the north
# edge), so it is not drawn.
set phase [reserved_phase [expr {[[$block getDieArea] yMax] / double($dbu)}]]
set groups [add_m6_strap_groups $phase 3.84 {VDD 1 VSS 7}]
puts "pdn: $groups M6 strap wires, $::m6_floating_skipped left out with no M5 strap under them"

save_stage pdn
