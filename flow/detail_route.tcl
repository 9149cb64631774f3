# Detailed route
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage 8_global_route

set_routing_layers -signal $route(signal_min_layer)-$floorplan(max_layer) -clock $route(clock_min_layer)-$floorplan(max_layer)
read_guides $results/8_global_route.guide
detailed_route -output_drc $results/reports/9_detail_route.drc.rpt \
  -bottom_routing_layer $route(signal_min_layer) -top_routing_layer $floorplan(max_layer) \
  -droute_end_iter $route(detail_iterations)

# Repairs on extracted wires, each round routed again. The router's own step
# does this on its own extraction; FLOW_ROUTED_REPAIR names the script that calls
# it, which also gives route_violations below.
set_cut_resistances
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
if {![info exists ::env(FLOW_ROUTED_REPAIR)] || ![file exists $::env(FLOW_ROUTED_REPAIR)]} {
  error "detail route: no routed repair step (FLOW_ROUTED_REPAIR)"
}
source $::env(FLOW_ROUTED_REPAIR)

# The markers that count are those left after the repair rounds. A further
# call goes on from the wires that are there, and may clear a last knot.
proc route_markers {file} {
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type*" $line]} { incr count }
  }
  close $channel
  return $count
}
set drc_report $results/reports/9_detail_route.drc.rpt
set layers [list -bottom_routing_layer $route(signal_min_layer) -top_routing_layer $floorplan(max_layer)]
route_violations $drc_report $layers
set extra_calls [expr {[info exists route(extra_calls)] ? $route(extra_calls) : 0}]
for {set call 0} {$call < $extra_calls && [route_markers $drc_report] > 0} {incr call} {
  puts "route: [route_markers $drc_report] markers left, routing again"
  detailed_route -output_drc $drc_report {*}$layers -droute_end_iter $route(detail_iterations)
  route_violations $drc_report $layers
}

level_step routed

# The stage's figures come from the open extractor's parasitics, which sign-off reads
save_stage 9_detail_route
open_extract $results/9_detail_route.def $results/9_detail_route.spef
read_routed_parasitics $results/9_detail_route.spef
report_stage 9_detail_route
report_paths 9_detail_route
