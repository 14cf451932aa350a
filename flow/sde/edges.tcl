# M7 strips along the copies' east and west edges, from 0.2 um inside to
# 0.06 um outside. In T14 the router dropped a net from M7 to M6 through a
# V6 whose M6 enclosure lay 83 nm inside u_part2's east edge, on an M6 track
# that the copy's abstract blocks and its own wires use, and kept that short
# for 20 iterations of the route and through the ECO's route. With no M7
# in the strips, the nearest drop lands clear of the abstract's M6 blockage.
# The strips are only held during the detailed route.
proc block_edge_drops {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set dbu [$block getDefUnits]
  set inside [expr {round(0.2 * $dbu)}]
  set outside [expr {round(0.06 * $dbu)}]
  set die [$block getDieArea]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sde_part"} {
      continue
    }
    set box [$inst getBBox]
    foreach {low high} [list \
        [expr {[$box xMin] - $outside}] [expr {[$box xMin] + $inside}] \
        [expr {[$box xMax] - $inside}] [expr {[$box xMax] + $outside}]] {
      set low [expr {max($low, [$die xMin])}]
      set high [expr {min($high, [$die xMax])}]
      lappend strips [odb::dbObstruction_create $block $m7 $low [$box yMin] $high [$box yMax]]
    }
  }
  puts "route: [llength $strips] M7 strips along the copies' edges"
  return $strips
}

proc release_edge_drops {strips} {
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
}
