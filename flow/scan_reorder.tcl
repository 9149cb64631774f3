# Scan chains ordered along the built clock tree
#
# Chains stitched by location hop between the branches of different clock gates,
# whose arrivals differ by up to the tree's skew, and hold repair pads each such hop.
# Taken in the order of a walk down the tree, consecutive flops share a leaf net. The
# chains are then cut again into equal runs between the same scan ports.
set block [ord::get_db_block]

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# Centre of the flops below a clock net
proc subtree_centre {net} {
  global centres
  set name [$net getName]
  if {[dict exists $centres $name]} { return [dict get $centres $name] }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[string match SDF* [$master getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    } else {
      set below [output_net $inst]
      if {$below eq "NULL"} { continue }
      lassign [subtree_centre $below] x y weight
      if {$weight == 0} { continue }
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr count $weight
    }
  }
  set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : {0 0 0}}]
  dict set centres $name $centre
  return $centre
}

# Walk down from a clock net. At each net the next flop or branch is the one nearest
# to the last flop taken, so the chain keeps short hops within and between leaves.
proc walk_tree {net gate} {
  global ordered here leaf_of gate_of
  set items {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[string match SDF* [$master getName]]} {
      if {[[$term getMTerm] getName] ne "CLK"} { error "scan reorder: [$inst getName] is on the clock net [$net getName] by its pin [[$term getMTerm] getName]" }
      lappend items [list flop $inst {*}[$inst getLocation]]
    } else {
      set below [output_net $inst]
      if {$below eq "NULL"} { continue }
      lassign [subtree_centre $below] x y weight
      set below_gate [expr {[string match ICG* [$master getName]] ? [$inst getName] : $gate}]
      if {$weight > 0} { lappend items [list branch [list $below $below_gate] $x $y] }
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      lassign $item kind object x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ordered $object
      dict set leaf_of [$object getName] [$net getName]
      dict set gate_of [$object getName] $gate
      set here [list $x $y]
    } else {
      walk_tree {*}$object
    }
  }
}

proc port_centre {name} {
  global block
  set term [$block findBTerm $name]
  if {$term eq "NULL" || [llength [$term getBPins]] == 0} { error "scan reorder: no pin of $name" }
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_span {net} {
  if {$net eq "NULL"} { return 0 }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      lappend xs [[$pin getBBox] xMin]
      lappend ys [[$pin getBBox] yMin]
    }
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc nearest_flop {point with_span} {
  global ordered taken
  set best ""
  set best_cost 1e18
  foreach flop $ordered {
    if {[dict exists $taken [$flop getName]]} { continue }
    lassign [$flop getLocation] x y
    set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$with_span} { set cost [expr {$cost + [net_span [[$flop findITerm QN] getNet]]}] }
    if {$cost < $best_cost} { set best $flop; set best_cost $cost }
  }
  dict set taken [$best getName] 1
  return $best
}

# Every scan flop must hang below the one clock port
set clock_term [$block findBTerm $scan(reorder_clock)]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { error "scan reorder: no clock port $scan(reorder_clock)" }
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flop_count }
}

set centres [dict create]
set ordered {}
set leaf_of [dict create]
set gate_of [dict create]
# Start next to the first scan input, where the first chain begins
set here [port_centre "scan_in\[0\]"]
walk_tree [$clock_term getNet] ungated
if {[llength $ordered] != $flop_count} {
  error "scan reorder: the clock tree reaches [llength $ordered] of $flop_count scan flops"
}

# Hops of the chains as stitched, for comparison
set old_leaf_changes 0
set old_gate_changes 0
foreach flop $ordered {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL"} { continue }
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $leaf_of [$driver getName]]} { continue }
  if {[dict get $leaf_of [$flop getName]] ne [dict get $leaf_of [$driver getName]]} { incr old_leaf_changes }
  if {[dict get $gate_of [$flop getName]] ne [dict get $gate_of [$driver getName]]} { incr old_gate_changes }
}
puts "scan reorder: as stitched, $old_leaf_changes hops between leaf nets, $old_gate_changes between clock gates"

# Old scan connections off. A buffer or inverter that served only scan inputs is
# left without a load, and goes too.
set candidates {}
foreach flop $ordered {
  set term [$flop findITerm SI]
  set net [$term getNet]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne ""} { lappend candidates $driver }
  }
  $term disconnect
}
set removed 0
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || (![string match BUF* $name] && ![string match INV* $name])} { continue }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { continue }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    set driver [net_driver $input_net]
    if {$driver ne ""} { lappend candidates $driver }
  }
}

# Each chain starts and ends at the free flop nearest to its own scan ports, so that
# the top's paths to and from the chain do not cross the tile. The last flop also
# keeps its functional net short, since that net carries the scan output.
set taken [dict create]
set ends {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set first [nearest_flop [port_centre "scan_in\[$chain\]"] 0]
  set last [nearest_flop [port_centre "scan_out\[$chain\]"] 1]
  lappend ends [list $first $last]
}
set middle {}
foreach flop $ordered {
  if {![dict exists $taken [$flop getName]]} { lappend middle $flop }
}

# Equal runs in tree order, each from its own scan_in to its own scan_out buffer
set length [expr {int(ceil(double([llength $middle]) / $scan(chains)))}]
set leaf_changes 0
set gate_changes 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  lassign [lindex $ends $chain] first last
  set flops [concat [list $first] [lrange $middle [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] [list $last]]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} { error "scan reorder: no net on scan_in\[$chain\]" }
  set previous [$in_term getNet]
  set previous_flop ""
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    if {$previous_flop ne ""} {
      set name [$flop getName]
      set previous_name [$previous_flop getName]
      if {[dict get $leaf_of $name] ne [dict get $leaf_of $previous_name]} { incr leaf_changes }
      if {[dict get $gate_of $name] ne [dict get $gate_of $previous_name]} { incr gate_changes }
    }
    set previous_flop $flop
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} { error "scan reorder: no scan_out_buffer_$chain" }
  [$buffer findITerm A] connect $previous
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan reorder: chain $chain with [llength $flops] flops"
}

# Nets that the stitch made for scan alone and that now lead nowhere
foreach net [$block getNets] {
  if {[string match scan_net_* [$net getName]] && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan reorder: [llength $ordered] flops, $leaf_changes hops between leaf nets, $gate_changes between clock gates, $removed scan buffers removed"
detailed_placement
