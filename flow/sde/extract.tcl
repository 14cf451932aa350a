source [file dirname [info script]]/../common/kit.tcl

set_thread_count $::env(THREADS)

# EXTRACTION IN A SESSION OF ITS OWN
# As in the partition's ECO (flow/sde_part/extract.tcl): extraction
# rewrites the routed wires in memory, so the ECO reads a SPEF written here
# and never extracts itself.
set stage $::env(STAGE)
read_db $::build/$stage.odb
read_kit_libs SS
read_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build/$stage.spef
