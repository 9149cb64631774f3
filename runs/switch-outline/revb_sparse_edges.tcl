# Rev B with the rows beside the crossbar band at 15% density
source [file dirname [info script]]/../../flow/settings/mrn_switch_revb.tcl

# Placement
# Half band, strip height and density in percent
set place(band_edge_strips) {10.2 5.4 15}
set level_steps(global_place) [file dirname [info script]]/band_edge_rows.tcl
set level_steps(repair_design) [file dirname [info script]]/band_edge_rows.tcl
