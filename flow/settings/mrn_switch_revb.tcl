# Rev B switch: Rev A's settings in an outline 8% smaller in area
source [file dirname [info script]]/mrn_switch.tcl

# Floorplan
# The height stays, so each face still spans both tile windows at the Rev A pin
# heights. The width drops from 60.048 to 55.188 um (6,735 um2 against 7,328, 8.1%
# less). The 2,419 nets across the midline then take about 94% of the M3 and M5
# tracks, against 86% in Rev A, and the rows beside the band do not route at that
# share (record switch-revb-1).
set floorplan(core_size) {54.108 120.96}
