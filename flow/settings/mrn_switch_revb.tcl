# Rev B switch: Rev A's settings in a narrower outline
source [file dirname [info script]]/mrn_switch.tcl

# Floorplan
# The height stays, so each face still spans both tile windows at the Rev A pin
# heights, and the outline is 8.1% smaller through its width alone (55.188 um).
# About 2,420 nets cross the midline, 2,304 of them flit bits that must, and in
# the rows beside the band they have only M3 and M5, where the straps and their
# via stacks took about 145 of the 2,630 tracks (records switch-revb-1 to
# switch-revb-3).
set floorplan(core_size) {54.108 120.96}

# Power grid
# Within 21 um of the midline each M5 strap keeps only the track at its inner
# edge, with single-cut stacks from the rails, which frees about 85 tracks
# there. Farther out the straps keep their width, since the drop is largest at
# the faces.
set pdn(neck_reach) 21.0
# The port buffers at the faces lie 2.7 um of rail from the outer straps, and
# beside the necks they dropped most (0.61% on VSS in sign-off). A pair of
# straps of the least width 0.9 um inside each face feeds them.
set pdn(straps) {
  {M5 0.12 0.072 5.4 2.5}
  {M5 0.024 0.072 52.188 0.9 2}
  {M6 0.288 0.096 5.4 0.513}
}
set level_steps(pdn_built) [file dirname [info script]]/../strap_necks.tcl

# Placement
# In the narrower outline the timing-driven placement left 827 port buffers more
# than 10 um from their pins, one of them 90 um, which gave that input 22 fF in
# the switch's view and broke the slew limit at the Rev B top (in2_flit[366]).
# After the electrical repair each such buffer moves beside its pin.
set place(port_buffer_reach) 10.0
set level_steps(repair_design) [file dirname [info script]]/../port_buffer_pins.tcl

# Routing
# The band holds no rows, so its M1 carries no rails or pins and takes crossing
# nets beside M3 and M5. It is kept 1.08 um inside the band's edges, so that the
# layer changes lie in the band and not over the first rows.
set route(signal_min_layer) M1
set route(signal_min_layer_inset) 1.08
set route(adjustments) {{M1 0.25} {M2-M6 0.25}}
