# Mean core_clk arrival of a top at one corner, over the top's own registers (the
# partitions as their views) or over every register of the node (flat), on the
# parasitics given (record router-parasitics-1)
# Environment: MA_KIND (views or flat), MA_CORNER (SS or FF), MA_NETLISTS (the top's
# netlist first, then the tile's and the switch's), MA_SPEFS (the top's, the tile's
# and the switch's), MA_VIEWS (the tile's and the switch's Liberty at that corner),
# and FLOW_HOME.
set here [file dirname [file normalize [info script]]]
set sdc [file normalize $here/../../constraints/mrn_node.func.sdc]
set corner $::env(MA_CORNER)
lassign $::env(MA_NETLISTS) top_netlist tile_netlist switch_netlist
lassign $::env(MA_SPEFS) top_spef tile_spef switch_spef
if {$::env(MA_KIND) eq "flat"} {
  set ::env(CHECK_TOP) mrn_node
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_SDC) $sdc
  set ::env(CHECK_NETLISTS) $::env(MA_NETLISTS)
  set spefs [list . $top_spef]
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} { lappend spefs $tile $tile_spef }
  lappend spefs u_switch $switch_spef
  set ::env(CHECK_SPEFS) $spefs
  source $here/../../scripts/flat_load.tcl
} else {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  foreach view $::env(MA_VIEWS) { read_liberty $view }
  read_verilog $top_netlist
  link_design mrn_node
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $top_spef
}
set pins [lindex [dict values [::clock_arrival::sinks core_clk]] 0]
puts [format "mean arrival: %s %s %.1f ps over %d registers" $::env(MA_KIND) $corner \
  [::clock_arrival::mean $pins] [dict size $pins]]
