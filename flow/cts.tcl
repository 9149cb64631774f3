# Clock tree, then setup and hold repair against the built tree
source [file dirname [info script]]/common.tcl
load_stage 6_detail_place

set block [ord::get_db_block]

# Some clock gates are clocked from the tree's first net, the root buffer's
# output. cts(early_gates) keep the trees that the tree builder makes below them
# and move up once it is done, behind a buffer where cts(early_gate_padding)
# names one. cts(buffered_gates) drive one SRAM pin each and
# leave the tree build, so that no buffer is put between them and the SRAM, and
# join the first net through buffers of their own.
proc find_gates {patterns} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [$inst findITerm CLK] ne "NULL"} { lappend gates $inst; break }
    }
  }
  if {[llength $patterns] > 0 && [llength $gates] == 0} { error "cts: no clock gate matches $patterns" }
  return $gates
}
# One clock buffer from a net, placed; returns its output net. The net must
# not take the instance's name, which would break the written netlist.
proc clock_buffer {cell name net_name input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

set early_gates [find_gates [expr {[info exists cts(early_gates)] ? $cts(early_gates) : {}}]]
set buffered_gates [find_gates [expr {[info exists cts(buffered_gates)] ? $cts(buffered_gates) : {}}]]
foreach inst $buffered_gates {
  [$inst findITerm CLK] disconnect
}

# A level with a clock structure of its own builds it in its clock_tree step
set_wire_rc -clock -layer $cts(wire_layer)
if {[info exists level_steps(clock_tree)]} {
  level_step clock_tree
} else {
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size)
}

# The first net is the one that the buffer on the clock port drives
if {[llength $early_gates] + [llength $buffered_gates] > 0} {
  set port_net [[$block findBTerm $cts(early_gate_clock)] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} { error "cts: $cts(early_gate_clock) drives [llength $loads] pins, not one root buffer" }
  set first_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set padding [expr {[info exists cts(early_gate_padding)] ? $cts(early_gate_padding) : {}}]
  foreach inst $early_gates {
    set feed $first_net
    if {[dict exists $padding [$inst getName]]} {
      set name "clock_padding_[llength [$block getInsts]]"
      set feed [clock_buffer [dict get $padding [$inst getName]] $name ${name}_out $first_net [$inst getLocation]]
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed
  }
  puts "cts: [llength $early_gates] clock gates on [$first_net getName]"
}

# The buffered gates, taken from west to east, are split into runs of equal size,
# each driven by a buffer at its centre, so that the first net keeps few loads.
# Each of them drives one SRAM clock pin of 25 fF on its own, so it takes a
# stronger cell than the one that synthesis kept. cts(buffered_gate_padding)
# gives a run, by its number from the west, buffers ahead of its own.
if {[llength $buffered_gates] > 0} {
  set gate_master [[ord::get_db] findMaster $cts(buffered_gate_cell)]
  set by_x {}
  foreach inst $buffered_gates {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set run_size [expr {int(ceil([llength $by_x] / double($cts(buffered_gate_runs))))}]
  for {set run 0} {$run < $cts(buffered_gate_runs)} {incr run} {
    set members [lrange $by_x [expr {$run * $run_size}] [expr {($run + 1) * $run_size - 1}]]
    if {[llength $members] == 0} { continue }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 1] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    # A run that reaches its SRAMs ahead of the others takes padding buffers
    # between the first net and its own buffer
    set feed $first_net
    set run_padding [expr {[info exists cts(buffered_gate_padding)] && [dict exists $cts(buffered_gate_padding) $run] ?
      [dict get $cts(buffered_gate_padding) $run] : {}}]
    set stage 0
    foreach cell $run_padding {
      set name sram_clock_padding_${run}_$stage
      set feed [clock_buffer $cell $name ${name}_out $feed $centre]
      incr stage
    }
    set net [clock_buffer $cts(buffered_gate_buffer) sram_clock_buffer_$run sram_clock_$run $feed $centre]
    foreach member $members {
      set inst [lindex $member 1]
      $inst swapMaster $gate_master
      [$inst findITerm CLK] connect $net
    }
  }
  puts "cts: [llength $buffered_gates] clock gates on $cts(buffered_gate_runs) buffers from [$first_net getName]"
}
if {[llength $early_gates] + [llength $buffered_gates] > 0} {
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
# A level with many port inputs may let hold repair add more buffers than the
# default. A level whose placement estimate is far off leaves hold to global route.
if {![info exists cts(hold_repair)] || $cts(hold_repair)} {
  set hold_options [expr {[info exists cts(hold_options)] ? $cts(hold_options) : {}}]
  repair_timing -hold -hold_margin $cts(hold_margin) {*}$hold_options
}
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
