# Top level settings by stage

# Libraries
set vt_flavours {RVT LVT SLVT}
set timing_corners {slow SS fast FF}
set macros {}
# The weak xp cells stay out, and so do the two smallest HB delay cells: each
# link input needs about 47 ps of hold delay at FF against its port stage's
# derated clock, which the smaller cells gave in two or three cells a bit
# (record top-buffers-1). With HB3xp67 barred as well, a Rev A top's last
# repair left 151 route markers.
set dont_use {*x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7*
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* HB1xp67_ASAP7* HB2xp67_ASAP7*}

# Revision
# Rev B gives the north neighbour a strip off the north edge and takes a smaller
# switch. Tiles, west, south and east pins stay where Rev A has them.
if {![info exists revision]} { set revision A }

# Hardened partitions, read from the views that their own flow writes
# Rev B takes Rev A's tile and its own switch.
set partitions {mrn_tile mrn_switch}
set partition_dir [expr {[info exists ::env(FLOW_PARTITION_VIEWS)] ? $::env(FLOW_PARTITION_VIEWS) : "build/flow"}]
set partition_folder(mrn_tile) $partition_dir/mrn_tile
set partition_folder(mrn_switch) $partition_dir/mrn_switch
if {$revision eq "B"} {
  set partition_folder(mrn_switch) $partition_dir/mrn_switch_revb
}
set partition_lefs {}
set partition_libs {}
foreach partition $partitions {
  lappend partition_lefs $partition_folder($partition)/views/$partition.lef
  foreach corner [dict keys $timing_corners] {
    dict lappend partition_libs $corner $partition_folder($partition)/views/${partition}_$corner.lib
  }
}

# Partition outlines
# The floorplan step stops when a view differs from these. Rev B's switch keeps
# the Rev A height, so both faces still span the tiles' windows, and is narrower.
set partition_size(mrn_tile) {115.074 100.44}
set partition_size(mrn_switch) {60.048 122.04}
set rev_a_switch_w [lindex $partition_size(mrn_switch) 0]
if {$revision eq "B"} {
  set partition_size(mrn_switch) {55.188 122.04}
}

# Regions around the partitions
# A 577-bit link needs about 530 tracks of M4 and M6 at 75% use, which 74 rows
# (19.98 um) give. The strips and the mid channel carry one link a stretch at
# that width. A horizontal channel that also holds cells loses M2 to them and
# tracks to their vias: the south strip holds two branch stages under link 2 and
# is 100 rows, and link 3's lane holds its repeater banks and is 90. The gaps
# beside the switch are plain channels. Rev B's strip is 6% of the Rev A height,
# rounded up to an even number of rows, and leaves link 3's lane.
set channel(west) 19.98
set channel(east) 19.98
set channel(south) 27.0
set channel(mid) 19.98
set channel(gap) 6.048
set channel(lane) 24.3
lassign $partition_size(mrn_tile) tile_w tile_h
lassign $partition_size(mrn_switch) switch_w switch_h
# The halo is half the Rev A gap, so the gaps beside the Rev A switch hold no rows
# and carry only the straight wires between the tiles' and the switch's faces.
# The narrower Rev B switch stays centred, so the gaps beside it widen, and the
# rows left in them are taken out after the taps (flow/node/gaps.tcl).
set floorplan(macro_halo) [expr {$channel(gap) / 2.0}]
set channel(gap) [expr {$channel(gap) + ($rev_a_switch_w - $switch_w) / 2.0}]
set rev_b_height [expr {$channel(south) + 2 * $tile_h + $channel(mid) + $channel(lane)}]
set channel(rev_b_strip) [expr {0.54 * ceil(0.06 * $rev_b_height / 0.94 / 0.54)}]
set channel(north) [expr {$channel(lane) + $channel(rev_b_strip)}]
if {$revision eq "B"} {
  set channel(north) $channel(lane)
}

