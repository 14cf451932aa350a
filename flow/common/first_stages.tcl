# SYNCHRONIZER FIRST STAGES
# A chain takes each flop's QN, its functional output, as its scan output,
# so the first stage of a synchronizer may drive nothing but its second
# stage and the next scan input in its chain. The stitch puts each first
# stage directly ahead of its own second stage.
proc is_first_stage {name} {
  return [regexp {sync\.meta(\\?\[\d+\\?\])?_reg$} $name]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan flops whose D the net reaches through at most two logic cells.
proc data_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $load]} {
      if {$pin eq "D"} {
        lappend found $load
      }
    } elseif {$depth > 0} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[data_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc second_stage_of {inst} {
  set stages [data_loads [[$inst findITerm QN] getNet] 2]
  if {[llength $stages] != 1} {
    error "first stages: [$inst getName] reaches [llength $stages] flops, not one second stage"
  }
  return [lindex $stages 0]
}

# Every first stage on a chain drives, besides its data path, exactly one
# scan input, and that is its own second stage's.
proc check_first_stages {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![is_first_stage [$inst getName]]} {
      continue
    }
    set second [second_stage_of $inst]
    set scan_loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![is_scan_flop $load] || [[$iterm getMTerm] getName] ne "D"} {
        set master [[$load getMaster] getName]
        if {[is_scan_flop $load] || [string match DLL* $master] || [string match scan_* [$load getName]]} {
          lappend scan_loads "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$scan_loads ne [list "[$second getName]/SI"]} {
      error "first stages: [$inst getName] drives [join $scan_loads {, }] on its chain, not [$second getName]/SI alone"
    }
    incr count
  }
  return $count
}
