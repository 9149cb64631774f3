# Repeaters freed from the regions, then setup repair by sizing

# Placement and slew repair give a new repeater the region of the cell that
# drives it, so the legalizer would drag repeaters on the links back into the
# port-stage regions or overfill a bank. Only the bank buffers stay bound.
set freed 0
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    if {![$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $group removeInst $inst
      incr freed
    }
  }
}
puts "repair: $freed repeaters freed from the regions"

# Slew repair leaves the long links with small repeaters. New buffers are left
# out here, because repair would place them on the straight line between the
# pins, over a partition, and the legalizer would then carry them far off.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_gate_cloning
