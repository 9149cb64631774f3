# Floorplan: outline, rows, tracks, macros, taps and pins
source [file dirname [info script]]/common.tcl

read_libraries [dict keys $timing_corners]
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set site_w 0.054
set row_h  0.27

# Outline
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[info exists floorplan(core_size)]} {
  lassign $floorplan(core_size) core_w core_h
} else {
  set core_total [expr {$cell_area / ($floorplan(utilization) / 100.0)}]
  set core_h [expr {sqrt($core_total / $floorplan(width_over_height))}]
  set core_w [expr {$core_total / $core_h}]
}
set rows  [expr {2 * int(ceil($core_h / $row_h / 2.0))}]
set sites [expr {int(ceil($core_w / $site_w))}]
set space $floorplan(core_space)
initialize_floorplan -rows $rows -sites $sites -core_space $space -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Horizontal track offsets of a level's own: layer, then y offset in microns.
# A partition mirrored top to bottom in the top keeps its M4 and M6 pins on the
# top's tracks only where both levels start these layers' tracks alike.
if {[info exists floorplan(track_offsets)]} {
  foreach {layer_name y_offset} $floorplan(track_offsets) {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer_name -x_offset [expr {$x_origin / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
      -y_offset $y_offset -y_pitch [expr {$y_step / double($dbu)}]
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_w $die_h $core_w $core_h [expr {100.0 * $cell_area / ($core_w * $core_h)}]]

# SRAM row
proc snap {value grid} { expr {round($value / $grid) * $grid} }

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    lappend srams $inst
  }
}
set srams [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]]

if {[llength $srams] > 0} {
  set master [[lindex $srams 0 1] getMaster]
  set macro_w [expr {[$master getWidth] / double($dbu)}]
  set count [llength $srams]
  set channels [expr {($count + 1) / 2}]
  set channel [expr {($core_w - $count * $macro_w) / $channels}]
  if {$channel < 4.0} { error "floorplan: SRAM channels of $channel um are too narrow" }
  # The pins sit on M4 at 0.060 um above a multiple of 0.144, so a bottom edge
  # on a multiple of 0.048 puts them on the M4 tracks.
  set y [expr {ceil($core_ly / 0.048) * 0.048}]
  set x $core_lx
  set index 0
  foreach entry $srams {
    set name [lindex $entry 0]
    if {$index % 2 == 0} {
      place_macro -macro_name $name -location [list [snap $x 0.001] $y] -orientation MY -exact
      set x [expr {$x + $macro_w + $channel}]
    } else {
      place_macro -macro_name $name -location [list [snap $x 0.001] $y] -orientation R0 -exact
      set x [expr {$x + $macro_w}]
    }
    [$block findInst $name] setPlacementStatus FIRM
    incr index
  }
  puts [format "floorplan: %d SRAMs in one row, channels of %.2f um" $count $channel]

  # The SRAM pins sit 24 nm from the ends of the macro's own M4 supply rails, so a
  # via on a pin breaks M4 spacing. A V4 blockage along the pin edge makes the
  # router leave each pin on M4 and go up in the channel.
  foreach entry $srams {
    set inst [$block findInst [lindex $entry 0]]
    set edge_x ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} { continue }
      set box [$iterm getBBox]
      set edge_x [expr {([$box xMin] + [$box xMax]) / 2}]
      break
    }
    set box [$inst getBBox]
    set margin [expr {int(0.1 * $dbu)}]
    odb::dbObstruction_create $block [$tech findLayer V4] \
      [expr {$edge_x - $margin}] [$box yMin] [expr {$edge_x + $margin}] [$box yMax]
  }
}

level_step macros

