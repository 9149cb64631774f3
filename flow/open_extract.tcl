# Parasitics of a routed layout from the open extractor, the one that sign-off runs
source [file dirname [info script]]/common.tcl

read_physical
read_def $::env(FLOW_EXTRACT_DEF)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
