# Rev B's ID as a functional ECO on the frozen, routed and filled Rev B top
#
# ID changes from 0x4D52_4E41 to 0x4D52_4E42, so only bits 0 and 1 of the
# register block's read data change, and with them the next state of
# u_regs.resp_q[0] and resp_q[1]. Bit 0 loses its ID term by rewiring a placed
# gate; bit 1 gains one through a single new AO21. Every cell of the frozen
# layout keeps its place, and only the nets whose pins change are routed again.
set ::clock_tree_built 1
source [file dirname [info script]]/../common.tcl
set start $::env(FLOW_ECO_START)
set start_spef $::env(FLOW_ECO_START_SPEF)
file mkdir $results/reports $results/logs

read_libraries [dict keys $timing_corners]
read_physical
read_db $start
read_constraints
read_routed_parasitics $start_spef
set block [ord::get_db_block]

# Worst slacks, and the slacks at the edited registers' data pins
proc eco_timing {label registers} {
  set figures [list setup_wns_ps [worst_slack -max] hold_wns_ps [worst_slack -min]]
  foreach register $registers {
    set pin [get_pins "[$register getName]/D"]
    set name [string map {\\ {}} [$register getName]]
    lappend figures "$name/D_setup_ps" [get_property $pin slack_max] "$name/D_hold_ps" [get_property $pin slack_min]
  }
  foreach {figure value} $figures {
    puts [format "eco: %s %s %.1f" $label $figure $value]
  }
  return $figures
}

# Objects by query
# A register by its RTL name; the layout's names escape the brackets and end in
# the mapped cell's kind
proc find_register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# A net that is 1 only at address 0: a tree of AND gates and buffers over the
# QN outputs of every address register, with no inverter, since QN is the
# complement of the address bit. The other decodes of the read mux invert some
# bits and fail this.
proc is_zero_decode {net address_registers} {
  set leaves [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set driver [net_driver $current]
    set master [[$driver getMaster] getName]
    if {[is_register $driver]} {
      if {[lsearch -exact $address_registers [$driver getName]] < 0} { return 0 }
      dict set leaves [$driver getName] 1
      continue
    }
    if {![string match AND* $master] && ![string match BUF* $master]} { return 0 }
    foreach iterm [input_pins $driver] { lappend nets [$iterm getNet] }
  }
  return [expr {[llength [dict keys $leaves]] == [llength $address_registers]}]
}

# Nets that a register's QN reaches through buffers and inverters, by polarity
# of the register's value: 1 for its value, 0 for its complement
proc register_polarities {register} {
  set polarity [dict create]
  set nets [list [list [pin_net $register QN] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net value
    if {[dict exists $polarity [$net getName]]} { continue }
    dict set polarity [$net getName] $value
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} { continue }
      if {[string match BUF* [$master getName]]} {
        lappend nets [list [pin_net [$iterm getInst] Y] $value]
      } elseif {[string match INV* [$master getName]]} {
        lappend nets [list [pin_net [$iterm getInst] Y] [expr {1 - $value}]]
      }
    }
  }
  return $polarity
}

set resp0 [find_register {u_regs.resp_q[0]}]
set resp1 [find_register {u_regs.resp_q[1]}]
set write_register [find_register u_regs.write_c]
set write_polarity [register_polarities $write_register]
set before [eco_timing before [list $resp0 $resp1]]
set address_registers [lmap bit {0 1 2 3 4 5 6 7 8 9} {[find_register "u_regs.addr_c\[$bit\]"] getName}]

# Bit 0: its read mux ANDs the AO21 that ORs the ID decode with the status term
# into not-write; that AO21's ID input takes write instead, which the AND turns
# into 0, so the term reads the status bit alone.
set mux0 [net_driver [pin_net $resp0 D]]
set id_gates {}
foreach iterm [input_pins $mux0] {
  set driver [net_driver [$iterm getNet]]
  if {[string match AO21* [[$driver getMaster] getName]]} { lappend id_gates [list $iterm $driver] }
}
if {[llength $id_gates] != 1} { error "eco: [llength $id_gates] AO21 gates feed the read mux of bit 0" }
lassign [lindex $id_gates 0] mux0_pin id_gate
set id_pin [$id_gate findITerm B]
set id_net [$id_pin getNet]
if {![is_zero_decode $id_net $address_registers]} {
  error "eco: [$id_net getName] is not the decode of address 0 from the address registers"
}
# The AND partner of the AO21 in the mux must be not-write
set mux0_pin_name [[$mux0_pin getMTerm] getName]
set partner_name [string map {1 2 2 1} $mux0_pin_name]
set not_write_net [pin_net $mux0 $partner_name]
if {![dict exists $write_polarity [$not_write_net getName]] || [dict get $write_polarity [$not_write_net getName]] != 0} {
  error "eco: [$mux0 getName]/$partner_name is not the complement of write_c"
}
set write_net ""
dict for {name value} $write_polarity {
  if {$value == 1} {
    set write_net [$block findNet $name]
    break
  }
}
if {$write_net eq ""} { error "eco: no net carries write_c in its own polarity" }
puts "eco: bit 0, [$id_gate getName] ([[$id_gate getMaster] getName]) B from [$id_net getName] to [$write_net getName]"
puts "eco: bit 1, new AO21 from [$id_net getName], [$not_write_net getName] and [[pin_net $resp1 D] getName] into [$resp1 getName]/D"

