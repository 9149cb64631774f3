# As revb_single_cuts, with the stacks' M3 on the routing tracks
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Power grid
set pdn(connects) {{M1 M2 {}} {M2 M5 {} {-max_columns 1 -ongrid M3}} {M5 M6 {}}}
