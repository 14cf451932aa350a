set ::platform $::env(FLOW_HOME)/platforms/asap7
set ::build [file normalize $::env(BUILD)]
set ::flow [file dirname [file dirname [file normalize [info script]]]]

# LIBRARIES
# LVT and RVT only, so the SLVT share stays at zero.
set ::flavours {L R}

proc kit_libs {corner} {
  set lib_dir $::platform/lib/NLDM
  set files {}
  foreach flavour $::flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} $group]
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      lappend files $lib_dir/$name
    }
  }
  lappend files $lib_dir/fakeram_256x128.lib
  lappend files $lib_dir/fakeram7_64x28.lib
  return $files
}

proc read_kit_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::flavours {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x128.lef
  read_lef $::platform/lef/fakeram7_64x28.lef

  # The top reads the partition's abstract beside the kit's macros.
  if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
  }
}

proc read_kit_libs {{corner SS}} {
  suppress_message STA 1212
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
}

proc read_rc {} {
  source $::platform/setRC.tcl
}

# RESIZER CELLS
# Weak xp cells, scan flops and clock gates are never added by repair.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DH* DL*}
}

# From the clock tree on, setup is repaired at SS and hold at FF in one
# session, with the corners named slow and fast.
proc read_kit_corners {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [kit_libs FF] {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name {corners SS}} {
  read_db $::build/$name.odb
  if {$corners eq "SS"} {
    read_kit_libs SS
  } else {
    read_kit_corners
  }
  read_rc
  set_kit_dont_use
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
