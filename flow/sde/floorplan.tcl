source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/sde/geometry.tcl

load_stage scan
set block [ord::get_db_block]

# PARTITION SIZE
set partitions [instances_of sde_part]
if {[llength $partitions] != 4} {
  error "expected four partition copies, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set part_pins [pin_sides $part_master]
set phase [reserved_phase [microns $part_height]]
puts "Partition [microns $part_width] x [microns $part_height] um, pins $part_pins, reserved M6 phase $phase"

# TRACK RULES
# In y a copy keeps the M6 grid and its reserved set, and the grid of its
# east and west pins. In x it keeps the grid of its north and south pins.
# A copy mirrored about x can keep M6 but never M4 (the top edge would have
# to be 0.032 mod 0.064 and 0.024 mod 0.048 um at once), so a copy with M4
# pins is mirrored about x only when nothing else fits.
lassign [platform_track M6 y] m6_first_track m6_track_pitch
set m6_rule [list $m6_first_track $m6_track_pitch 5 $phase]
set y_pin_rules {}
set x_pin_rules {}
dict for {side layers} $part_pins {
  foreach layer $layers {
    if {$side in {E W} && $layer ne "M6"} {
      lappend y_pin_rules [concat [platform_track $layer y] 1 0]
    } elseif {$side in {N S}} {
      lappend x_pin_rules [concat [platform_track $layer x] 1 0]
    }
  }
}

proc flipped_y {orient} {return [expr {$orient eq "MX"}]}
proc flipped_x {orient} {return [expr {$orient eq "MY"}]}

proc y_rules {orient} {
  if {[flipped_y $orient]} {
    return [list $::m6_rule]
  }
  return [concat [list $::m6_rule] $::y_pin_rules]
}

# COPY ORIENTATIONS
# Each copy is mirrored, never rotated, so that its ports face the hub. A
# port side may not lie on the die edge. A copy whose ports reach the south
# edge in every fitting mirror stands one channel above it.
set outer_edges [dict create 0 {W S} 1 {W N} 2 {N} 3 {E S}]
set hub_sides [dict create 0 {E} 1 {E S} 2 {S} 3 {W}]
set orientation [dict create]
set lifted [dict create]
foreach index {0 1 2 3} {
  set best_cost 99
  foreach candidate {R0 MY MX} {
    set sides [flip_sides [dict keys $part_pins] $candidate]
    set blocked {}
    foreach side $sides {
      if {$side in [dict get $outer_edges $index]} {
        lappend blocked $side
      }
    }
    set faces_hub 0
    foreach side [dict get $hub_sides $index] {
      if {$side in $sides} {
        set faces_hub 1
      }
    }
    if {!$faces_hub || [llength [lsearch -all -inline -not $blocked S]]} {
      continue
    }
    set cost [expr {[llength $blocked] + ([flipped_y $candidate] && [llength $y_pin_rules] ? 2 : 0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      dict set orientation $index $candidate
      dict set lifted $index [expr {"S" in $blocked}]
    }
  }
  if {![dict exists $orientation $index]} {
    error "no mirror of sde_part puts the ports of u_part$index toward the hub"
  }
}

# OUTLINE
# Two partition heights and one channel set the height, and the width follows
# from the 1.6 aspect ratio. The notch takes 35% of the width and 45% of the
# height at the northeast corner.
set channel [dbu 10.0]
set max_channel [dbu 12.0]
foreach index {0 1 2 3} {
  set orient$index [dict get $orientation $index]
  set floor$index [expr {[dict get $lifted $index] ? $channel : 0}]
}

set part0_x [aligned_origin 0 $part_width [flipped_x $orient0] $x_pin_rules]
set part0_y [aligned_origin $floor0 $part_height [flipped_y $orient0] [y_rules $orient0]]
set part1_x [aligned_origin 0 $part_width [flipped_x $orient1] $x_pin_rules]
set part1_y [aligned_origin [expr {$part0_y + $part_height + $channel}] $part_height \
  [flipped_y $orient1] [y_rules $orient1]]
set part2_x [aligned_origin [expr {$part1_x + $part_width + $channel}] $part_width \
  [flipped_x $orient2] $x_pin_rules]
set part2_y [aligned_origin $part1_y $part_height [flipped_y $orient2] [y_rules $orient2]]
set die_height [expr {max($part1_y, $part2_y) + $part_height}]

set die_width [expr {round(1.6 * $die_height)}]
set part3_x [aligned_origin [expr {$die_width - $part_width}] $part_width [flipped_x $orient3] $x_pin_rules down]
set part3_y [aligned_origin $floor3 $part_height [flipped_y $orient3] [y_rules $orient3]]
set die_width [expr {$part3_x + $part_width}]

set row_height [dbu 0.27]
set site_width [dbu 0.054]
set notch_x [snap [expr {0.65 * $die_width}] $site_width]
set notch_y [snap [expr {0.55 * $die_height}] $row_height]

foreach {name value} [list "u_part1 - u_part0" [expr {$part1_y - $part0_y - $part_height}] \
                           "u_part2 - u_part1" [expr {$part2_x - $part1_x - $part_width}]] {
  if {$value > $max_channel} {
    error "channel $name is [microns $value] um, above 12 um"
  }
}
if {$part2_x + $part_width > $notch_x} {
  error "u_part2 reaches into the notch"
}
if {$part3_y + $part_height > $notch_y} {
  error "u_part3 reaches into the notch"
}

# The core stops one row short of the south edge and of the notch, because
# a rail centred on the die edge loses its vias.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list 0 $row_height $die_width $row_height $die_width [expr {$notch_y - $row_height}] \
  $notch_x [expr {$notch_y - $row_height}] $notch_x $die_height 0 $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [lmap value $outline {microns $value}] \
  -core_area [lmap value $core_outline {microns $value}]
source $::platform/openRoad/make_tracks.tcl
puts "Die [microns $die_width] x [microns $die_height] um, notch above x [microns $notch_x] y [microns $notch_y]"

# RESERVED TRACKS
# The die's top edge is a mirrored copy's top edge or an unmirrored copy's
# grid point, so the top's symmetric phase is the partition's.
set top_phase [reserved_phase [microns $die_height]]
if {$top_phase != $phase} {
  error "top reserved phase $top_phase differs from the partition's $phase"
}
set blocked [reserve_m6_tracks $phase]
puts "$blocked M6 tracks reserved, phase $phase"

# NOTCH
# The die outline already excludes the notch. The obstruction keeps the
# global router's grid, which spans the bounding box, out of it too.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
  }
}

# PARTITIONS
foreach index {0 1 2 3} {
  set inst [instance_matching "^u_part$index\$" sde_part]
  $inst setOrient [dict get $orientation $index]
  $inst setLocation [set part${index}_x] [set part${index}_y]
  $inst setPlacementStatus FIRM
  puts "u_part$index [dict get $orientation $index] at ([microns [set part${index}_x]], [microns [set part${index}_y]])"
}

# SEQUENCER STRIP
# The sequencer is fenced into the strip between u_part2 and the notch.
# The kernel coefficient registers and the register file stay in the hub,
# beside the copies' inputs. In the strip, their wiring to the copies had
# to pass the 54 um neck between u_part2 and the notch, which 2,481 nets
# crossed in T13's global route and where its detailed route stalled; at
# placement the nets across the neck fall from 2,562 to 1,525.
# The fence reaches over the notch to the die's east and north edges,
# because the global placer counts every stretch without rows as fixed area
# inside each fence, and a fence over the strip alone would hold more fixed
# area than its own. No row lies in the notch, so no
# cell is placed there. Besides the named registers, the fence takes every
# cell whose outputs load only fence members.
# The strip starts one channel east of u_part2, whose 515 ports face it on
# every M4 track of a 51 um stretch of its east edge. With the fence 1 um
# from those pins, T12's detailed route kept 492 of its 527 violations at
# the twelfth iteration within 20 by 10 um of the copy's southeast corner.
# The strip also starts at the notch's south edge. Below it the fence would
# reach east under the notch in a sliver 6 um tall, whose members all
# connect back round the notch's corner: T13's first global route ended with
# 691 overflow there, in the gcells that the notch cuts.
set strip_x0 [snap [expr {$part2_x + $part_width + $channel}] $site_width up]
set strip_y0 $notch_y
set region [odb::dbRegion_create $block sequencer_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_x0 $strip_y0 $die_width $die_height
set group [odb::dbGroup_create $region sequencer_strip]

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_seq[./]|seq_cmd_)} [$inst getName]]} {
    dict set members [$inst getName] 1
  }
}
set added [dict size $members]
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inward 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set inward [expr {[llength [$net getBTerms]] == 0}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
          set inward 0
        }
      }
      if {!$inward} {
        break
      }
    }
    if {$inward} {
      dict set members [$inst getName] 1
      incr added
    }
  }
}
foreach name [dict keys $members] {
  $group addInst [$block findInst $name]
}
puts "Sequencer strip from ([microns $strip_x0], [microns $strip_y0]) um to the notch, [dict size $members] cells"

