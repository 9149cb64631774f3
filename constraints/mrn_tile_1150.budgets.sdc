# Port tile budgets in the 1.15 GHz grade: group {earliest ps, latest share}
#
# Set from the grade's flat prototype (record grade-budgets-1): each group's
# worst over the four tiles at SS and FF, with 6 ps of hold and 10 ps of setup
# margin for the top (scripts/grade_budgets.py), and where the tile's own paths
# bound it, its own slack. The link inputs take 14 ps, under which the tile
# needs hold buffers on every bit once its input register is clocked within
# sign-off's window, and 75%, to which that register reaches. The ranges, the error outputs, the acks to the port stages and the
# scan pins are the long wires between the north band and the tiles.
array set budget {
  upstream_valid {8 0.60}
  upstream_in  {14 0.75}
  upstream_out {-2 0.74}
  acks_in      {20 0.78}
  branch_out   {-31 0.66}
  error_out    {-13 0.74}
  branch_in    {11 0.60}
  tile_config  {28 0.68}
  config_in    {28 0.75}
  switch_out   {-16 0.54}
  grant_in     {28 0.40}
  crossbar_in  {16 0.58}
  scan_in      {28 0.75}
  scan_out     {0 0.76}
}
