# As revb_thin_straps, with the two straps of each pair at the least spacing
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Power grid
set pdn(straps) {
  {M5 0.024 0.024 5.4 2.5}
  {M6 0.288 0.096 5.4 0.513}
}
