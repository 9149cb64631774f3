# Clock tree, then setup and hold repair against the built tree
source [file dirname [info script]]/common.tcl
load_stage 6_detail_place

set block [ord::get_db_block]

# The SRAMs' clock pins leave the tree build and join the register tree after it.
# On a tree of their own they would be clocked well ahead of the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin $cts(macro_clock_pins) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# A level with a clock structure of its own builds it in its clock_tree step
set_wire_rc -clock -layer $cts(wire_layer)
if {[info exists level_steps(clock_tree)]} {
  level_step clock_tree
} else {
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size)
}

# Leaf nets of the tree that reach the clock port through buffers alone
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; break }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL"} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from the
# net that feeds the nearest ungated leaf (or one some levels above it), so that
# it sits at the registers' depth. Nets higher up lie farther off, and their
# long wire can make the SRAM the latest sink.
if {[llength $macro_clocks] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} { continue }
    if {[ungated_leaf $net]} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { dict set leaves [$net getName] [$term getInst] }
      }
    }
  }
  if {[dict size $leaves] == 0} { error "cts: no ungated leaf net for the SRAM clocks" }

  set by_macro {}
  foreach entry $macro_clocks {
    lassign $entry iterm old_net
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set index 0
  dict for {name iterms} $by_macro {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    dict for {net_name leaf} $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} { set best_distance $distance; set best $leaf }
    }
    set parent [[$best findITerm A] getNet]
    for {set level 1} {$level < $cts(macro_clock_levels)} {incr level} {
      set driver ""
      foreach term [$parent getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} { break }
      set parent [[$driver findITerm A] getNet]
    }
    set buffer_master [expr {[info exists cts(macro_clock_buffer)] ? [[ord::get_db] findMaster $cts(macro_clock_buffer)] : [$best getMaster]}]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "cts: $index SRAMs clocked by leaf buffers of their own"
  detailed_placement
}

# Steps of a level's own on the built tree, ahead of the repairs
level_step tree_built

# Port budgets now count from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_case_ports
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
report_clock_skew -digits 1

repair_timing -setup -setup_margin $cts(setup_margin)
# A level with many port inputs may let hold repair add more buffers than the default
set hold_options [expr {[info exists cts(hold_options)] ? $cts(hold_options) : {}}]
repair_timing -hold -hold_margin $cts(hold_margin) {*}$hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 7_cts
report_stage 7_cts
report_paths 7_cts
set latency_report $results/reports/7_cts.clock.rpt
report_clock_latency -digits 1 > $latency_report
report_clock_skew -digits 1 >> $latency_report
report_clock_skew -hold -digits 1 >> $latency_report
