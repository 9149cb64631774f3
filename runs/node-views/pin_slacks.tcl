# Worst slack of the paths into each partition pin of a top, in one of three
# sessions on one released build (record node-views-1):
#   views  the top's netlist with the partitions' timing views, as sign-off times it
#   flat   every netlist and parasitics, through scripts/flat_load.tcl
#   flow   the flow's own session (flow/common.tcl, both corners) on the filled layout
# Environment: PIN_TOP (mrn_node or mrn_node_revb), PIN_KIND (views, flat or flow),
# PIN_CHECK (max or min), PIN_CORNER (SS or FF), PIN_SPEF (the top's parasitics),
# PIN_OUT, PIN_BUILD (the release's build folder), PIN_SOURCE (its checkout) and
# FLOW_HOME.
# Writes one line a partition input pin with a slack under 250 ps: the pin, its
# worst slack in ps and the startpoint of that path.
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

# Each input pin of a partition: in the views the macro's pin, which ends its paths;
# flat, the partition's hierarchical pin, whose paths run through the leaf pins
# inside it on that net. The worst slack through those leaf pins is the pin's.
set property [dict get {max slack_max min slack_min} $check]
set out [open $::env(PIN_OUT) w]
set written 0
set inputs 0
foreach inst {u_tile0 u_tile1 u_tile2 u_tile3 u_switch} {
  if {[llength [get_cells -quiet $inst]] == 0} { puts "FAIL: no instance $inst"; exit 1 }
  foreach pin [get_pins $inst/* -filter "direction == input"] {
    # The clock pin's paths are those of the clock tree
    if {[get_full_name $pin] eq "$inst/core_clk"} { continue }
    incr inputs
    if {$kind eq "flat"} {
      # The partition's own net of the pin carries its name
      set inner [get_nets -quiet [get_full_name $pin]]
      if {[llength $inner] != 1} { puts "FAIL: no net inside for [get_full_name $pin]"; exit 1 }
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects $inner] {
        if {[get_property $leaf direction] eq "input" && ![get_property $leaf is_hierarchical]} {
          lappend leaves $leaf
        }
      }
    } else {
      set leaves [list $pin]
    }
    set worst ""
    set worst_leaf ""
    foreach leaf $leaves {
      set slack [get_property $leaf $property]
      if {![string is double -strict $slack]} { continue }
      if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_leaf $leaf }
    }
    if {$worst eq "" || $worst > 250} { continue }
    set path_end [find_timing_paths {*}$corner_option -through $worst_leaf -path_delay $check]
    if {[llength $path_end] != 1} { puts "FAIL: no path through [get_full_name $worst_leaf]"; exit 1 }
    puts $out "[get_full_name $pin] $worst [get_full_name [get_property $path_end startpoint]]"
    incr written
  }
}
close $out
puts "pin slacks: $written of $inputs partition input pins under 250 ps"
if {$written == 0} { puts "FAIL: no partition input pin under 250 ps"; exit 1 }
