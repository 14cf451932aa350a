source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl

set_thread_count $::env(THREADS)

# EXTRACTION IN A SESSION OF ITS OWN
# Extraction rewrites the routed wires in memory: a detailed route run after
# it in the same session saw 701,934 violations on the unchanged routed
# partition, against 626 without it (probes before run P11). The ECO rounds
# therefore read a SPEF written here and never extract themselves.
set stage $::env(STAGE)
read_db $::build/$stage.odb
read_kit_libs SS
read_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build/$stage.spef
