# Clock ECO on the routed top of the 1.15 GHz grade, the stage between its
# detailed routing and its fill
#
# A clock buffer takes another threshold variant of the same cell. The variants
# share footprint and pin shapes, so no cell moves and no wire changes; only the
# cell's delay does. Each change names an instance that the clock trunk step
# (flow/node/clock_trunk.tcl) creates, the master that it must have and the one
# that it takes. The stage stops with an error if the instance or a master is
# missing, if the instance has another master, if the two masters differ in size,
# pins or pin shapes, if the instance drives no clock net, or if a pin's net
# differs after the change.
#
# clock_link3_gates drives the gated tree of link 3's 576 flit registers and
# nothing else. With the tile laid out for the 6-bit count of credits owed, that
# group reached its clock 44.1 ps ahead of the mean of the top's registers at SS,
# 0.6 ps outside sign-off's window of 43.45 ps, while the latest register came
# 21.2 ps after the mean (record grade-port-skew-1). The regular-threshold cell of
# the same buffer delays the group by about 5 ps at SS; link 3's paths to tile 3,
# which those registers launch, had 28.9 ps of setup slack at SS.
#
# FLOW_CLOCK_ECO_CHANGES replaces the list for a trial in a folder of its own.
set ::clock_tree_built 1
source [file dirname [info script]]/../common.tcl

set changes {
  clock_link3_gates BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
}
if {[info exists ::env(FLOW_CLOCK_ECO_CHANGES)]} { set changes $::env(FLOW_CLOCK_ECO_CHANGES) }
if {[llength $changes] == 0 || [llength $changes] % 3 != 0} {
  error "clock eco: the list of changes is not instance, master, new master triples: $changes"
}

load_stage 9_detail_route
read_routed_parasitics $results/9_detail_route.spef
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/reports

# Pin shapes of a master, by pin: layer and box of every shape, sorted
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  return [lsort -index 0 $shapes]
}

# Register clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set next NULL
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set next [$output getNet]
      }
    }
    if {$next ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend sinks {*}[clock_sinks $next]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Earliest and latest clock arrival over a list of pins, the latest over the
# corners, in the libraries' unit of time (ps)
proc arrival_span {pins} {
  set early 1e9
  set late -1e9
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

report_worst_slack -max
set lines {}
set sink_lists {}
foreach {name from to} $changes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock eco: no instance $name" }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "clock eco: $name is [$master getName], not $from: the database is not the one that the change was made for"
  }
  set new [$db findMaster $to]
  if {$new eq "NULL"} { error "clock eco: no master $to" }
  if {[$master getWidth] != [$new getWidth] || [$master getHeight] != [$new getHeight]} {
    error "clock eco: $to is not the size of $from"
  }
  if {[pin_shapes $master] ne [pin_shapes $new]} {
    error "clock eco: the pins of $to are not those of $from"
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    error "clock eco: $name drives no clock net"
  }
  set sinks [clock_sinks [$output getNet]]
  if {[llength $sinks] == 0} { error "clock eco: $name reaches no register" }
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  lassign [arrival_span $sinks] early late
  lappend sink_lists $name $sinks
  lappend lines [format "change %s %s %s sinks %d" $name $from $to [llength $sinks]]
  lappend lines [format "before %s arrival_ps %.1f %.1f" $name $early $late]
  # The trunk step keeps its cells from later repairs; the change keeps that mark
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $kept
  set after {}
  foreach iterm [$inst getITerms] {
    lappend after [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  if {[$inst getMaster] ne $new || $after ne $nets} { error "clock eco: $name lost a connection in the change" }
}

# Arrivals after every change, on the same parasitics, since no wire moved
report_worst_slack -max
foreach {name sinks} $sink_lists {
  lassign [arrival_span $sinks] early late
  lappend lines [format "after %s arrival_ps %.1f %.1f" $name $early $late]
}

save_stage 9_clock_eco
report_stage 9_clock_eco
report_paths 9_clock_eco
set out [open $results/reports/9_clock_eco.rpt a]
foreach line $lines { puts $out $line }
close $out
puts [join $lines "\n"]
