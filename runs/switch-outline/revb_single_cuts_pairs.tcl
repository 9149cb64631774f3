# As revb_single_cuts, with the two M5 straps of each pair at the least spacing
source [file dirname [info script]]/revb_single_cuts.tcl

# Power grid
set pdn(straps) {
  {M5 0.12 0.024 5.4 2.5}
  {M6 0.288 0.096 5.4 0.513}
}
