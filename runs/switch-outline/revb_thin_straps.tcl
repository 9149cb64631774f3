# Rev B in the 55.188 um outline, M1 kept 1.08 um inside the band, and M5 straps
# of the narrowest width, so that they and their via stacks take fewer tracks
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Power grid
set pdn(straps) {
  {M5 0.024 0.072 5.4 2.5}
  {M6 0.288 0.096 5.4 0.513}
}
