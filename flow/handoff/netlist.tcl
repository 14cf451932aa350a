source [file dirname [info script]]/../common/kit.tcl

read_db $::env(DATABASE)

# Fill, taps and decaps have no timing view and no function, so the netlist
# leaves them out, as the top's final stage does.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(OUT)