# Floorplan
set node_w [expr {$channel(west) + 2 * $tile_w + 2 * $channel(gap) + $switch_w + $channel(east)}]
set node_h [expr {$channel(south) + 2 * $tile_h + $channel(mid) + $channel(north)}]
set floorplan(core_space) 0.54
# The floorplan rounds the core up to whole sites and rows, so a hair is taken
# off to keep a sum of exact sizes from gaining a site.
set floorplan(core_size) [list [expr {$node_w - 2 * $floorplan(core_space) - 0.001}] [expr {$node_h - 2 * $floorplan(core_space) - 0.001}]]
set floorplan(max_layer) M7

# Partition places: column, row and orientation
# Tiles sit at the corners of a 2x2 grid with their inner corners toward the
# switch, which is centred on the mid channel.
set floorplan(partitions) {
  u_tile0  west   lower  R0
  u_tile1  west   upper  MX
  u_tile2  east   lower  MY
  u_tile3  east   upper  R180
  u_switch centre middle R0
}

# Pins
# West and east windows face the tiles' own link windows, which lie 0.5 to 25 um
# (branch) and 25.5 to 50 um (upstream) from each tile's inner corner. Link 3
# enters just above link 1, and every west and east pin stays under 80% of the
# Rev A height. North pins keep their x in Rev B.
set lower_top [expr {$channel(south) + $tile_h}]
set upper_bottom [expr {$lower_top + $channel(mid)}]
set centre_x [expr {$node_w / 2.0}]
set pin_groups [list \
  [list left 0.6 25.0 {up2_valid up2_credit up2_ack_valid up2_ack_tag[*] up2_flit[*]}] \
  [list left [expr {$lower_top - 25.5}] [expr {$lower_top - 50.0}] {up0_valid up0_credit up0_ack_valid up0_ack_tag[*] up0_flit[*]}] \
  [list left [expr {$upper_bottom + 25.5}] [expr {$upper_bottom + 50.0}] {up1_valid up1_credit up1_ack_valid up1_ack_tag[*] up1_flit[*]}] \
  [list left [expr {$upper_bottom + 50.5}] [expr {$upper_bottom + 75.0}] {up3_valid up3_credit up3_ack_valid up3_ack_tag[*] up3_flit[*]}] \
  [list bottom 0.6 25.0 {br0_valid br0_credit br0_ack_valid br0_ack_port[*] br0_ack_tag[*] br0_flit[*]}] \
  [list bottom [expr {$channel(west) + 37.5}] [expr {$channel(west) + 92.5}] {br1_valid br1_credit br1_ack_valid br1_ack_port[*] br1_ack_tag[*] br1_flit[*]}] \
  [list right [expr {$lower_top - 0.5}] [expr {$lower_top - 25.0}] {br2_valid br2_credit br2_ack_valid br2_ack_port[*] br2_ack_tag[*] br2_flit[*]}] \
  [list right [expr {$upper_bottom + 0.5}] [expr {$upper_bottom + 25.0}] {br3_valid br3_credit br3_ack_valid br3_ack_port[*] br3_ack_tag[*] br3_flit[*]}] \
  [list top [expr {$centre_x - 60.0}] [expr {$centre_x - 8.0}] {scan_en scan_in[*] scan_out[*]}] \
  [list top [expr {$centre_x - 0.5}] [expr {$centre_x + 2.0}] {core_clk}] \
  [list top [expr {$centre_x + 8.0}] [expr {$centre_x + 80.0}] {core_rst_n apb_rst_n apb_clk apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}] \
]
set pin_layers(horizontal) {M4 M6}
set pin_layers(vertical) {M5 M7}

