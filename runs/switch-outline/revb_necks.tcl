# Rev B in the 55.188 um outline, M1 kept 1.08 um inside the band, and the M5
# straps of the least width within 21 um of the midline
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Power grid
set pdn(neck_reach) 21.0
set level_steps(pdn_built) [file dirname [info script]]/../../flow/strap_necks.tcl
