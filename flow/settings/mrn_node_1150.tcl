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
# 19 ps after the tiles at SS). Links 0 and 1 reached tile 1 12.3 ps after its
# mean at FF, so the west group's clock gates wait one more padding buffer. The
# east group's gates, behind which branches 2 and 3 take the tiles' branch
# outputs, wait one less; its other registers, which send acks and credits to
# tiles 2 and 3, keep Rev A's padding, since with three less those came 16.4 ps
# before the tiles' mean at FF. The north group's registers, which send the
# ranges to the tiles and take their errors, are clocked one buffer earlier
# (record grade-budgets-1).
set cts(switch_stages) 9
set cts(group_feeds) {
  west  {west 3 6}
  link3 {root 2 8}
  south {west 0 4}
  east  {east 2 8}
  north {root 8 9}
  apb   {apb 0 4}
}

# Routing
# The flat check counts port hold from the mean over every register of the
# node, the partitions' own included, which lies later than the top's own: with
# a 6 ps margin up3_ack_valid missed by 5.5 ps, and with 12 br0_flit[413] by
# 1.5 ps.
set route(hold_margin) 15

# Port stages of the long links
# A tile closes its link inputs only where they arrive within 75% of the cycle
# (tile budget upstream_in). From stages beside the west pins link 2 reached
# tile 2 622 ps and link 3 tile 3 694 ps after the tiles' mean at SS, while the
# wire from the pins to each stage used little of the 454 ps that the 387 ps
# input budget leaves. The two stages therefore stand along their runs, link
# 2's in the east half of the south strip and link 3's in the lane's first
# third, with banks of their own from the pins and Rev A's banks from there on.
# Link 3's stage closes where the gate enable from up3_valid still meets the
# stage's early clock gate: 40 um further east it missed by 53 ps.
set port_regions [lmap entry $port_regions {
  switch -- [lindex $entry 0] {
    u_up2 { list u_up2 [expr {$centre_x + 40.0}] 10.26 [expr {$centre_x + 100.0}] $channel(south) }
    u_up3 { list u_up3 [expr {$channel(west) + $third - 60.0}] $upper_top [expr {$channel(west) + $third}] $lane_top }
    default { set entry }
  }
}]
set link_banks [list \
  [list u_tile2 up_* repeated \
    [list $east_x 0.54 [expr {$node_w - 0.54}] $channel(south)]] \
  [list u_tile3 up_* repeated \
    [list [expr {$east_x - $third - 30.0}] $upper_top [expr {$east_x - $third + 30.0}] $lane_top] \
    [list $east_x $upper_top [expr {$node_w - 0.54}] $lane_top]] \
  [lindex $link_banks 2] \
]

# Banks from the pins to those stages: link 2's in the south strip's west half,
# link 3's at the lane's west corner and just past it
set port_banks [list \
  [list {up2_*} \
    [list [expr {$channel(west) + 60.0}] 10.26 [expr {$channel(west) + 120.0}] $channel(south)]] \
  [list {up3_*} \
    [list 0.54 $upper_top $channel(west) $lane_top] \
    [list [expr {$channel(west) + 15.0}] $upper_top [expr {$channel(west) + 35.0}] $lane_top]] \
]
set level_steps(global_place) [file dirname [info script]]/../node/port_banks.tcl
