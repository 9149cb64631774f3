# Setup repair by sizing, then region membership by place

# Slew repair leaves the long links with small repeaters. Repair here sizes
# cells but adds no buffer, because it would place one on the straight line
# between the pins, over a partition, and the legalizer would then carry it far off.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_gate_cloning

# Placement and slew repair give a new repeater the region of the cell that
# drives it, so the legalizer would drag repeaters on the links back into the
# port-stage regions or overfill a bank. The legalizer also evicts, often far,
# any cell that lies in a region it does not belong to. So every cell but the
# bank buffers joins the region in which it stands now, or none.
set block [ord::get_db_block]
set boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} { continue }
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst isFixed]} { continue }
  lassign [$inst getLocation] x y
  set home "NULL"
  foreach box $boxes {
    lassign $box llx lly urx ury group
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} { set home $group; break }
  }
  set group [$inst getGroup]
  if {$group eq $home} { continue }
  if {$group ne "NULL"} { $group removeInst $inst }
  if {$home ne "NULL"} { $home addInst $inst }
  incr moved
}
puts "repair: $moved cells take the region in which they stand"