# Power grid
# Over a partition only M7 is free, so the M7 straps cross the partitions and
# meet their M6 pins. In the top's own regions the rails climb through M5 and M6
# straps every 5.4 um, which leave most of M5 and M6 to the link runs. With M6
# at 10.8 um, branch 1's repeater bank in the west strip dropped 1.36% on VSS. At a 10.8 um M5 pitch the cells midway between two straps
# in the west strip dropped 1.37% on VDD, over the rails alone. The rows of each
# strip end 3.024 um short of the tiles, inside the partitions' halo, so an M5
# strap there meets no rail and the cells beside the tiles' outer faces were fed
# from one side over 4.9 um of rail (1.28% at branch 1's bank). Each strip
# therefore gets M5 pairs at both ends of its rows: four at 5.35 um in the west
# strip, and from 25.2 um on a 5.36 um pitch that ends at both edges of the
# east strip's rows.
# The drop analysis draws a partition's whole current from the point of each of
# its M6 supply pins that lies at the partition's centre, and the M6 between
# that point and the nearest M7 strap then sets the drop. The tile columns'
# centres lie 187.206 um apart and the switch's halfway between, so an M7 pitch
# of 10.4 um puts a VSS and VDD pair 0.32 um either side of every partition's
# centre, and a second pair per column, VDD and VSS the other way round, 1.04 um
# out, gives each rail a second path. The grid builder drops a strap that comes
# nearer than about 0.15 um to one of another pattern. Each M6 and M7 crossing takes as many cuts
# as the cut spacing rule allows.
set pdn(rail_layers) {M1 M2}
lassign $partition_size(mrn_tile) tile_w
set partition_centre [expr {$channel(west) + $tile_w / 2.0}]
set pdn(m7_pitch) 10.4
set pdn(straps) [list \
  {M5 0.12 0.072 5.35 0.08 4 GROUND} \
  {M5 0.12 0.072 5.36 24.66 60 GROUND} \
  {M6 0.288 0.096 5.4 2.0} \
  [list M7 0.544 0.096 $pdn(m7_pitch) [expr {fmod($partition_centre - 0.32 - 0.54, $pdn(m7_pitch))}]] \
  [list M7 0.544 1.536 [expr {9 * $pdn(m7_pitch)}] [expr {$partition_centre - 1.04 - 0.54}] 3 POWER] \
]
set pdn(pin_layer) M7
set pdn(connects) {{M1 M2 {}} {M2 M5 {}} {M5 M6 {}} {M6 M7 {0.078 0.08}}}
set pdn(macro_connects) {}
set pdn(partition_connects) {{M6 M7 {0.078 0.08}}}
# The M5 straps that fall within the narrower Rev B switch's halo come out, since
# the gaps hold no rows. Rev A keeps its grid as signed off.
if {$revision eq "B"} {
  set level_steps(pdn_built) [file dirname [info script]]/../node/gap_straps.tcl
}

# Scan
# The top's own chains are 20 to 23, the APB clock's last.
set scan(chains) 4
set scan(first_chain) 20
set scan(clock_order) {core_clk apb_clk}
set scan(flop_pattern) DFFHQN*
set scan(scan_flop) SDFHx1_ASAP7_75t_R

