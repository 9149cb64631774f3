# Straps of the least width beside the crossbar band
#
# Every crossbar net crosses the rows next to the band on M3 or M5, and there
# each M5 strap pair and the three-cut via stacks under it take about 14 tracks.
# Within about pdn(neck_reach) of the midline each strap keeps only the track at
# the edge that faces its partner, the stacks from the rails become single cuts
# and the M6 crossings take two cuts, so each pair takes about 6 tracks. Farther
# out the full straps keep the drop low at the faces, where it is largest.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {round($pdn(neck_reach) * $dbu)}]
set strap_layer [$tech findLayer M5]
set cross_layer [$tech findLayer M6]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]
set half_width [expr {[$strap_layer getWidth] / 2}]
set single {}
foreach name {VIA23 VIA34 VIA45} {
  set via [$tech findVia $name]
  if {$via eq "NULL"} { error "strap necks: no via $name" }
  lappend single $via
}
set top_via [$tech findVia VIA56]
# Half sizes of the patches (18 x 38 nm on M3, 46 x 46 nm on M4)
set m3_patch(x) [expr {round(0.009 * $dbu)}]
set m3_patch(y) [expr {round(0.019 * $dbu)}]
set m4_patch [expr {round(0.023 * $dbu)}]
set top_pitch [expr {round(0.072 * $dbu)}]
# M5 takes only rectangles, so a full strap and its neck do not touch. Both
# end under the M6 strap at the neck's end, 80 nm apart (a full strap needs 72),
# and a cut joins each of them to it. Rails under that strap keep the full
# strap's stack or take a single one from the neck, whichever side they lie.
set space [expr {round(0.08 * $dbu)}]
set pad [expr {round(0.023 * $dbu)}]
set cut_pad [expr {round(0.027 * $dbu)}]
set full_cut [expr {round(0.04 * $dbu)}]
set neck_cut [expr {round(0.25 * $dbu)}]

# Distance of the gap from the strap's outer edge: both cuts fit beside it, and
# no rail's pad lies in it
proc neck_gap {rails} {
  global space pad cut_pad full_cut neck_cut
  for {set gap [expr {$full_cut + $cut_pad}]} {$gap + $space <= $neck_cut - $cut_pad} {incr gap} {
    set clear 1
    foreach rail $rails {
      if {$rail + $pad > $gap && $rail - $pad < $gap + $space} { set clear 0; break }
    }
    if {$clear} { return $gap }
  }
  error "strap necks: no room for the gap beside rails at $rails"
}

