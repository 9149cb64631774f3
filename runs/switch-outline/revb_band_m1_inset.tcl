# Rev B in the 55.188 um outline with M1 inside the band, 1.08 um clear of its edges
source [file dirname [info script]]/revb_band_m1.tcl

# Routing
# The crossing nets change from M1 to M3 and M5 inside the band, where no cell
# pins or rails need M2 and M3, and not in the gcells over the first rows
set route(signal_min_layer_inset) 1.08