# Placement
# Each port stage is held in a region beside its pins: instance prefix, then the
# region's corners. A stage keeps out of the lanes that links run along, since
# its flops' vias block the tracks that a passing link needs. Branch 0's stage
# sits in the south-west corner beside its pins, so that its outputs see only a
# clock-to-output delay and a short wire, and the long run down the west strip
# from tile 0's branch window ends at its registers. Link 2's wires pass over it
# from their west pins. Branch 1's sits in the bottom rows of the south strip,
# under link 2's lane and beside its pins. The APB block and the reset
# synchronizers take the part of the north band that Rev B gives away, above
# link 3's lane, and move into the centre column above the switch in Rev B.
set upper_top [expr {$upper_bottom + $tile_h}]
set lane_top [expr {$upper_top + $channel(lane)}]
set east_x [expr {$node_w - $channel(east)}]
set port_regions [list \
  [list u_up2 $channel(west) 0.54 [expr {$channel(west) + 34.0}] $channel(south)] \
  [list u_up0 0.54 [expr {$lower_top - 52.0}] $channel(west) [expr {$lower_top - 25.5}]] \
  [list u_up1 0.54 [expr {$upper_bottom + 25.5}] $channel(west) [expr {$upper_bottom + 50.25}]] \
  [list u_up3 0.54 [expr {$upper_bottom + 50.25}] $channel(west) [expr {$upper_bottom + 80.0}]] \
  [list u_br0 0.54 0.54 $channel(west) [expr {$channel(south) + 13.0}]] \
  [list u_br1 [expr {$channel(west) + 35.0}] 0.54 [expr {$channel(west) + 95.0}] 10.26] \
  [list u_br2 $east_x [expr {$lower_top - 30.0}] [expr {$node_w - 0.54}] [expr {$lower_top + 4.5}]] \
  [list u_br3 $east_x [expr {$upper_bottom - 4.5}] [expr {$node_w - 0.54}] [expr {$upper_bottom + 30.0}]] \
]
if {$revision eq "B"} {
  set switch_top [expr {$channel(south) + $tile_h + $channel(mid) / 2.0 + $switch_h / 2.0}]
  lappend port_regions [list {u_apb u_regs u_reset} [expr {$centre_x - $switch_w / 2.0}] $switch_top [expr {$centre_x + $switch_w / 2.0}] $upper_top]
} else {
  lappend port_regions [list {u_apb u_regs u_reset} [expr {$centre_x - 60.0}] $lane_top [expr {$centre_x + 60.0}] [expr {$node_h - 0.54}]]
}

# Repeater banks
# A link whose channel turns a corner gets a bank of buffers at each corner:
# partition, its pins, whether repair may add repeaters between the banks, then the
# banks from the port stage toward it. Link 2 turns at the south-east corner, link 3
# at both ends of its lane in the north band. Banks along the way keep each
# stretch of link 2 and link 3 near 110 um. Branch 1 leaves tile 1 through a bank
# beside its window, turns into the mid channel at a second one and drops over
# tile 0 on M7.
set link_bank_cell BUFx6f_ASAP7_75t_R
set third [expr {($node_w - $channel(west) - $channel(east)) / 3.0}]
set link_banks [list \
  [list u_tile2 up_* repeated \
    [list [expr {$centre_x - 30.0}] 10.26 [expr {$centre_x + 30.0}] $channel(south)] \
    [list $east_x 0.54 [expr {$node_w - 0.54}] $channel(south)]] \
  [list u_tile3 up_* repeated \
    [list 0.54 $upper_top $channel(west) $lane_top] \
    [list [expr {$channel(west) + $third - 30.0}] $upper_top [expr {$channel(west) + $third + 30.0}] $lane_top] \
    [list [expr {$east_x - $third - 30.0}] $upper_top [expr {$east_x - $third + 30.0}] $lane_top] \
    [list $east_x $upper_top [expr {$node_w - 0.54}] $lane_top]] \
  [list u_tile1 br_* bare \
    [list [expr {$channel(west) + 25.0}] $lower_top [expr {$channel(west) + 95.0}] $upper_bottom] \
    [list 0.54 $upper_bottom $channel(west) [expr {$upper_bottom + 25.0}]]] \
]
set place(density) 0.50

# Electrical repair
# The constraints hold scan_en at 0, where the timer sees no slew on its net.
# The layout stages leave it free, so that repair builds a tree to the port
# stages' scan enables and buffers the port.
set timing(case_free_ports) {scan_en}
set repair(slew_margin) 10
set repair(cap_margin) 10

