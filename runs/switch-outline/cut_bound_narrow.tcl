# The cut-bound outline 8% narrower, as Rev B narrows Rev A
source [file dirname [info script]]/cut_bound.tcl

# Floorplan
# The die is 50.814 um wide, so the north-south wires need about 96% of the M3
# and M5 tracks.
set floorplan(core_size) {49.734 75.06}
