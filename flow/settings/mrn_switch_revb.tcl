# Rev B switch: Rev A's settings in a narrower outline
source [file dirname [info script]]/mrn_switch.tcl

# Floorplan
# The height stays, so each face still spans both tile windows at the Rev A pin
# heights. About 2,420 nets cross the midline, 2,304 of them flit bits that must,
# and they need about the share of M3 and M5 tracks that Rev A gives them. At
# 55.188 um (8.1% less area) they take 94% and the rows beside the band never
# routed, with M1 given to them inside the band as well; 58.32 um (7,117 um2,
# 2.9% less) routes clean (records switch-revb-1 and switch-revb-2).
set floorplan(core_size) {57.24 120.96}

# Placement
# In the narrower outline the timing-driven placement left 827 port buffers more
# than 10 um from their pins, one of them 90 um, which gave that input 22 fF in
# the switch's view and broke the slew limit at the Rev B top (in2_flit[366]).
# After the electrical repair each such buffer moves beside its pin.
set place(port_buffer_reach) 10.0
set level_steps(repair_design) [file dirname [info script]]/../port_buffer_pins.tcl
