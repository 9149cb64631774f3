# Top level, 1.15 GHz grade: Rev A's outline, pins, grid and settings at 869 ps,
# around the grade's own partitions
source [file dirname [info script]]/mrn_node.tcl

# Hardened partitions of the grade, whose views carry the same module names as
# Rev A's, so they are named by folder
set partition_folder(mrn_tile) $partition_dir/mrn_tile_1150
set partition_folder(mrn_switch) $partition_dir/mrn_switch_1150
set partition_lefs {}
set partition_libs {}
foreach partition $partitions {
  lappend partition_lefs $partition_folder($partition)/views/$partition.lef
  foreach corner [dict keys $timing_corners] {
    dict lappend partition_libs $corner $partition_folder($partition)/views/${partition}_$corner.lib
  }
}

# Clock tree
# In the grade's prototype the switch's registers were clocked 23.2 ps (SS) and
# 28.6 ps (FF) ahead of the tiles' mean, so its crossbar outputs reached the
# tiles 8.4 ps after their mean at FF. Its column takes nine stages (ten put it
# 19 ps after the tiles at SS). The port stages keep Rev A's groups, since each
# change of their padding that the budgets asked for put some port registers
# outside sign-off's window of 43.45 ps around the mean (record grade-budgets-1).
set cts(switch_stages) 9

# Routing
# The flat check counts port hold from the mean over every register of the
# node, the partitions' own included, which lies later than the top's own: with
# a 6 ps margin up3_ack_valid missed by 5.5 ps, and with 12 br0_flit[413] by
# 1.5 ps. A margin of 20 moved the top's mean so that link 3's flit registers
# left sign-off's window, and cost 16 ps of setup at the branch acks' inputs.
set route(hold_margin) 15
