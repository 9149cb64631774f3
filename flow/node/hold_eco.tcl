# Last timing repair of the routed top on the open extractor's parasitics
#
# The router's extraction spreads a long wire's coupling along it, and the open
# extractor puts it at one end of each straight run. The feed to the south port
# stages runs 1.5 kohm on M7 over tile 0 beside branch 1's wires, with 17.8 fF of
# coupling to them, and sign-off saw that clock 20 ps later at FF than the routed
# repair did. The repair's 6 ps of hold margin shrank to 0.6 ps at
# br0_ack_tag[2], and to -14.7 ps in the flat check on sign-off's parasitics.
# Link 3's path to tile 3, whose clock feed is alike, read -0.8 ps of setup on
# the open extractor's parasitics against the router's +14 ps. This step repairs
# setup and hold on the open extractor's parasitics and routes the cells that it
# changes.
set eco_def $results/9_hold_eco.def
set eco_spef $results/9_hold_eco.spef
write_def $eco_def
file delete -force $eco_spef
exec env FLOW_EXTRACT_DEF=$eco_def FLOW_EXTRACT_SPEF=$eco_spef \
  openroad -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/open_extract.tcl \
  > $results/logs/open_extract.log 2>@1
if {![file exists $eco_spef]} { error "hold eco: the open extractor wrote no parasitics" }
read_spef $eco_spef

# The flat check counts the links' budgets from the mean clock arrival over every
# register of the node, which at FF lies route(eco_input_offset) before the top's
# own mean, so the links are timed from there for this repair.
if {[info exists route(eco_input_offset)]} {
  set links [get_ports {up?_valid up?_flit* br?_credit br?_ack_valid br?_ack_port* br?_ack_tag*}]
  set links [concat $links [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[23]}]]]
  set_input_delay {*}[at_mean_arrival core_clk] -min -add_delay [expr {-$route(eco_input_offset)}] $links
}
puts [format "hold eco: hold %.1f ps, setup %.1f ps before" [worst_slack -min] [worst_slack -max]]

global_route -start_incremental
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) {*}[hold_repair_options $route(hold_options)]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report {*}$layers -droute_end_iter $route(detail_iterations)
route_violations $drc_report $layers
puts [format "hold eco: hold %.1f ps, setup %.1f ps after, %d route markers" \
  [worst_slack -min] [worst_slack -max] [route_markers $drc_report]]
