source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

load_stage scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]

# CELL AREA
# Padding counts as cell area, taps are estimated for a first outline.
set padded [padded_masters]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  if {[$master getName] in $padded} {
    set width [expr {$width + 2 * $site_width}]
  }
  set cell_area [expr {$cell_area + $width * [$master getHeight] / double($dbu)}]
}

# SRAM ROW
# The three planes stand side by side at the north edge, away from the port
# corner in the southeast. Pins face east (MY), so two 12 um channels open
# between them and the last SRAM faces the logic. The channels hold rows,
# with a 1 um halo on each side, so that the read and write data of the two
# western SRAMs are buffered and registered next to their pins.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel 12.0
set halo_x 1.0
set halo_y 2.0
set sram_row_width [expr {3 * $sram_width + 5 * $halo_x}]
set sram_row_height [expr {$sram_height + $halo_y}]
set keepout_area [expr {$sram_row_width * $sram_row_height}]

# OUTLINE
# Core area is padded cells at 54% plus the SRAM row with its halos. The
# height keeps the plan's aspect and lands on 4.32 + 8.64 j um, so M6 tracks
# and rows read the same in a copy mirrored about x. The width lands on
# 0.216 + 0.432 j um, which does the same for M5 in a copy mirrored about y.
set utilization 0.54
# Placement adds repair and port buffers and upsizes cells, so the outline is
# sized for the placed cell area. The factor is placed padded area less taps
# over the synthesized figure, from placement run 3 (8,652 over 8,202 um2).
set placement_growth 1.055
set aspect [expr {135.0 / 117.0}]
set margin 0.54
set tap_distance 25
set tap_area_per_um2 [expr {[$tap_master getWidth] / double($dbu) / $tap_distance}]
set free_area [expr {$cell_area * $placement_growth / ($utilization - $tap_area_per_um2)}]
set core_area [expr {$free_area + $keepout_area}]

set height_target [expr {sqrt($core_area * $aspect) + 2 * $margin}]
set die_height [expr {4.32 + 8.64 * round(($height_target - 4.32) / 8.64)}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$core_area / $core_height}]
set die_width [expr {0.216 + 0.432 * ceil(($core_width + 2 * $margin - 0.216) / 0.432)}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]

puts [format "floorplan: padded cell area %.1f um2, keep-out %.1f um2, die %s x %s um" \
  $cell_area $keepout_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $::platform/openRoad/make_tracks.tcl

# SRAM PLACEMENT
# M is read and written least, so it goes west. R feeds the operand window
# every cycle of a row stage and sits nearest the logic, S next to it.
set order {u_m_plane u_s_plane u_r_plane}
set placed {}
foreach role $order {
  foreach inst $srams {
    if {[string match "*$role*" [$inst getName]] && $inst ni $placed} {
      lappend placed $inst
    }
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  if {$inst ni $placed} {
    lappend placed $inst
  }
}

# The SRAM's M4 pins sit on the M4 track grid when its y is a multiple of
# 0.048 um from the die origin.
set core [$block getCoreArea]
set sram_y [expr {floor(([$core yMax] / double($dbu) - $sram_height) / 0.048) * 0.048}]
set sram_x [expr {[$core xMin] / double($dbu)}]
foreach inst $placed {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation MY
  $inst setPlacementStatus FIRM
  set sram_x [expr {$sram_x + $sram_width + $channel}]
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Every interface leaves near the southeast corner, which faces the hub.
# The crossbar buses take the east edge next to the corner, then readout,
# load and the sequencer broadcast. Clock, reset and test pins take the
# south edge next to the corner.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

set east_groups {
  {xb_rvalid xb_rdata*}
  {xb_req_valid xb_req_write xb_req_bank* xb_req_addr* xb_wdata*}
  {rd_valid rd_addr* rd_data_valid rd_data*}
  {ld_valid ld_lane* ld_addr* ld_sample*}
  {cmd_valid cmd_word* cmd_coef*}
}
set south_groups {
  {clk_core}
  {rst_core_n part_id*}
  {test_mode scan_en scan_in* scan_out*}
}

# Pins sit on every other track with a gap of eight tracks between groups.
set pin_step 2
set group_gap 8
set pin_length 0.3
set corner_clearance 3.0

set x [expr {$die_width - $pin_length / 2}]
set track [expr {int(ceil(($corner_clearance - 0.012) / 0.048))}]
foreach group $east_groups {
  foreach name [port_names $group] {
    place_pin -pin_name $name -layer M4 -location [list $x [expr {0.012 + 0.048 * $track}]] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr track $pin_step
  }
  incr track $group_gap
}

set y [expr {$pin_length / 2}]
set track [expr {int(floor(($die_width - $corner_clearance - 0.012) / 0.048))}]
foreach group $south_groups {
  foreach name [port_names $group] {
    place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * $track}] $y] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr track -$pin_step
  }
  incr track -$group_gap
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# RESERVED TRACKS
set phase [reserved_phase $die_height]
set blocked [reserve_m6_tracks $phase]
puts "floorplan: $blocked M6 tracks reserved, phase $phase"

save_stage floorplan
