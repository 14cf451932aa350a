source [file dirname [info script]]/kit.tcl

set stage $::env(STAGE)
read_db $::build/$stage.odb
write_def $::build/$stage.def
