# Global route, judged for overflow and timing before detailed routing
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage 7_cts

set_routing_layers -signal M2-$floorplan(max_layer) -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach adjustment $route(adjustments) {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $results/reports/8_global_route.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
# A level with many port inputs may let hold repair add more buffers than the default
set hold_options [expr {[info exists route(hold_options)] ? $route(hold_options) : {}}]
repair_timing -hold -hold_margin $route(hold_margin) {*}$hold_options
level_step route_repair
detailed_placement
global_route -start_incremental
global_route -end_incremental

global_route -guide_file $results/8_global_route.guide
estimate_parasitics -global_routing
save_stage 8_global_route
report_stage 8_global_route
report_paths 8_global_route
