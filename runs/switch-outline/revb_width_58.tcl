# Rev B at the width where the crossbar cut is used as much as in Rev A
source [file dirname [info script]]/../../flow/settings/mrn_switch_revb.tcl

# Floorplan
# Die 58.32 um wide, 2.9% less area than Rev A
set floorplan(core_size) {57.24 120.96}