# Clock tree
# core_clk runs on a trunk of our own: a root beside the pin, along link 3's lane
# to above the tiles' clock pins, down over the upper tiles to a hub in the mid
# channel, and a tap beside each partition's pin. The switch gets as many stages
# straight down the centre column. Each group of port stages hangs on a hub fed
# from the trunk through padding buffers, so that its registers are clocked as
# late as the partitions' own, and the tree builder builds only below the hubs.
set cts(wire_layer) M5
set cts(trunk_cell) BUFx12f_ASAP7_75t_L
set cts(root_y) [expr {$node_h - 4.0}]
set cts(tap_offset) 2.0
set cts(switch_stages) 7
set cts(port_groups) {
  west  {u_up0 u_up1}
  link3 {u_up3}
  south {u_up2 u_br0 u_br1}
  east  {u_br2 u_br3}
  north {u_regs u_reset}
}
set cts(padding_cell) BUFx4_ASAP7_75t_L
# group: trunk point, padding buffers ahead of its clock gates and of its other
# registers. Link 3's stage is fed from the root, a stage ahead of the other
# west stages, because its path to tile 3 is the longest on the die. The counts
# are set on global-route wires, which run the long trunk wires on M6 and M7
# faster than the placement estimate does, and checked on extracted wires.
# The south group's gates hang on the feed without a padding buffer: with one,
# branch 0's and 1's flit registers and link 2's came last of the node's
# registers at SS, up to 438.9 ps, and set its flat clock skew.
set cts(group_feeds) {
  west  {west 2 6}
  link3 {root 2 8}
  south {west 0 4}
  east  {east 3 8}
  north {root 8 10}
  apb   {apb 0 4}
}
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(max_skew) 20
set cts(cluster_size) 24
set cts(setup_margin) 10
# The placement estimate reads the trunk's long M6 and M7 wires slower than
# global route does, and hold repair at this stage left link 3's inputs 38 to 45
# ps over the margin at FF once routed. Hold is repaired at global route instead.
set cts(hold_repair) 0

# Routing
set route(signal_min_layer) M2
set route(clock_min_layer) M4
set route(adjustments) {{M2-M7 0.25}}
set route(setup_margin) 10
# The flat check counts the port budgets from the mean clock arrival over every
# register of the node, not the top's own, so an input port's hold reads a few ps
# apart flat from here (Rev B once missed by 1.5 ps at br1_ack_port[1] with a 2 ps
# margin).
set route(hold_margin) 6
# Each link input needs about 50 ps of hold delay at FF against the derated
# clock of its port stage, over 2,300 inputs, so hold repair may add about two
# cells each.
set route(hold_options) {-max_buffer_percent 60}
set route(hold_met_untouched) 1
# The routed repair times on the router's own extraction, which reads the top's
# long nets up to 27 ps faster than sign-off's. The last repair keeps both margins
# on the open extractor's parasitics, the ones that sign-off reads (record
# router-parasitics-1).
set level_steps(routed) [file dirname [info script]]/../node/hold_eco.tcl
set route(eco_rounds) 3
# The flat check counts the link budgets from the mean clock arrival over every
# register of the node. With release-1.3's tiles that lay before the top's own, and
# the links' hold read worse flat by 6.9 ps on Rev A and 20.6 ps on Rev B at FF
# (record router-parasitics-1). The tiles' registers now sit later behind their
# clock pin, and on the Rev B top repaired with the 20.6 ps offset the flat check
# read the link inputs 4 ps better than the top's own timing, so the last repair
# times the links from the top's own mean, as the rest of the flow does (record
# node-hold-1).
if {$revision eq "B"} {
  set route(eco_stack_box) 6.0
}
set route(detail_iterations) 64
# A buffer for each port still without one once hold repair has run. Before
# placement, a buffer on each of the 2,400 link ports crowded the west strip
# beyond what global route could carry.
set route(port_buffer_cell) BUFx4_ASAP7_75t_R

# Fill
set fill(cells) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Steps of the top's own
set level_steps(macros) [file dirname [info script]]/../node/partitions.tcl
set level_steps(taps) [file dirname [info script]]/../node/gaps.tcl
set level_steps(pdn) [file dirname [info script]]/../node/pdn.tcl
set level_steps(global_place) [file dirname [info script]]/../node/regions.tcl
set level_steps(scan_order) [file dirname [info script]]/../node/scan_order.tcl
set level_steps(repair_design) [file dirname [info script]]/../node/repair_timing.tcl
set level_steps(clock_tree) [file dirname [info script]]/../node/clock_trunk.tcl
set level_steps(route_repair) [file dirname [info script]]/../node/port_buffers.tcl
