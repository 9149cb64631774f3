# Detailed placement and the placed timing
source [file dirname [info script]]/common.tcl
load_stage 5_repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 6_detail_place
write_def $results/placed.def
report_stage 6_detail_place
report_paths 6_detail_place
