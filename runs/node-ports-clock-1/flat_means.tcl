# Mean clock arrivals and link hold of the flat node at one corner (record node-ports-clock-1)
# Runs in the router with the environment of the flat timing check (CHECK_TOP, CHECK_CORNER,
# CHECK_SDC, CHECK_NETLISTS, CHECK_SPEFS, mk/checks.mk).
source [file dirname [info script]]/../../scripts/flat_load.tcl

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins by owner: a partition, or the top's instance prefix
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} { continue }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} { continue }
  set name [get_full_name $cell]
  set owner [lindex [split $name /] 0]
  set value [clock_arrival $pin]
  if {$value eq ""} { continue }
  if {![string match u_tile* $owner] && $owner ne "u_switch"} {
    set owner "top [lindex [split $name .] 0]"
    dict lappend arrivals top $value
  }
  dict lappend arrivals $owner $value
  dict lappend arrivals node $value
}
set node_mean [mean [dict get $arrivals node]]
set top_mean [mean [dict get $arrivals top]]
puts [format "flat %s: node mean %.1f over %d registers, top mean %.1f over %d, top %+.1f from the node" \
  $corner $node_mean [llength [dict get $arrivals node]] $top_mean [llength [dict get $arrivals top]] \
  [expr {$top_mean - $node_mean}]]
foreach owner [lsort [dict keys $arrivals]] {
  if {$owner in {node top}} { continue }
  set values [dict get $arrivals $owner]
  set owner_mean [mean $values]
  set line [format "flat %s: %-10s %5d registers, mean %6.1f, %+6.1f from the node, %+6.1f from the top" \
    $corner $owner [llength $values] $owner_mean [expr {$owner_mean - $node_mean}] [expr {$owner_mean - $top_mean}]]
  if {[llength [get_pins -quiet $owner/core_clk]]} {
    set pin_arrival [clock_arrival [get_pins $owner/core_clk]]
    append line [format ", clock pin %.1f, inside %.1f" $pin_arrival [expr {$owner_mean - $pin_arrival}]]
  }
  puts $line
}

# Earliest data at each tile's upstream link pins against that tile's mean
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  set earliest 1e9
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
    if {![string match */up_flit* [get_full_name $pin]]} { continue }
    if {[catch {with_output_to_variable text [list report_arrival -digits 4 $pin]}]} { continue }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
      set earliest [tcl::mathfunc::min $earliest $rise $fall]
    }
  }
  set tile_mean [mean [dict get $arrivals $tile]]
  puts [format "flat %s: %s earliest up_flit %.1f, %.1f after the tile's mean" $corner $tile $earliest \
    [expr {$earliest - $tile_mean}]]
}

# Hold slack of the port stages' link and branch paths
set table {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
  set name [get_full_name [$path_end pin]]
  if {[string match u_tile*/* $name] || [string match u_switch/* $name]} { continue }
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {\$_[A-Z0-9_]+} $name {} name
  dict lappend table $name [expr {[$path_end slack] * 1e12}]
}
foreach class [lsort [dict keys $table]] {
  set values [lsort -real [dict get $table $class]]
  puts [format "flat %s hold: %-32s %4d min %6.1f median %6.1f" $corner $class [llength $values] \
    [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]]]
}
