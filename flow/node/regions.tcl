# Port stages beside their pins, and repeater banks that steer the long links
# Scan has rebuilt the flops by now, so the regions are filled here rather than
# at the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc region_group {name box} {
  global block dbu
  lassign $box llx lly urx ury
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

# Port stages
# Each flop takes the inverter on its output along.
foreach entry $port_regions {
  lassign $entry prefixes llx lly urx ury
  set name [join $prefixes _]
  set group [region_group $name [list $llx $lly $urx $ury]]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set match 0
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $inst_name]} { set match 1; break }
    }
    if {!$match} { continue }
    $group addInst $inst
    incr members
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $sinks] == 1} {
      set sink [[lindex $sinks 0] getInst]
      if {[string match INV* [[$sink getMaster] getName]] && [$sink getGroup] eq "NULL"} {
        $group addInst $sink
        incr members
      }
    }
  }
  if {$members == 0} { error "port stages: no instance matches $prefixes" }
  puts [format "port stages: %s, %d cells in %.2f %.2f %.2f %.2f" $name $members $llx $lly $urx $ury]
}

# The stage's own gates (valid, reset and ack decode) drive only its flops, and
# join the flops' group so that the legalizer keeps them in the region.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
    set groups {}
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} { continue }
      if {[llength [[$term getNet] getBTerms]] > 0} { set groups {{}}; break }
      foreach sink [[$term getNet] getITerms] {
        if {$sink ne $term} { lappend groups [[$sink getInst] getGroup] }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL" && $groups ne "{}"} {
      $groups addInst $inst
    }
  }
}

# Nets between two partitions cross a plain gap and take no buffer
set abutting 0
foreach net [$block getNets] {
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength [$net getBTerms]] > 0} { continue }
  set inside 1
  foreach term $terms {
    if {![[[$term getInst] getMaster] isBlock]} { set inside 0; break }
  }
  if {$inside} {
    $net setDoNotTouch 1
    incr abutting
  }
}
puts "port stages: $abutting nets join two partitions directly"

# Repeater banks
# Every net on the named partition pins gets one buffer in each bank, in order
# from the port stage toward the partition. The repeaters that repair adds between
# two banks then fall inside the channel that joins them. A link whose nets run
# over a partition on M7 takes no repeaters there ("bare").
set bank_master [[ord::get_db] findMaster $link_bank_cell]
if {$bank_master eq "NULL"} { error "banks: no master $link_bank_cell" }
set bank_index 0
foreach entry $link_banks {
  set banks [lassign $entry partition pattern wiring]
  set groups {}
  set centres {}
  foreach box $banks {
    lappend groups [region_group "bank_$bank_index" $box]
    lassign $box llx lly urx ury
    lappend centres [list [expr {round(($llx + $urx) / 2.0 * $dbu)}] [expr {round(($lly + $ury) / 2.0 * $dbu)}]]
    incr bank_index
  }
  set inst [$block findInst $partition]
  if {$inst eq "NULL"} { error "banks: no partition $partition" }
  set count 0
  foreach pin [$inst getITerms] {
    if {![string match $pattern [[$pin getMTerm] getName]]} { continue }
    set net [$pin getNet]
    if {$net eq "NULL"} { continue }
    set steps {}
    for {set step 0} {$step < [llength $groups]} {incr step} { lappend steps $step }
    if {[$pin isInputSignal]} {
      set loads [list $pin]
      set ports {}
    } else {
      set loads [lsearch -all -inline -not [$net getITerms] $pin]
      set ports [$net getBTerms]
      set steps [lreverse $steps]
    }
    set current $net
    foreach step $steps {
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
    foreach port $ports {
      $port disconnect
      $port connect $current
    }
    if {$wiring eq "bare"} {
      foreach bank_net [concat [list $net] [lmap step $steps {[[$block findInst "[[lindex $groups $step] getName]_$count"] findITerm Y] getNet}]] {
        $bank_net setDoNotTouch 1
      }
    }
    incr count
  }
  if {$count == 0} { error "banks: no pin of $partition matches $pattern" }
  puts "banks: $count nets of $partition $pattern through [llength $groups] banks"
}