# HUB
set hub_left [expr {$part0_x + $part_width}]
set hub_right $part3_x
set hub_top $part2_y

# SHARED BANKS
# One row, back to back in pairs, so that each 11 um channel between pairs
# takes the pins of two banks. Bank 2p and 2p+1 sit nearest partition p.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set pin_channel [dbu 11.0]
set row_width [expr {8 * $bank_width + 3 * $pin_channel}]
set side_room [expr {($hub_right - $hub_left - $row_width) / 2}]
if {$side_room < $pin_channel} {
  error "hub of [microns [expr {$hub_right - $hub_left}]] um leaves [microns $side_room] um beside the bank row"
}
# The row sits below the hub's centre: the band above it holds the crossbar
# stages toward the port corners of u_part1 and u_part2, the band below the
# FIFOs, decimator and output unit by the south pins. 2.16 um is a multiple
# of both the M4 pitch and the row height, so the bank pins land on M4
# tracks.
set bank_y [snap [expr {0.4 * ($hub_top - $bank_height)}] [dbu 2.16]]
set pair_x [snap [expr {$hub_left + $side_room}] $site_width]
for {set pair 0} {$pair < 4} {incr pair} {
  set west [instance_matching "^u_xbar\[./\]u_bank[expr {2 * $pair}]\[./\]" fakeram_256x128]
  set east [instance_matching "^u_xbar\[./\]u_bank[expr {2 * $pair + 1}]\[./\]" fakeram_256x128]
  $west setOrient R0
  $west setLocation $pair_x $bank_y
  $east setOrient MY
  $east setLocation [expr {$pair_x + $bank_width}] $bank_y
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  set pair_x [expr {$pair_x + 2 * $bank_width + $pin_channel}]
}

