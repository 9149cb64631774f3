# Clock trunk of the top, placed by hand, and trees below its hubs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {kind cell} [list trunk $cts(trunk_cell) padding $cts(padding_cell)] {
  set master($kind) [[ord::get_db] findMaster $cell]
  if {$master($kind) eq "NULL"} { error "clock trunk: no master $cell" }
}

proc micron {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Place of a partition's clock pin
proc clock_pin_xy {partition} {
  global block
  set inst [$block findInst $partition]
  if {$inst eq "NULL"} { error "clock trunk: no partition $partition" }
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL"} { error "clock trunk: $partition has no core_clk pin" }
  lassign [$pin getAvgXY] found x y
  return [list [micron $x] [micron $y]]
}

# Region group at a place, if any
proc group_at {x y} {
  global block dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# One trunk buffer, driven from a net, at a place in microns. It joins the
# region in which it stands, since the legalizer evicts strangers from a region.
# Its output net takes a name of its own: a net named like an instance breaks the
# netlist, and the parasitics reader then takes the net's nodes for that
# instance's pins and leaves the net unannotated.
proc trunk_buffer {name input x y {kind trunk}} {
  global block dbu master trunk_cells
  set inst [odb::dbInst_create $block $master($kind) $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set group [group_at $x $y]
  if {$group ne "NULL"} { $group addInst $inst }
  lappend trunk_cells $inst
  return $output
}

# A chain of buffers from a net: spread evenly along a straight line that
# crosses no partition, or else all at its far end. Returns the last output.
proc trunk_chain {name input from to count spread {kind trunk}} {
  lassign $to x1 y1
  lassign [expr {$spread ? $from : $to}] x0 y0
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {$spread ? double($index) / $count : 1.0}]
    set suffix [expr {$index == $count ? "" : "_$index"}]
    set net [trunk_buffer $name$suffix $net \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $kind]
  }
  return $net
}

set clock_net [$block findNet core_clk]
if {$clock_net eq "NULL"} { error "clock trunk: no net core_clk" }
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set pin_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_cells {}

# Sinks of the top's own, by group of port stages: clock gates and registers.
# The APB clock's sinks form one group of their own.
set apb_net [$block findNet apb_clk]
if {$apb_net eq "NULL"} { error "clock trunk: no net apb_clk" }
set group_sinks [dict create]
set tree_nets {}
foreach term [concat [$clock_net getITerms] [$apb_net getITerms]] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} { continue }
  set prefix [lindex [split [$inst getName] .] 0]
  set found ""
  if {[$term getNet] eq $apb_net} {
    set found apb
  } else {
    dict for {group prefixes} $cts(port_groups) {
      if {$prefix in $prefixes} { set found $group; break }
    }
  }
  if {$found eq ""} { error "clock trunk: [$inst getName] is in no group of port stages" }
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    dict lappend group_sinks "$found gates" $term
    lappend tree_nets [[$gated getNet] getName]
  } else {
    dict lappend group_sinks "$found registers" $term
  }
}

# Root beside the pin
set root [trunk_buffer clock_root $clock_net $pin_x $cts(root_y)]
set root_xy [list $pin_x $cts(root_y)]

# West and east: along link 3's lane to above the tiles' clock pins, down over
# the upper tiles on M7 to the mid channel, then a tap at each tile's pin
lassign [clock_pin_xy u_tile1] west_x
lassign [clock_pin_xy u_tile3] east_x
set lane_y [expr {($upper_top + $lane_top) / 2.0}]
set mid_y [expr {$lower_top + $channel(mid) / 2.0}]
set lane(west) [trunk_buffer clock_west_lane $root $west_x $lane_y]
set lane(east) [trunk_buffer clock_east_lane $root $east_x $lane_y]
set hub(west) [trunk_buffer clock_west_hub $lane(west) $west_x $mid_y]
set hub(east) [trunk_buffer clock_east_hub $lane(east) $east_x $mid_y]
set taps [dict create]
foreach {partition side} {u_tile0 west u_tile1 west u_tile2 east u_tile3 east} {
  lassign [clock_pin_xy $partition] x y
  set tap_y [expr {$y < $mid_y ? $y + $cts(tap_offset) : $y - $cts(tap_offset)}]
  dict set taps $partition [trunk_buffer clock_tap_$partition $hub($side) $x $tap_y]
}

# Switch: straight down the centre column from the root, in as many stages as a
# tile's path, to its pin on the north face
lassign [clock_pin_xy u_switch] switch_x switch_y
dict set taps u_switch [trunk_chain clock_tap_u_switch $root $root_xy \
  [list $switch_x [expr {$switch_y + $cts(tap_offset)}]] $cts(switch_stages) 1]

foreach partition [dict keys $taps] {
  set pin [[$block findInst $partition] findITerm core_clk]
  $pin disconnect
  $pin connect [dict get $taps $partition]
}

# Hubs of the port stages. Each group has a feed buffer at a point of the
# trunk, driven from the same net as the trunk buffer there, then padding
# buffers and a hub for its clock gates and another for its other registers,
# each at its sinks' centroid. The padding lets the registers wait for the
# gated trees, and every group wait for the partitions' own trees.
set point(root) [list $root $root_xy]
set point(west) [list $lane(west) [list $west_x $mid_y]]
set point(east) [list $lane(east) [list $east_x $mid_y]]
set apb_box [[$block findBTerm apb_clk] getBBox]
set point(apb) [list $apb_net [list [micron [expr {([$apb_box xMin] + [$apb_box xMax]) / 2}]] $cts(root_y)]]
dict for {group feeds} $cts(group_feeds) {
  lassign $feeds source gate_padding register_padding
  lassign $point($source) source_net source_xy
  set group_feed [trunk_buffer clock_${group}_feed $source_net {*}$source_xy]
  foreach {kind padding} [list gates $gate_padding registers $register_padding] {
    if {![dict exists $group_sinks "$group $kind"]} { continue }
    set sinks [dict get $group_sinks "$group $kind"]
    set sum_x 0.0
    set sum_y 0.0
    foreach term $sinks {
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + [micron $x]}]
      set sum_y [expr {$sum_y + [micron $y]}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set net $group_feed
    if {$padding > 0} {
      set net [trunk_chain clock_${group}_${kind}_pad $net {} [list $x $y] $padding 0 padding]
    }
    set net [trunk_buffer clock_${group}_${kind} $net $x $y]
    foreach term $sinks {
      $term disconnect
      $term connect $net
    }
    lappend tree_nets [$net getName]
    puts [format "clock trunk: %s %s hub at %.1f %.1f, %d sinks, %d padding buffers" $group $kind $x $y [llength $sinks] $padding]
  }
}
if {[llength [$clock_net getITerms]] != 1} {
  error "clock trunk: [llength [$clock_net getITerms]] pins left on core_clk besides the root"
}
puts "clock trunk: [llength $trunk_cells] buffers"

# Trunk buffers legal before the trees are built around them, then kept from
# later repairs
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

# Root rules on the trunk's own nets
create_ndr -name clock_trunk -width {M1:M3 *1 M4:M7 *2 M8:M9 *1} -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
foreach inst $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
assign_ndr -ndr clock_trunk -net core_clk

# Trees below the hubs and behind their clock gates
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) -apply_ndr none
