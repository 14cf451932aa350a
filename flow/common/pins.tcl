# PIN SHAPES
# True when every pin of the two masters has the same shapes on the same
# layers, so that the routed wires still land on the pins.
proc same_pins {from to} {
  set from_master [[ord::get_db] findMaster $from]
  set to_master [[ord::get_db] findMaster $to]
  if {$from_master eq "NULL" || $to_master eq "NULL"} {
    return 0
  }
  if {[$from_master getWidth] != [$to_master getWidth] ||
      [$from_master getHeight] != [$to_master getHeight]} {
    return 0
  }
  foreach mterm [$from_master getMTerms] {
    set other [$to_master findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    if {[pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return [expr {[llength [$from_master getMTerms]] == [llength [$to_master getMTerms]]}]
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
