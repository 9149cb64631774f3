# Timing repair on the routed database, sourced by flow/detail_route.tcl, and the
# router-specific calls that the stage makes after it

# laypnr counts the violations of a routed layout without routing again
proc route_violations {report layers} {
  detailed_route -check_only -output_drc $report {*}$layers
}

# laypnr's repair_routed_timing extracts, repairs setup and hold on the extracted
# wires and routes the touched nets again, in rounds, within one command.
repair_routed_timing -setup_margin $route(setup_margin) -hold_margin $route(hold_margin) \
  -extract_args $extraction -route_args [list -bottom_routing_layer $route(signal_min_layer) -top_routing_layer $floorplan(max_layer)]
