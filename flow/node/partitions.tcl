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

# Partition pins onto the top's tracks
# The router reaches a block pin only on a track of the pin's layer. Each
# partition moves by less than a track period to the shift that puts most of its
# pins on tracks, along x for the pins on vertical layers and along y for the
# others. Among equal shifts the one wins that centres most pins under a track of
# the layer above, where the via to it fits on the short pin, then the smallest.
# A partition whose M4 and M6 tracks start apart cannot have both line up in a
# copy mirrored top to bottom.
proc pin_residues {inst axis} {
  global block
  set tech [ord::get_db_tech]
  set residues {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set pin_box [$iterm getBBox]
    set centre [expr {$axis eq "x" ? ([$pin_box xMin] + [$pin_box xMax]) / 2 : ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$vertical == ($axis eq "x")} {
      set grid [$block findTrackGrid $layer]
      set kind track
    } else {
      set grid [$block findTrackGrid [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]]
      set kind via
    }
    if {$grid eq "NULL"} { continue }
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    lappend residues [list $kind [$layer getName] $step [expr {($centre - $origin) % $step}]]
  }
  return $residues
}

# The top's horizontal tracks start where the partitions' own do, as their pins
# show in the partitions' frames. Copies mirrored top to bottom then keep their
# pins on tracks too, once the partitions start their M4 and M6 tracks alike.
set masters [lsort -unique [lmap {name column_name row_name orient} $floorplan(partitions) {[[$block findInst $name] getMaster] getName}]]
foreach layer_name {M4 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set votes [dict create]
  foreach master_name $masters {
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} { continue }
          dict incr votes [expr {(([$box yMin] + [$box yMax]) / 2) % $y_step}]
        }
      }
    }
  }
  if {[dict size $votes] == 0} { continue }
  set offset [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  if {$offset != $y_origin % $y_step} {
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer_name -x_offset [expr {$x_origin / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
      -y_offset [expr {$offset / double($dbu)}] -y_pitch [expr {$y_step / double($dbu)}]
    puts "partitions: $layer_name tracks start at [expr {$offset / double($dbu)}] um, as the partitions' own"
  }
}

set period [expr {round(0.192 * $dbu)}]
set via_window 5
foreach {name column_name row_name orient} $floorplan(partitions) {
  set inst [$block findInst $name]
  foreach axis {x y} {
    set score(track) [lrepeat $period 0]
    set score(via) [lrepeat $period 0]
    foreach residue [pin_residues $inst $axis] {
      lassign $residue kind layer step offset
      set window [expr {$kind eq "via" ? $via_window : 0}]
      for {set s 0} {$s < $period} {incr s} {
        set off [expr {($offset + $s) % $step}]
        if {$off <= $window || $step - $off <= $window} {
          lset score($kind) $s [expr {[lindex $score($kind) $s] + 1}]
        }
      }
    }
    set best ""
    for {set s 0} {$s < $period} {incr s} {
      set signed [expr {$s < $period / 2 ? $s : $s - $period}]
      set rank [list [lindex $score(track) $s] [lindex $score(via) $s] [expr {-abs($signed)}]]
      if {$best eq "" || [lindex $rank 0] > [lindex $best_rank 0] ||
          ([lindex $rank 0] == [lindex $best_rank 0] && ([lindex $rank 1] > [lindex $best_rank 1] ||
          ([lindex $rank 1] == [lindex $best_rank 1] && [lindex $rank 2] > [lindex $best_rank 2])))} {
        set best $signed
        set best_rank $rank
      }
    }
    set shift($axis) $best
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list [expr {($x + $shift(x)) / double($dbu)}] [expr {($y + $shift(y)) / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "partitions: %s moved %d nm in x and %d nm in y onto the tracks" $name $shift(x) $shift(y)]
}

# Track patterns for the pins still off the tracks. The router reaches them, but
# the nets that jog there between the two patterns leave markers, so the cure
# lies in the partitions' own tracks.
set extra [dict create]
foreach {name column_name row_name orient} $floorplan(partitions) {
  foreach axis {x y} {
    foreach residue [pin_residues [$block findInst $name] $axis] {
      lassign $residue kind layer step offset
      if {$kind eq "track" && $offset != 0} { dict incr extra [list $layer $axis $offset] }
    }
  }
}
dict for {key pins} $extra {
  lassign $key layer_name axis offset
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  if {$axis eq "y"} { incr y_origin $offset } else { incr x_origin $offset }
  make_tracks $layer_name -x_offset [expr {$x_origin / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
    -y_offset [expr {$y_origin / double($dbu)}] -y_pitch [expr {$y_step / double($dbu)}]
  puts "partitions: $pins pins on $layer_name take tracks of their own, $offset nm off the others"
}

puts [format "partitions: die %.3f x %.3f um" $die_w $die_h]
