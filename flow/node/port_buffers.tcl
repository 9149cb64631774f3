# Port buffers where repair left none
# Hold repair buffers most link inputs, and the port stages' flops drive most
# outputs through an inverter. A port whose net still meets logic, several
# cells or a partition beside a cell gets a buffer beside its pin, kept from
# later repairs so that setup repair cannot take it out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster $route(port_buffer_cell)]
if {$port_master eq "NULL"} { error "port buffers: no master $route(port_buffer_cell)" }

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Region group at a place, so that the legalizer keeps the buffer there
proc region_at {x y} {
  global block
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} { continue }
  if {[llength [$net getBTerms]] != 1} { continue }
  set cells {}
  set blocks 0
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} { incr blocks } else { lappend cells $term }
  }
  if {[llength $cells] == 0} { continue }
  if {[llength $cells] == 1 && $blocks == 0 && [buffer_like [[lindex $cells 0] getInst]]} { continue }

  if {[$net isDoNotTouch]} {
    puts "port buffers: [$bterm getName] is on a net kept from repairs, left as it is"
    continue
  }

  # The port keeps its net, and the cells move to a new one behind the buffer
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  # Beside the pin, inside the core
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group [region_at $x $y]
  if {$group ne "NULL"} { $group addInst $buffer }
  $buffer setDoNotTouch 1
  incr added
}
puts "port buffers: $added ports buffered"