# Placement keep-outs from the settings, as boxes of expressions in die_w and die_h.
# Rows that a box crosses are removed, so that no cell and no tap lands there.
if {[info exists floorplan(keep_outs)]} {
  foreach box $floorplan(keep_outs) {
    lassign [lmap value $box {expr $value}] x1 y1 x2 y2
    set removed 0
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      if {[$bounds yMax] > $y1 * $dbu && [$bounds yMin] < $y2 * $dbu} {
        if {[$bounds xMin] < $x1 * $dbu || [$bounds xMax] > $x2 * $dbu} {
          error "floorplan: a keep-out must span the rows that it crosses"
        }
        odb::dbRow_destroy $row
        incr removed
      }
    }
    puts [format "floorplan: no rows in %.2f %.2f %.2f %.2f (%d removed)" $x1 $y1 $x2 $y2 $removed]
  }
}

# Macros must lie inside the core and apart
set placed_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $placed_macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
level_step taps

# Pins
proc port_bits {block pattern} {
  set names {}
  if {[string match {*\[\*\]} $pattern]} {
    set base [string range $pattern 0 end-3]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp "^[string map {[ \\[ . \\.} $base]\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend names [list $bit $name]
      }
    }
    set names [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
  } elseif {[$block findBTerm $pattern] ne "NULL"} {
    set names [list $pattern]
  }
  if {[llength $names] == 0} { error "pins: no port matches $pattern" }
  return $names
}

proc group_ports {block ports} {
  set order {}
  foreach item $ports {
    if {[llength $item] == 1} {
      lappend order {*}[port_bits $block $item]
    } else {
      set lists [lmap pattern $item {port_bits $block $pattern}]
      set length [llength [lindex $lists 0]]
      for {set i 0} {$i < $length} {incr i} {
        foreach list $lists { lappend order [lindex $list $i] }
      }
    }
  }
  return $order
}

# Strap positions to keep pins off, as {low high} along the edge
proc strap_zones {layer} {
  global pdn core_lx core_ly
  set zones {}
  foreach strap $pdn(straps) {
    lassign $strap strap_layer width spacing pitch offset count
    if {$strap_layer ne $layer} { continue }
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    set origin [expr {$direction eq "HORIZONTAL" ? $core_ly : $core_lx}]
    if {$count eq ""} { set count 200 }
    for {set k 0} {$k < $count} {incr k} {
      set low [expr {$origin + $offset + $k * $pitch - $width / 2.0 - 0.1}]
      lappend zones [list $low [expr {$low + 2 * $width + $spacing + 0.2}]]
    }
  }
  return $zones
}

proc place_pin_group {edge from to ports} {
  global block tech dbu die_w die_h pin_layers
  set names [group_ports $block $ports]
  set along [expr {$edge in {left right} ? "y" : "x"}]
  set layers [expr {$along eq "y" ? $pin_layers(horizontal) : $pin_layers(vertical)}]
  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  set slots {}
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$along eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set zones [strap_zones $layer]
    foreach track $tracks {
      set position [expr {$track / double($dbu)}]
      if {$position < $low || $position > $high} { continue }
      set blocked 0
      foreach zone $zones {
        if {$position >= [lindex $zone 0] && $position <= [lindex $zone 1]} { set blocked 1; break }
      }
      if {!$blocked} { lappend slots [list [expr {abs($position - $from)}] $position $layer] }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  set free [llength $slots]
  if {$free < $count} { error "pins: $count ports for $free places on the $edge edge" }
  set step [expr {double($free) / $count}]
  set i 0
  foreach name $names {
    lassign [lindex $slots [expr {int($i * $step)}]] distance position layer
    switch $edge {
      left   { set location [list 0.0 $position] }
      right  { set location [list $die_w $position] }
      top    { set location [list $position $die_h] }
      bottom { set location [list $position 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" $count $edge $from $to]
}

foreach group $pin_groups {
  lassign $group edge from to ports
  place_pin_group $edge [expr $from] [expr $to] $ports
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} { error "pins: no place given for [llength $unplaced] ports: [lrange $unplaced 0 9]" }

save_stage 1_floorplan
report_stage 1_floorplan
