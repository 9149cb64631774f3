# Timing repair on the routed database, sourced by flow/detail_route.tcl
# laypnr's repair_routed_timing extracts, repairs setup and hold on the extracted
# wires and routes the touched nets again, in rounds, within one command.
repair_routed_timing -setup_margin $route(setup_margin) -hold_margin $route(hold_margin) \
  -extract_args $extraction -route_args [list -bottom_routing_layer $route(signal_min_layer) -top_routing_layer $floorplan(max_layer)]
