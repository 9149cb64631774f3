# Last timing repair of the routed top on the open extractor's parasitics, held
# to what the flat check reads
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
# Link 3's paths into tile 3 met setup in this step and missed by up to 45 ps in
# the flat check of the routed result (record switch-revb-3). The tiles' views
# are not the cause: on the same parasitics they time the paths into the tiles
# within 7.9 ps of the flat check (record node-views-1). What this step does
# after its setup repair, the hold repair's cells and the new wires, is timed on
# the router's own parasitics, which read the top's long nets up to 47 ps apart
# from the open extractor's on a path; that was not measured path by path. The
# setup repair times the paths into the tiles with route(eco_tile_setup_uncertainty)
# at the tiles' clock pins in place of the clock's own.
if {[info exists route(eco_tile_setup_uncertainty)]} {
  set_clock_uncertainty -setup $route(eco_tile_setup_uncertainty) [get_pins u_tile*/core_clk]
}
# The routed repair may stack buffers where the cells along a long wire have no
# room: 16 of them within 5 um drove link 2's acknowledgement bit 4 (320 ps), and
# the setup repair does not take such a chain apart. Each run of three or more
# electrical-repair buffers that drive only the next within route(eco_stack_box)
# keeps its last buffer, which drives the long wire.
if {[info exists route(eco_stack_box)]} {
  set block [ord::get_db_block]
  set box [expr {round($route(eco_stack_box) * [$block getDbUnitsPerMicron])}]
  proc stacked_next {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} { return "" }
    set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $sinks] != 1} { return "" }
    set next [[lindex $sinks 0] getInst]
    if {![regexp {^(wire|load_slew)\d+$} [$next getName]] || [$next isDoNotTouch]} { return "" }
    return $next
  }
  set followers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(wire|load_slew)\d+$} [$inst getName]] && [set next [stacked_next $inst]] ne ""} {
      dict set followers [$next getName] 1
    }
  }
  set stacked {}
  set stack_ends {}
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|load_slew)\d+$} [$inst getName]] || [dict exists $followers [$inst getName]]} { continue }
    set chain [list $inst]
    while {[set next [stacked_next [lindex $chain end]]] ne ""} { lappend chain $next }
    if {[llength $chain] < 3} { continue }
    set xs [lmap member $chain {lindex [$member getLocation] 0}]
    set ys [lmap member $chain {lindex [$member getLocation] 1}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $box
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $box} { continue }
    foreach member [lrange $chain 0 end-1] { lappend stacked [$member getName] }
    lappend stack_ends [[lindex $chain end] getName]
  }
}
puts [format "hold eco: hold %.1f ps, setup %.1f ps before" [worst_slack -min] [worst_slack -max]]

global_route -start_incremental
# The stacks come out within the incremental route, and the nets left at their
# ends lose their wires, so that both routers take them again
if {[info exists stacked] && [llength $stacked] > 0} {
  remove_buffers {*}$stacked
  foreach name $stack_ends {
    set net [[[$block findInst $name] findITerm A] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "hold eco: [llength $stacked] stacked buffers taken out before [llength $stack_ends] chain ends"
}
repair_timing -setup -setup_margin [expr {[info exists route(eco_setup_margin)] ? $route(eco_setup_margin) : $route(setup_margin)}]
repair_timing -hold -hold_margin $route(hold_margin) {*}[hold_repair_options $route(hold_options)]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report {*}$layers -droute_end_iter $route(detail_iterations)
route_violations $drc_report $layers
puts [format "hold eco: hold %.1f ps, setup %.1f ps after, %d route markers" \
  [worst_slack -min] [worst_slack -max] [route_markers $drc_report]]
