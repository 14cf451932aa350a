source [file dirname [info script]]/../common/kit.tcl

read_db $::env(DATABASE)
read_kit_libs SS

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(SPEF)
