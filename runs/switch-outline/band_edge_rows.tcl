# Rows beside the crossbar band at a low density
set block [ord::get_db_block]
if {$stage eq "global_place"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  lassign $place(band_edge_strips) half_band strip density
  foreach {y1 y2} [list [expr {$middle - $half_band - $strip}] [expr {$middle - $half_band}] \
                        [expr {$middle + $half_band}] [expr {$middle + $half_band + $strip}]] {
    set blockage [odb::dbBlockage_create $block [$core xMin] [expr {round($y1 * $dbu)}] \
      [$core xMax] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
    puts [format "place: at most %s%% of the rows from %.2f to %.2f um" $density $y1 $y2]
  }
} else {
  # The taps under the strips would fail the legality check, so the strips go once the cells are spread.
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
}