# Each neck lies at the edge of its strap that faces the other net's strap.
# Straps already of the least width are left as the grid generator drew them.
set centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]
          && [$box getDX] > 2 * $half_width} {
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] $net_name [$box getDX]]
      }
    }
  }
}
set shift [dict create]
foreach strap $centres {
  lassign $strap centre net_name width
  set partner {}
  foreach other $centres {
    if {[lindex $other 1] eq $net_name} { continue }
    if {$partner eq "" || abs([lindex $other 0] - $centre) < abs($partner - $centre)} { set partner [lindex $other 0] }
  }
  set offset [expr {($width / 2 - $half_width) * ($partner > $centre ? 1 : -1)}]
  dict set shift $centre $offset
}
proc neck_x {x} {
  global shift
  if {![dict exists $shift $x]} { error "strap necks: no strap centred at $x" }
  return [expr {$x + [dict get $shift $x]}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # The neck ends at the net's M6 straps nearest to the reach on each side
  set low {}
  set high {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $cross_layer} { continue }
      set lower_gap [expr {abs([$box yMin] - ($middle - $reach))}]
      set upper_gap [expr {abs([$box yMax] - ($middle + $reach))}]
      if {$low eq "" || $lower_gap < [lindex $low 0]} { set low [list $lower_gap [$box yMin]] }
      set strap_height [$box getDY]
      if {$high eq "" || $upper_gap < [lindex $high 0]} { set high [list $upper_gap [$box yMax]] }
    }
  }
  if {$low eq "" || $high eq ""} { error "strap necks: no M6 strap on $net_name" }
  set neck_low [lindex $low 1]
  set neck_high [lindex $high 1]

  # Rails under the two end straps, as distances from each strap's outer edge
  set low_rails {}
  set high_rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match VIA23_* [[$box getBlockVia] getName]]} { continue }
      set y [lindex [$box getViaXY] 1]
      if {$y >= $neck_low && $y <= $neck_low + $strap_height} { lappend low_rails [expr {$y - $neck_low}] }
      if {$y <= $neck_high && $y >= $neck_high - $strap_height} { lappend high_rails [expr {$neck_high - $y}] }
    }
  }
  set full_low [expr {$neck_low + [neck_gap $low_rails]}]
  set thin_low [expr {$full_low + $space}]
  set full_high [expr {$neck_high - [neck_gap $high_rails]}]
  set thin_high [expr {$full_high - $space}]

  set straps {}
  set patches {}
  set stacks {}
  set crossings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { continue }
        lassign [$box getViaXY] x y
        if {$y < $neck_low || $y > $neck_high || ![dict exists $shift $x]} { continue }
        switch -glob -- [$via getName] {
          VIA23_* - VIA34_* - VIA45_* {
            if {$y > $full_low && $y < $full_high} {
              lappend stacks [list $swire $box $x $y [$box getWireShapeType] [string match VIA23_* [$via getName]]]
            }
          }
          via5_6_* { lappend crossings [list $swire $box $x $y [$box getWireShapeType]] }
        }
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        # The grid generator's patches on the stacks that are replaced
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$y > $full_low && $y < $full_high && [dict exists $shift $x]} { lappend patches $box }
      } elseif {[$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]
                && [dict exists $shift [expr {([$box xMin] + [$box xMax]) / 2}]]} {
        if {[$box yMax] > $neck_low && [$box yMin] < $neck_high} {
          lappend straps [list $swire $box]
        }
      }
    }
  }

  foreach entry $straps {
    lassign $entry swire box
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
    set centre [neck_x [expr {($x1 + $x2) / 2}]]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $strap_layer $x1 $y1 $x2 $full_low $shape
    odb::dbSBox_create $swire $strap_layer [expr {$centre - $half_width}] $thin_low \
      [expr {$centre + $half_width}] $thin_high $shape
    odb::dbSBox_create $swire $strap_layer $x1 $full_high $x2 $y2 $shape
  }

  # Single-cut stacks from the rails along the neck
  foreach box $patches { odb::dbSBox_destroy $box }
  set count 0
  foreach entry $stacks {
    lassign $entry swire box x y shape first
    odb::dbSBox_destroy $box
    if {!$first || $y < $thin_low + $pad || $y > $thin_high - $pad} { continue }
    set x [neck_x $x]
    foreach via $single { odb::dbSBox_create $swire $via $x $y $shape }
    # The single cuts' M3 and M4 pads are below the least area, so each gets the
    # patch that the grid generator draws for its own single cuts
    odb::dbSBox_create $swire $m3 [expr {$x - $m3_patch(x)}] [expr {$y - $m3_patch(y)}] \
      [expr {$x + $m3_patch(x)}] [expr {$y + $m3_patch(y)}] DRCFILL
    odb::dbSBox_create $swire $m4 [expr {$x - $m4_patch}] [expr {$y - $m4_patch}] \
      [expr {$x + $m4_patch}] [expr {$y + $m4_patch}] DRCFILL
    incr count
  }

  # Two cuts at each M6 crossing; at the neck's ends one joins the full strap
  # and one the neck
  foreach entry $crossings {
    lassign $entry swire box x y shape
    odb::dbSBox_destroy $box
    set neck [neck_x $x]
    if {abs($y - ($neck_low + $strap_height / 2)) < $strap_height / 4} {
      set cuts [list $x [expr {$neck_low + $full_cut}] $neck [expr {$neck_low + $neck_cut}]]
    } elseif {abs($y - ($neck_high - $strap_height / 2)) < $strap_height / 4} {
      set cuts [list $x [expr {$neck_high - $full_cut}] $neck [expr {$neck_high - $neck_cut}]]
    } else {
      set cuts [list $neck [expr {$y - $top_pitch}] $neck [expr {$y + $top_pitch}]]
    }
    foreach {cut_x cut_y} $cuts { odb::dbSBox_create $swire $top_via $cut_x $cut_y $shape }
  }
  puts [format "strap necks: %s from %.3f to %.3f um, %d straps, %d rail stacks, %d crossings" \
    $net_name [expr {double($neck_low) / $dbu}] [expr {double($neck_high) / $dbu}] \
    [llength $straps] $count [llength $crossings]]
}
