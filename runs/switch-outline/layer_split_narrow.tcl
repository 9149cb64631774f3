# Layer-split pins in the Rev B outline
source [file dirname [info script]]/layer_split.tcl
set floorplan(core_size) {54.108 120.96}
