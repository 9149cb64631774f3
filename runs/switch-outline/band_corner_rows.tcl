# Rows beside the crossbar band near the faces at a low density
set block [ord::get_db_block]
if {$stage eq "global_place"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  lassign $place(band_corner_strips) half_band strip reach density
  set reach [expr {round($reach * $dbu)}]
  foreach {y1 y2} [list [expr {$middle - $half_band - $strip}] [expr {$middle - $half_band}] \
                        [expr {$middle + $half_band}] [expr {$middle + $half_band + $strip}]] {
    foreach {x1 x2} [list [$core xMin] [expr {[$core xMin] + $reach}] [expr {[$core xMax] - $reach}] [$core xMax]] {
      set blockage [odb::dbBlockage_create $block $x1 [expr {round($y1 * $dbu)}] $x2 [expr {round($y2 * $dbu)}]]
      $blockage setMaxDensity $density
      puts [format "place: at most %s%% in %.2f %.2f %.2f %.2f um" $density \
        [expr {$x1 / double($dbu)}] $y1 [expr {$x2 / double($dbu)}] $y2]
    }
  }
} else {
  # The level's own step at this point, then the strips go, since the taps under
  # them would fail the legality check
  source [file dirname [info script]]/../../flow/port_buffer_pins.tcl
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
}
