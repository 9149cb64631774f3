# M5 straps out of the crossbar band but for the kept pairs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {round($pdn(band_half_height) * $dbu)}]
if {$stage eq "pdn"} {
  # The grid generator cuts its straps at these boxes
  set x [$die xMin]
  foreach gap $pdn(band_kept_straps) {
    lassign $gap low high
    odb::dbObstruction_create $block $m5 $x [expr {$middle - $half}] [expr {round($low * $dbu)}] [expr {$middle + $half}]
    set x [expr {round($high * $dbu)}]
  }
  odb::dbObstruction_create $block $m5 $x [expr {$middle - $half}] [$die xMax] [expr {$middle + $half}]
} else {
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m5} { odb::dbObstruction_destroy $obstruction }
  }
}