# Routing as the frozen flow set it
set_routing_layers -signal $route(signal_min_layer)-$floorplan(max_layer) -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach adjustment $route(adjustments) {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -start_incremental

# The edit
set d1_net [pin_net $resp1 D]
$id_pin disconnect
$id_pin connect $write_net
set new_net [odb::dbNet_create $block eco_id_resp_d1]
set new_gate [odb::dbInst_create $block [[ord::get_db] findMaster AO21x1_ASAP7_75t_R] eco_id_resp_bit1]
[$new_gate findITerm A1] connect $id_net
[$new_gate findITerm A2] connect $not_write_net
[$new_gate findITerm B] connect $d1_net
[$new_gate findITerm Y] connect $new_net
[$resp1 findITerm D] disconnect
[$resp1 findITerm D] connect $new_net
set touched [list $id_net $write_net $not_write_net $d1_net $new_net]

# The new gate goes beside the register it feeds. Fillers are taken out only
# around that register, every other cell is locked, and the fillers that the
# gate does not cover go back as they were.
set dbu [$block getDbUnitsPerMicron]
lassign [$resp1 getLocation] x y
set reach [expr {round($eco(filler_reach) * $dbu)}]
set fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] fx fy
  if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $fx $fy [$inst getOrient] [$inst getSourceType]]
    odb::dbInst_destroy $inst
  }
}
$new_gate setLocation $x $y
$new_gate setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $new_gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set gate_box [$new_gate getBBox]
set covered {}
foreach filler $fillers {
  lassign $filler name master fx fy orient source
  set width [[[ord::get_db] findMaster $master] getWidth]
  if {$fx + $width > [$gate_box xMin] && $fx < [$gate_box xMax] && $fy == [$gate_box yMin]} {
    lappend covered $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setSourceType $source
  $inst setLocation $fx $fy
  $inst setPlacementStatus PLACED
}
lassign [$new_gate getLocation] new_x new_y
puts [format "eco: [$new_gate getName] placed at (%.3f, %.3f) um, %.2f um from [$resp1 getName], over fillers %s" \
  [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] \
  [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] $covered]

# Only the touched nets lose their wires
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set drc_report $results/reports/eco.drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $route(signal_min_layer) -top_routing_layer $floorplan(max_layer) \
  -droute_end_iter $route(detail_iterations)
set markers 0
set drc_channel [open $drc_report]
while {[gets $drc_channel line] >= 0} {
  if {[string match "violation type*" $line]} { incr markers }
}
close $drc_channel
puts "eco: $markers route markers"
if {$markers > 0} { error "eco: the routed edit leaves $markers route markers ($drc_report)" }

# Fill the part of the covered fillers that the gate left free, then the final database
filler_placement $fill(cells)
global_connect
check_placement -verbose
save_stage 10_fill
write_def $results/final.def
write_verilog $results/10_fill.v
open_extract $results/final.def $results/10_fill.spef
read_routed_parasitics $results/10_fill.spef
set after [eco_timing after [list $resp0 $resp1]]
report_stage 10_fill
report_paths 10_fill
set out [open $results/reports/eco.rpt w]
foreach {figure value} $before { puts $out [format "before %s %.1f" $figure $value] }
foreach {figure value} $after { puts $out [format "after %s %.1f" $figure $value] }
puts $out "route_markers $markers"
puts $out "touched_nets [lmap net $touched {$net getName}]"
puts $out "rewired [$id_gate getName] [[$id_gate getMaster] getName] B"
puts $out "added [$new_gate getName] [[$new_gate getMaster] getName]"
puts $out "fillers_covered $covered"
close $out
