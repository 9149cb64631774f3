# Last timing repair of the routed top, on the open extractor's parasitics
set eco_def $results/9_hold_eco.def
set eco_spef $results/9_hold_eco.spef

proc eco_parasitics {} {
  global eco_def eco_spef
  write_def $eco_def
  open_extract $eco_def $eco_spef
  read_routed_parasitics $eco_spef
}

# The routed repair times on the router's own extraction, which spreads each
# straight run's capacitance along it where the open extractor puts it at the far
# end, and reads the top's long nets up to 27 ps faster (record
# router-parasitics-1). The rounds below time, repair and route on the open
# extractor's parasitics until both margins hold there.
eco_parasitics

# The routed repair stacks buffers: 16 of them within 5 um drove link 2's
# acknowledgement bit 4 (320 ps), and the setup repair does not take such a chain
# apart. Most stacks stand at a partition's output pin, where each electrical
# round puts one more buffer because the slew there, which the view's own pin
# capacitance sets, never improves (record router-parasitics-1). Each run of three
# or more electrical-repair buffers that drive only the next within
# route(eco_stack_box) keeps its last buffer.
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

# Repair rounds
for {set round 1} {1} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "hold eco: round %d, setup %.1f ps, hold %.1f ps on the open extractor's parasitics" $round $setup $hold]
  set met [expr {$setup >= $route(setup_margin) && $hold >= $route(hold_margin)}]
  set stacks_left [expr {$round == 1 && [info exists stacked] && [llength $stacked] > 0}]
  if {$round > $route(eco_rounds) || ($met && !$stacks_left)} { break }

  global_route -start_incremental
  # The stacks come out within the incremental route, and the nets left at their
  # ends lose their wires, so that both routers take them again
  if {$stacks_left} {
    remove_buffers {*}$stacked
    foreach name $stack_ends {
      set net [[[$block findInst $name] findITerm A] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "hold eco: [llength $stacked] stacked buffers taken out before [llength $stack_ends] chain ends"
  }
  repair_timing -setup -setup_margin $route(setup_margin)
  repair_timing -hold -hold_margin $route(hold_margin) {*}[hold_repair_options $route(hold_options)]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$layers -droute_end_iter $route(detail_iterations)
  route_violations $drc_report $layers
  puts "hold eco: round $round routed, [route_markers $drc_report] route markers"
  eco_parasitics
}
