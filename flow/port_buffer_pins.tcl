# Port buffers beside their pins
# Placement pulls a port's buffer toward the port's fanout, and some land far
# inside the block, so the port's view carries the wire to them. Each buffer
# farther than place(port_buffer_reach) from its pin moves beside the pin, and
# the electrical repair runs again on the longer nets behind the moved buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($place(port_buffer_reach) * $dbu)}]
set moved 0
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set buffer ""
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[regexp {^(input|output)\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} { continue }
  incr buffers
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$buffer getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} { continue }
  set new_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set new_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $new_x $new_y
  $buffer setPlacementStatus PLACED
  incr moved
}
if {$buffers == 0} { error "port buffers: no port has a buffer of its own" }
puts "port buffers: $moved of $buffers moved beside their pins"

estimate_parasitics -placement
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
