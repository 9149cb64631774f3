# Rev B in the 55.188 um outline, M1 kept 1.08 um inside the band, and the via
# stacks from the rails to the M5 straps one cut wide, so that they take fewer
# M3 tracks
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Power grid
set pdn(connects) {{M1 M2 {}} {M2 M5 {} {-max_columns 1}} {M5 M6 {}}}
