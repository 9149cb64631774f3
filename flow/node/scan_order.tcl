# Scan order of the top's flops
# The flops lie in strips along the die edges and the scan ports sit at the north
# edge. Each chain runs out along one lane of the strips, counterclockwise from the
# north centre, and comes back along the next lane, so both its ends lie near the
# ports and each hop stays short.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set centre [expr {$width / 2.0}]
set lanes [expr {2 * [dict get $shares $root]}]

# Nearest edge, depth from it and position along the ring of edges
set by_edge [dict create]
foreach flop $ordered {
  lassign [$flop getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set depths [list north [expr {$height - $y}] west $x south $y east [expr {$width - $x}]]
  lassign [lsort -real -stride 2 -index 1 $depths] edge depth
  switch $edge {
    north { set along [expr {$x < $centre ? $centre - $x : $centre + 2 * $height + 2 * $width - $x}] }
    west  { set along [expr {$centre + $height - $y}] }
    south { set along [expr {$centre + $height + $x}] }
    east  { set along [expr {$centre + $height + $width + $y}] }
  }
  dict lappend by_edge $edge [list $depth $along $flop]
}

# Lanes by depth, an equal share of every edge's flops in each
set lane_flops [lrepeat $lanes {}]
dict for {edge entries} $by_edge {
  set count [llength $entries]
  set index 0
  foreach entry [lsort -real -index 0 $entries] {
    set lane [expr {$index * $lanes / $count}]
    lset lane_flops $lane [linsert [lindex $lane_flops $lane] end [lrange $entry 1 2]]
    incr index
  }
}

set ordered {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
  foreach entry [lsort -real $direction -index 0 [lindex $lane_flops $lane]] {
    lappend ordered [lindex $entry 1]
  }
}
puts "scan: $root flops ordered in $lanes lanes along the die edges"
