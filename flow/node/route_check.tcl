# Global route of the placed top, to judge its channels before the clock tree
# The top's own clock tree is not built yet, so this reads detailed placement and
# keeps ideal clocks.
source [file dirname [file dirname [info script]]]/common.tcl
load_stage 6_detail_place

set_routing_layers -signal M2-$floorplan(max_layer) -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach adjustment $route(adjustments) {
  set_global_routing_layer_adjustment {*}$adjustment
}
# The router writes its congestion report only when it finds congestion, so an
# empty one stands for a clean route and no older report is counted.
set congestion $results/reports/route_check.congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion
if {![file exists $congestion]} { close [open $congestion w] }
estimate_parasitics -global_routing

write_guides $results/route_check.guide
report_stage route_check
report_paths route_check
