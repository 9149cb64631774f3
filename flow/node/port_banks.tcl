# Port stages and repeater banks as flow/node/regions.tcl places them, then banks
# on the node's own link inputs, for a port stage that stands along its link's
# run rather than beside its pins.
#
# port_banks lists a port pattern, then the banks from the pins toward the stage.
# Every input port net that the pattern names gets one buffer in each bank, in
# order, ahead of the stage's loads, so that the wire from the pins to the stage
# is repeated by the bank cells rather than by repair's small buffers.
source [file dirname [info script]]/regions.tcl

set port_bank_index 0
foreach entry $port_banks {
  set banks [lassign $entry pattern]
  set groups {}
  set centres {}
  foreach box $banks {
    lappend groups [region_group "port_bank_$port_bank_index" $box]
    lassign $box llx lly urx ury
    lappend centres [list [expr {round(($llx + $urx) / 2.0 * $dbu)}] [expr {round(($lly + $ury) / 2.0 * $dbu)}]]
    incr port_bank_index
  }
  set count 0
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]] || [$port getIoType] ne "INPUT"} { continue }
    set net [$port getNet]
    if {$net eq "NULL"} { continue }
    set loads [$net getITerms]
    if {![llength $loads]} { continue }
    set current $net
    for {set step 0} {$step < [llength $groups]} {incr step} {
      set name "[[lindex $groups $step] getName]_$count"
      set buffer [odb::dbInst_create $block $bank_master $name]
      $buffer setLocation {*}[lindex $centres $step]
      $buffer setPlacementStatus PLACED
      [lindex $groups $step] addInst $buffer
      set next [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $current
      [$buffer findITerm Y] connect $next
      $buffer setDoNotTouch 1
      set current $next
    }
    foreach load $loads {
      $load disconnect
      $load connect $current
    }
    incr count
  }
  if {$count == 0} { error "port banks: no input port matches $pattern" }
  puts "port banks: $count inputs $pattern through [llength $groups] banks"
}
