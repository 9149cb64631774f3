# Global placement, timing-driven, with the scan chains stitched in
source [file dirname [info script]]/common.tcl
load_stage 3_pdn

set_routing_layers -signal M2-$floorplan(max_layer) -clock M2-$floorplan(max_layer)
level_step global_place
global_placement -timing_driven -density $place(density)

source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place(density)

# Gaps in the constraints stop the flow
estimate_parasitics -placement
set gaps $results/reports/4_global_place.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $gaps
if {[file size $gaps] > 0} { error "constraints: gaps listed in $gaps" }

save_stage 4_global_place
report_stage 4_global_place
