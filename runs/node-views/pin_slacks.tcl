# Worst slack of the paths into each partition pin of a top, in one of three
# sessions on one released build (record node-views-1):
#   views  the top's netlist with the partitions' timing views, as sign-off times it
#   flat   every netlist and parasitics, through scripts/flat_load.tcl
#   flow   the flow's own session (flow/common.tcl, both corners) on the filled layout
# Environment: PIN_TOP (mrn_node or mrn_node_revb), PIN_KIND (views, flat or flow),
# PIN_CHECK (max or min), PIN_CORNER (SS or FF), PIN_SPEF (the top's parasitics),
# PIN_OUT, PIN_BUILD (the release's build folder), PIN_SOURCE (its checkout) and
# FLOW_HOME.
# Writes one line a path end: partition pin, slack in ps, startpoint.
foreach name {PIN_TOP PIN_KIND PIN_CHECK PIN_CORNER PIN_SPEF PIN_OUT PIN_BUILD PIN_SOURCE} {
  if {![info exists ::env($name)]} { puts "FAIL: $name is not set"; exit 1 }
}
set top_level $::env(PIN_TOP)
set switch_level [dict get {mrn_node mrn_switch mrn_node_revb mrn_switch_revb} $top_level]
set kind $::env(PIN_KIND)
set check $::env(PIN_CHECK)
set tag $::env(PIN_CORNER)
set build $::env(PIN_BUILD)
set source_dir $::env(PIN_SOURCE)
set role [dict get {SS slow FF fast} $tag]
set sdc $source_dir/constraints/mrn_node.func.sdc
set corner_option {}

if {$kind eq "views"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $build/flow/mrn_tile/views/mrn_tile_$role.lib
  read_liberty $build/flow/$switch_level/views/mrn_switch_$role.lib
  read_verilog $build/signoff/$top_level/layout/final.v
  link_design mrn_node
  read_spef $::env(PIN_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(PIN_SPEF)
} elseif {$kind eq "flat"} {
  set signoff $build/signoff
  set ::env(CHECK_TOP) mrn_node
  set ::env(CHECK_CORNER) $tag
  set ::env(CHECK_SDC) $sdc
  set ::env(CHECK_NETLISTS) "$signoff/$top_level/layout/final.v $signoff/mrn_tile/layout/final.v $signoff/$switch_level/layout/final.v"
  set spefs [list . $::env(PIN_SPEF)]
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} { lappend spefs $tile $signoff/mrn_tile/parasitics/$tag.spef }
  lappend spefs u_switch $signoff/$switch_level/parasitics/$tag.spef
  set ::env(CHECK_SPEFS) $spefs
  source $source_dir/scripts/flat_load.tcl
} elseif {$kind eq "flow"} {
  set ::env(FLOW_LEVEL) $top_level
  set ::env(FLOW_DESIGN) mrn_node
  set ::env(FLOW_STAGE) pin_slacks
  set ::env(FLOW_THREADS) 4
  set ::env(FLOW_RESULTS) $build/flow/$top_level
  set ::env(FLOW_SDC) $sdc
  set ::env(FLOW_PARTITION_VIEWS) $build/flow
  set ::clock_tree_built 1
  source $source_dir/flow/common.tcl
  load_stage 10_fill
  read_spef $::env(PIN_SPEF)
  set corner_option [list -corner $role]
} else {
  puts "FAIL: unknown PIN_KIND $kind"
  exit 1
}

set ends [find_timing_paths {*}$corner_option -path_delay $check -group_path_count 400000 \
  -endpoint_path_count 1 -slack_max 250 -sort_by_slack]
if {[llength $ends] == 0} { puts "FAIL: no path ends"; exit 1 }
set out [open $::env(PIN_OUT) w]
set written 0
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set end [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  if {$kind ne "flat"} {
    # The partition's pin is the end of the path
    if {![regexp {^(u_tile\d|u_switch)/} $end]} { continue }
    puts $out "$end $slack $start"
    incr written
    continue
  }
  # Flat: the path ends inside a partition and starts outside it; the pin is the
  # partition's net at the first point inside
  if {![regexp {^(u_tile\d|u_switch)/} $end -> inst] || [string match $inst/* $start]} { continue }
  foreach point [get_property $path_end points] {
    if {[catch {get_property $point pin} pin]} { continue }
    if {[string match $inst/* [get_full_name $pin]]} {
      puts $out "[get_full_name [get_nets -of_objects $pin]] $slack $start"
      incr written
      break
    }
  }
}
close $out
puts "pin slacks: $written path ends into partition pins of [llength $ends]"
if {$written == 0} { puts "FAIL: no path ends into partition pins"; exit 1 }
