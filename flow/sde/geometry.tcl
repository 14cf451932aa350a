proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Track offset and pitch of a layer from the platform's track script, which
# the partition uses too
proc platform_track {layer_name axis} {
  set file [open $::platform/openRoad/make_tracks.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq "make_tracks" && [lindex $line 1] eq $layer_name} {
      set options [lrange $line 2 end]
      return [list [dbu [dict get $options -${axis}_offset]] [dbu [dict get $options -${axis}_pitch]]]
    }
  }
  error "no tracks for $layer_name in $::platform/openRoad/make_tracks.tcl"
}

# Lowest (or highest) coordinate from 'want' at which a macro edge lets the
# macro's own tracks fall on the top's. A rule is {offset pitch period phase}:
# tracks at offset + pitch * n, and for period > 1 the tracks with
# n mod period = phase form a set that must also map onto itself. An unflipped
# copy needs its origin on the grid. A flipped copy maps a local track y to
# origin + size - y, so origin + size - 2 * offset must be on the grid, and its
# index sets the phase.
proc aligned_origin {want size flipped rules {direction up}} {
  set step [expr {$direction eq "up" ? 1 : -1}]
  for {set shift 0} {$shift < 100000} {incr shift} {
    set origin [expr {$want + $step * $shift}]
    set fits 1
    foreach rule $rules {
      lassign $rule offset pitch period phase
      if {$flipped} {
        set edge [expr {$origin + $size - 2 * $offset}]
        if {$edge % $pitch != 0 || ($edge / $pitch) % $period != (2 * $phase) % $period} {
          set fits 0
          break
        }
      } elseif {$origin % $pitch != 0 || ($origin / $pitch) % $period != 0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $origin
    }
  }
  error "no track-aligned position near $want for rules $rules"
}

proc snap {value grid {direction nearest}} {
  switch $direction {
    up {return [expr {int(ceil(double($value) / $grid)) * $grid}]}
    down {return [expr {int(floor(double($value) / $grid)) * $grid}]}
    default {return [expr {round(double($value) / $grid) * $grid}]}
  }
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name in the netlist"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc ports_matching {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc instance_matching {pattern {master_name ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$master_name ne "" && [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Sides of a master that carry signal pins in R0, each with its pin layers
proc pin_sides {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set margin [dbu 1.0]
  set sides [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$centre_x > $width - $margin} {
          set side E
        } elseif {$centre_x < $margin} {
          set side W
        } elseif {$centre_y > $height - $margin} {
          set side N
        } elseif {$centre_y < $margin} {
          set side S
        } else {
          error "pin [$mterm getName] of [$master getName] is not on an edge"
        }
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $sides $side] || $layer ni [dict get $sides $side]} {
          dict lappend sides $side $layer
        }
      }
    }
  }
  return $sides
}

proc flip_sides {sides orientation} {
  set swap [dict create R0 {} MX {N S S N} MY {E W W E}]
  set map [dict get $swap $orientation]
  set flipped {}
  foreach side $sides {
    lappend flipped [expr {[dict exists $map $side] ? [dict get $map $side] : $side}]
  }
  return [lsort $flipped]
}

# Spreads pins evenly over one stretch of the south or west die edge, each on
# a track of its layer, in the order given
proc place_pin_row {names layer edge from to} {
  set axis [expr {$edge eq "south" ? "x" : "y"}]
  lassign [platform_track $layer $axis] offset pitch
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set depth [dbu 0.2]
  set tracks [expr {($to - $from) / $pitch}]
  set step [expr {$tracks / [llength $names]}]
  if {$step < 2} {
    error "[llength $names] pins do not fit on $layer between [microns $from] and [microns $to] um"
  }
  set first_track [expr {int(ceil(double($from - $offset) / $pitch))}]
  set position [expr {$offset + ($first_track + $step / 2) * $pitch}]
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list [microns $position] [microns [expr {$depth / 2}]]] \
        -pin_size [list [microns $width] [microns $depth]]
    } else {
      place_pin -pin_name $name -layer $layer -location [list [microns [expr {$depth / 2}]] [microns $position]] \
        -pin_size [list [microns $depth] [microns $width]]
    }
    set position [expr {$position + $step * $pitch}]
  }
}

# Corners of the die outline, without the closing point
proc die_corners {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set corner [list [$point x] [$point y]]
    if {$corner ni $corners} {
      lappend corners $corner
    }
  }
  return $corners
}
