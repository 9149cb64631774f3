# Partitions placed as macros at the plan's places and orientations

# Partition outlines from their views
set outline [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set type [$master getName]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign $partition_size($type) planned_w planned_h
  if {abs($width - $planned_w) > 0.001 || abs($height - $planned_h) > 0.001} {
    error "partitions: $type is $width x $height um in its view, the settings plan $planned_w x $planned_h"
  }
  dict set outline [$inst getName] [list $width $height]
}
if {[dict size $outline] != [llength $floorplan(partitions)] / 4} {
  error "partitions: [dict size $outline] in the netlist, [expr {[llength $floorplan(partitions)] / 4}] in the settings"
}

# Columns and rows of the grid
set column(west) [expr {$core_lx - $floorplan(core_space) + $channel(west)}]
set column(centre) [expr {$column(west) + $tile_w + $channel(gap)}]
set column(east) [expr {$column(centre) + $switch_w + $channel(gap)}]
set row(lower) [expr {$core_ly - $floorplan(core_space) + $channel(south)}]
set row(upper) [expr {$row(lower) + $tile_h + $channel(mid)}]
set mid_y [expr {$row(lower) + $tile_h + $channel(mid) / 2.0}]

foreach {name column_name row_name orient} $floorplan(partitions) {
  if {![dict exists $outline $name]} { error "partitions: no instance $name" }
  lassign [dict get $outline $name] width height
  set x $column($column_name)
  set y [expr {$row_name eq "middle" ? $mid_y - $height / 2.0 : $row($row_name)}]
  place_macro -macro_name $name -location [list [snap $x 0.001] [snap $y 0.001]] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partitions: %s %s at %.3f %.3f to %.3f %.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts [format "partitions: die %.3f x %.3f um" $die_w $die_h]