# COLUMN SUM SRAMS
# Stacked in the south band under banks 0 and 1, with pins facing east toward
# the decimator and the frame input pins. Their pins lie 0.012 um above a
# multiple of the M4 pitch, as the banks' do, so the origins take the banks'
# 2.16 um grid. On the row grid alone (4.05 um) every pin stood 18 nm off its
# M4 track and the router found no path to the clock pins (DRT-0255, run T6).
# The stack straddles the first row of bump sites, 25 um up (bumps.tcl). At
# the die's edge, below every feed, the two read 7 to 9% drop (run T11).
set colsum_master [[ord::get_db] findMaster fakeram7_64x28]
set colsum_x [snap [expr {$hub_left + $side_room / 2}] $site_width]
set colsum_y [snap [expr {[dbu 25.0] - [$colsum_master getHeight] - [dbu 1.08]}] [dbu 2.16] down]
foreach name {u_colsum_i u_colsum_q} {
  set inst [instance_matching "^u_decim\[./\]$name\[./\]" fakeram7_64x28]
  $inst setOrient MY
  $inst setLocation $colsum_x $colsum_y
  $inst setPlacementStatus FIRM
  set colsum_y [expr {$colsum_y + [$colsum_master getHeight] + [dbu 2.16]}]
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Frame input west of the scatter output on the south edge, with clocks,
# resets and test ports between them. The register port leaves through the
# channel between u_part0 and u_part1. Pins are placed by hand because the
# pin placer fails on a polygon die once a pin has a region.
set south_left [expr {$hub_left + [dbu 4.0]}]
set south_right [expr {$hub_right - [dbu 4.0]}]
set south_span [expr {$south_right - $south_left}]
set in_end [expr {$south_left + 2 * $south_span / 5}]
set out_start [expr {$south_right - 2 * $south_span / 5}]
set west_bottom [expr {$part0_y + $part_height + [dbu 0.5]}]
set west_top [expr {$part1_y - [dbu 0.5]}]

set frame_input [concat in_valid in_sof in_ready [ports_matching in_data*]]
set scatter_output [concat out_valid out_sof out_eof out_ready [ports_matching out_data*]]
set south_control [concat clk_stream rst_stream_n clk_core rst_core_n test_mode scan_en \
  [ports_matching scan_in*] [ports_matching scan_out*]]
set register_port [concat clk_reg rst_reg_n reg_req reg_write reg_ack done \
  [ports_matching reg_addr*] [ports_matching reg_wdata*] [ports_matching reg_rdata*]]
place_pin_row $frame_input M5 south $south_left $in_end
place_pin_row $south_control M5 south $in_end $out_start
place_pin_row $scatter_output M5 south $out_start $south_right
place_pin_row $register_port M4 west $west_bottom $west_top

set placed [llength [concat $frame_input $scatter_output $south_control $register_port]]
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports placed"
}

save_stage floorplan
