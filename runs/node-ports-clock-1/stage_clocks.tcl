# Port-stage clocks, hold cells and hold slack of one top stage (record node-ports-clock-1)
# Runs in the router with the flow's environment (FLOW_LEVEL, FLOW_RESULTS, FLOW_SDC and the
# rest, as mk/flow.mk sets them) and STAGE_DB (such as 8_global_route), STAGE_WIRES
# (placement, global_route or a SPEF file) and STAGE_HOLD_MARGIN (ps, for the short counts).
set ::clock_tree_built 1
source [file dirname [info script]]/../../flow/common.tcl
load_stage $::env(STAGE_DB)

switch -glob -- $::env(STAGE_WIRES) {
  placement { estimate_parasitics -placement }
  global_route {
    set_routing_layers -signal $route(signal_min_layer)-$floorplan(max_layer) \
      -clock $route(clock_min_layer)-$floorplan(max_layer)
    read_guides $::env(FLOW_RESULTS)/8_global_route.guide
    estimate_parasitics -global_routing
  }
  default { read_spef $::env(STAGE_WIRES) }
}

# The budgets refer to the register nearest the mean on these wires
read_sdc $::env(FLOW_SDC)
free_case_ports
set_propagated_clock [all_clocks]
set margin $::env(STAGE_HOLD_MARGIN)
set scenes {slow fast}

# Midway between early and late, as the port budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Registers of the top by instance prefix
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} { continue }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} { continue }
  set group [lindex [split [get_full_name $cell] .] 0]
  foreach scene $scenes {
    set value [clock_arrival $pin $scene]
    if {$value eq ""} { continue }
    dict lappend arrivals $scene $group $value
    dict lappend arrivals "$scene all" $value
  }
}
foreach scene $scenes {
  lassign [stats [dict get $arrivals "$scene all"]] count mean($scene)
  puts [format "clock %s: top mean %.1f ps over %d registers" $scene $mean($scene) $count]
  set groups {}
  foreach {group values} [dict get $arrivals $scene] { dict lappend groups $group {*}$values }
  foreach group [lsort [dict keys $groups]] {
    lassign [stats [dict get $groups $group]] count average low high
    puts [format "clock %s: %-8s %4d registers, mean %+6.1f, from %+6.1f to %+6.1f" $scene $group $count \
      [expr {$average - $mean($scene)}] [expr {$low - $mean($scene)}] [expr {$high - $mean($scene)}]]
  }
}

# Partition pins, and the node's mean from them with each partition's inside latency
# on sign-off's parasitics (flat_means.tcl on release-1.3)
set inside {slow {u_tile 210.8 u_switch 207.4} fast {u_tile 122.6 u_switch 123.8}}
set registers {u_tile 8703 u_switch 2717}
foreach scene $scenes {
  set total [expr {[llength [dict get $arrivals "$scene all"]] * $mean($scene)}]
  set count [llength [dict get $arrivals "$scene all"]]
  foreach partition {u_tile0 u_tile1 u_tile2 u_tile3 u_switch} {
    set kind [expr {$partition eq "u_switch" ? "u_switch" : "u_tile"}]
    set pin_arrival [clock_arrival [get_pins $partition/core_clk] $scene]
    puts [format "pin %s: %-8s %6.1f (%+.1f)" $scene $partition $pin_arrival [expr {$pin_arrival - $mean($scene)}]]
    set total [expr {$total + [dict get $registers $kind] * ($pin_arrival + [dict get $inside $scene $kind])}]
    incr count [dict get $registers $kind]
  }
  puts [format "node %s: estimated mean %.1f, top mean %+.1f from it" $scene [expr {$total / $count}] \
    [expr {$mean($scene) - $total / $count}]]
}

# Earliest data at each tile's upstream link pins, fast corner
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  set pin_arrival [clock_arrival [get_pins $tile/core_clk] fast]
  set earliest 1e9
  foreach pin [get_pins $tile/up_flit*] {
    with_output_to_variable text [list report_arrival -scene fast -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
      set earliest [tcl::mathfunc::min $earliest $rise $fall]
    }
  }
  puts [format "link in fast: %s earliest up_flit %.1f, %.1f after its clock pin" $tile $earliest \
    [expr {$earliest - $pin_arrival}]]
}

# Endpoint class: instance without bit indices and pin, a partition's bus, or a port's bus
proc end_class {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {\$_[A-Z0-9_]+} $name {} name
  return $name
}

# Hold cells by the endpoint that their chain ends at, through buffers and inverters
set block [ord::get_db_block]
set causes {}
set hold_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} { continue }
  incr hold_cells
  set current $inst
  set end "unknown"
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      set end "port [end_class [[lindex [$net getBTerms] 0] getName]]"
      break
    }
    set next ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { continue }
      set master [[$term getInst] getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        if {$next eq ""} { set next [$term getInst] }
      } else {
        lappend sinks $term
      }
    }
    if {[llength $sinks]} {
      set term [lindex $sinks 0]
      set end [end_class "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      break
    }
    if {$next eq ""} { break }
    set current $next
  }
  dict incr causes $end
}
puts "hold cells: $hold_cells"
foreach {end count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
  puts [format "hold cells: %5d %s" $count $end]
}

# Hold slack by endpoint class at each corner, setup at the slow one
set table {}
foreach scene $scenes {
  foreach path_end [sta::find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict lappend table "[end_class [get_full_name [$path_end pin]]] $scene" [expr {[$path_end slack] * 1e12}]
  }
}
foreach class [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]] {
  set line [format "hold: %-34s" $class]
  foreach scene $scenes {
    if {![dict exists $table "$class $scene"]} { continue }
    set values [lsort -real [dict get $table "$class $scene"]]
    set short [llength [lmap value $values { if {$value < $margin} { set value } else { continue } }]]
    append line [format "  %s %4d min %6.1f median %6.1f under %d ps %4d" $scene [llength $values] \
      [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] $margin $short]
  }
  puts $line
}
