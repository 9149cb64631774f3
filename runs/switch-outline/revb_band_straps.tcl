# Rev B with eight of the ten M5 strap pairs cut out of the crossbar band
source [file dirname [info script]]/../../flow/settings/mrn_switch_revb.tcl

# Power grid
# Two pairs still cross the band, so that each supply stays in one piece.
set pdn(band_half_height) 10.2
set pdn(band_kept_straps) {{19.0 19.7} {35.2 35.9}}
set level_steps(pdn) [file dirname [info script]]/band_straps.tcl
set level_steps(global_place) [file dirname [info script]]/band_straps.tcl
