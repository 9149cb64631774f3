# Rows between a tile's inner face and the switch's face come out, taps and all,
# so that the plain gaps beside the switch carry wires only
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set switch_box [[$block findInst u_switch] getBBox]
set gaps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_switch"} { continue }
  set box [$inst getBBox]
  set y1 [expr {max([$box yMin], [$switch_box yMin])}]
  set y2 [expr {min([$box yMax], [$switch_box yMax])}]
  if {$y2 <= $y1} { continue }
  if {[$box xMax] <= [$switch_box xMin]} {
    lappend gaps [list [$box xMax] $y1 [$switch_box xMin] $y2]
  } elseif {[$box xMin] >= [$switch_box xMax]} {
    lappend gaps [list [$switch_box xMax] $y1 [$box xMin] $y2]
  }
}
if {[llength $gaps] != 4} { error "gaps: [llength $gaps] tile faces beside the switch, 4 expected" }

set removed_rows 0
set removed_cells 0
foreach gap $gaps {
  lassign $gap x1 y1 x2 y2
  foreach gap_row [$block getRows] {
    set bounds [$gap_row getBBox]
    if {[$bounds xMin] >= $x1 && [$bounds xMax] <= $x2 && [$bounds yMin] >= $y1 && [$bounds yMax] <= $y2} {
      odb::dbRow_destroy $gap_row
      incr removed_rows
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
}
puts "gaps: $removed_rows rows and $removed_cells tap cells taken out beside the switch"
