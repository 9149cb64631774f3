# Switch partition budgets in the 1.15 GHz grade: group {earliest ps, latest share}
#
# Set from the grade's flat prototype (record grade-budgets-1) as the tile's
# are. The grants reach the tiles' pop logic up to 500 ps after the switch's
# mean at SS, the crossbar outputs must hold until 17 ps after it, and the
# scan pins carry the top's repeaters from the north pins.
array set budget {
  tiles_in  {20 0.40}
  flits_in  {17 0.40}
  grant_out {0 0.59}
  tiles_out {-23 0.50}
  reset_in  {16 0.60}
  scan_in   {0 0.60}
  scan_out  {0 0.60}
}
