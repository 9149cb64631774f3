# Global placement, timing-driven, with the scan chains stitched in
source [file dirname [info script]]/common.tcl
load_stage 3_pdn

set_routing_layers -signal M2-$floorplan(max_layer) -clock M2-$floorplan(max_layer)
level_step global_place
# Every switching port gets a buffer of its own, ahead of placement so that no
# other buffer takes its place. Later repairs keep them.
if {[info exists place(buffer_ports)] && $place(buffer_ports)} {
  set block [ord::get_db_block]
  set existing [dict create]
  foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
  buffer_ports -inputs -outputs
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

global_placement -timing_driven -density $place(density)

source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place(density)

# Gaps in the constraints as written stop the flow
estimate_parasitics -placement
set gaps $results/reports/4_global_place.check_setup.rpt
if {[info exists timing(case_free_ports)]} {
  foreach port $timing(case_free_ports) { set_case_analysis 0 [get_ports $port] }
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $gaps
free_case_ports
if {[file size $gaps] > 0} { error "constraints: gaps listed in $gaps" }

save_stage 4_global_place
report_stage 4_global_place
