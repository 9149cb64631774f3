# Electrical repair: slew, capacitance, fanout and long wires
source [file dirname [info script]]/common.tcl
load_stage 4_global_place

estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_R/L
level_step repair_design

save_stage 5_repair_design
report_stage 5_repair_design
