# Electrical repair: slew, capacitance, fanout and long wires
source [file dirname [info script]]/common.tcl
load_stage 4_global_place

# Every switching port gets a buffer of its own. The buffers are kept from
# later repairs, which would otherwise remove some of them for setup.
if {[info exists repair(buffer_ports)] && $repair(buffer_ports)} {
  set block [ord::get_db_block]
  set existing [dict create]
  foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
  buffer_ports -inputs -outputs
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

# The scan enable is held by case analysis in the functional mode, where the
# timer sees no slew on it, so its case is lifted while its tree is built.
set free_ports [expr {[info exists repair(case_free_ports)] ? $repair(case_free_ports) : {}}]
foreach port $free_ports { unset_case_analysis [get_ports $port] }
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
foreach port $free_ports { set_case_analysis 0 [get_ports $port] }
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_R/L
level_step repair_design

save_stage 5_repair_design
report_stage 5_repair_design
