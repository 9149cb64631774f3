# Scan chains stitched by location, after a first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a flop: back through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL"} { set input $term; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops by clock root, at any size that placement gave them
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} { error "scan: no clock port behind [$inst getName]" }
  dict lappend domains $root $inst
}
set total 0
dict for {root flops} $domains { incr total [llength $flops] }
puts "scan: $total flops on [dict size $domains] clocks"
if {[dict size $domains] > $scan(chains)} { error "scan: more clocks than chains" }

# Chains shared out by flop count, at least one a clock
set shares [dict create]
set left $scan(chains)
set roots [lsort [dict keys $domains]]
if {[info exists scan(clock_order)]} {
  if {[lsort $scan(clock_order)] ne $roots} { error "scan: clock order $scan(clock_order) against clocks $roots" }
  set roots $scan(clock_order)
}
foreach root $roots {
  set count [expr {max(1, round(double($scan(chains)) * [llength [dict get $domains $root]] / $total))}]
  dict set shares $root $count
}
set given 0
dict for {root count} $shares { incr given $count }
set largest [lindex [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}}}} $roots] end]
dict incr shares $largest [expr {$scan(chains) - $given}]

# Serpentine order in bands of ten rows, cut into equal runs
set band [expr {10 * 0.27 * $dbu}]
set first_chain [expr {[info exists scan(first_chain)] ? $scan(first_chain) : 0}]
set chain $first_chain
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach root $roots {
  set keyed {}
  foreach flop [dict get $domains $root] {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? 100000000 - $x : $x}]
    lappend keyed [list [expr {wide($row) * 1000000000 + $along}] $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  level_step scan_order
  set runs [dict get $shares $root]
  set length [expr {int(ceil(double([llength $ordered]) / $runs))}]
  for {set run 0} {$run < $runs} {incr run} {
    set flops [lrange $ordered [expr {$run * $length}] [expr {($run + 1) * $length - 1}]]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The scan output gets a buffer of its own in place of the tied one
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term eq "NULL"} { error "scan: no port scan_out\[$chain\]" }
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        foreach term [$old_net getITerms] {
          set driver [$term getInst]
          if {[$term isOutputSignal] && [llength [$old_net getITerms]] == 1} {
            set tie_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
              odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
              odb::dbNet_destroy $tie_net
            }
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $root with [llength $flops] flops"
    incr chain
  }
}
if {$chain - $first_chain != $scan(chains)} { error "scan: $chain chains made, $scan(chains) asked" }
