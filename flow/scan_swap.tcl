# Scan swap: every plain flop becomes a scan flop with its enable on scan_en
source [file dirname [info script]]/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan(scan_flop)]
if {$scan_master eq "NULL"} { error "scan: no master $scan(scan_flop)" }

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} { error "scan: the design has no scan_en port" }
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Each flop is rebuilt under its own name, since the scan master has more pins
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $scan(flop_pattern) [$master getName]]} { continue }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "scan: $name ([$master getName]) has no pin $pin" }
    dict set nets $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setLocation {*}$location
  $flop setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped to $scan(scan_flop)"
if {$swapped == 0} { error "scan: no flop matched $scan(flop_pattern)" }

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]] || [string match DHL* [$master getName]]} { incr plain }
}
if {$plain > 0} { error "scan: $plain flops are left without scan" }

save_stage 2_scan
report_stage 2_scan
