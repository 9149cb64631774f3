# Supply straps within the switch's halo come out
#
# The gaps beside the switch hold no rows, so a strap there feeds nothing, and
# one within the halo crowds the wires that reach the switch's face pins. Beside
# the 55.188 um Rev B switch an M5 pair stood 0.15 um from the west face, with
# the M6 straps running on to it, and the top's detailed route stopped at 307
# violations along that face. The M5 pieces come out, and the M6 straps end at
# the halo.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set switch_box [[$block findInst u_switch] getBBox]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set near_low [expr {[$switch_box xMin] - $halo}]
set near_high [expr {[$switch_box xMax] + $halo}]

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set cut {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} { continue }
      if {[$box xMax] <= $near_low || [$box xMin] >= $near_high} { continue }
      if {[$box xMin] >= [$switch_box xMin] && [$box xMax] <= [$switch_box xMax]} { continue }
      if {[$box yMax] <= [$switch_box yMin] || [$box yMin] >= [$switch_box yMax]} { continue }
      lappend cut $box
    }
    foreach box $cut {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
      odb::dbSBox_destroy $box
      if {$y1 < [$switch_box yMin]} { odb::dbSBox_create $swire $m5 $x1 $y1 $x2 [$switch_box yMin] $shape }
      if {$y2 > [$switch_box yMax]} { odb::dbSBox_create $swire $m5 $x1 [$switch_box yMax] $x2 $y2 $shape }
      incr removed
    }
    set trimmed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} { continue }
      if {[$box yMax] <= [$switch_box yMin] || [$box yMin] >= [$switch_box yMax]} { continue }
      if {([$box xMax] > $near_low && [$box xMax] <= [$switch_box xMin])
          || ([$box xMin] < $near_high && [$box xMin] >= [$switch_box xMax])} {
        lappend trimmed $box
      }
    }
    foreach box $trimmed {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
      odb::dbSBox_destroy $box
      if {$x2 <= [$switch_box xMin]} { set x2 [expr {min($x2, $near_low)}] }
      if {$x1 >= [$switch_box xMax]} { set x1 [expr {max($x1, $near_high)}] }
      if {$x2 > $x1} { odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 $shape }
      incr removed
    }

    # Cuts that joined the removed pieces to M6
    set cuts {}
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      lassign [$box getViaXY] x y
      if {$x > $near_low && $x < $near_high && ($x < [$switch_box xMin] || $x > [$switch_box xMax])
          && $y > [$switch_box yMin] && $y < [$switch_box yMax]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via5_6_* [$via getName]]} { lappend cuts $box }
      }
    }
    foreach box $cuts { odb::dbSBox_destroy $box }
  }
}
puts "gap straps: $removed strap pieces taken out or cut back beside the switch"
