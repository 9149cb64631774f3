# Rev B in the 55.188 um outline with M1 for signals inside the band
source [file dirname [info script]]/../../flow/settings/mrn_switch_revb.tcl

# Floorplan
# Die 55.188 um wide, 8.1% less area than Rev A
set floorplan(core_size) {54.108 120.96}

# Routing
# The band holds no rows, so its M1 carries no rails or pins, and its vertical
# tracks are given to the crossing nets beside those of M3 and M5
set route(signal_min_layer) M1
set route(adjustments) {{M1 0.25} {M2-M6 0.25}}
