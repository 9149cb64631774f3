# Port tile interfaces, as shares of the clock period
#
# Every tile output is registered, so an output needs only clock-to-output and a
# buffer inside the tile, and the receiver gets the larger share of the cycle.

# Drivers and loads
# Timing views for the top are written with sdc_views set, because the top's own
# cells already drive these pins and a driver here would be counted twice.
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Earliest input arrival
# Every data input comes from a register of the top or of the switch, or from the
# node's scan pins through the top's repeaters, so it changes no sooner than a
# clock-to-output and some wire after the edge. In the routed node of release-1.0 at FF
# the earliest reached the tile 51 ps after the tile's mean clock arrival (up_flit, from
# the top's port stage), and the hold budget of 28 ps was set from that. With the tile's
# later registers of release-1.4 the earliest link bit comes 10.6 ps after that mean at
# tile 1, so the top no longer meets this budget on links 0 and 1; the flat hold check
# times those paths through the tile. It is held in ps, not as a share, because the
# shift mode's period would scale it.
set input_min 28

# Upstream link from the top's port stage, across up to 450 um of repeated wire
set upstream_in [get_ports {up_valid up_flit*}]
set_input_delay {*}$core -max [expr {0.60 * $period}] $upstream_in
set_input_delay {*}$core -min $input_min $upstream_in

# Upstream credit and merged ack, back to the top's port stage
set upstream_out [get_ports {up_credit up_ack_valid up_ack_tag*}]
set_output_delay {*}$core -max [expr {0.60 * $period}] $upstream_out
set_output_delay {*}$core -min 0 $upstream_out

# Branch acks from the top's branch stages, registered on entry
set acks_in [get_ports {ack_valid* ack_tag*}]
set_input_delay {*}$core -max [expr {0.60 * $period}] $acks_in
set_input_delay {*}$core -min $input_min $acks_in

# Branch output toward the top's branch stage
set branch_out [get_ports {br_valid br_flit* err*}]
set_output_delay {*}$core -max [expr {0.60 * $period}] $branch_out
set_output_delay {*}$core -min 0 $branch_out

# Branch credit from the top, registered on entry
set branch_in [get_ports br_credit]
set_input_delay {*}$core -max [expr {0.60 * $period}] $branch_in
set_input_delay {*}$core -min $input_min $branch_in

# Reset from the top's reset tree and the static configuration
set config_in [get_ports {rst_n tile_id* range_lo* range_hi*}]
set_input_delay {*}$core -max [expr {0.60 * $period}] $config_in
set_input_delay {*}$core -min $input_min $config_in

# Target queue entries, popped flit and FIFO credit, toward the abutting switch
set switch_out [get_ports {tq_valid tq_targets* sw_flit* fifo_credit}]
set_output_delay {*}$core -max [expr {0.50 * $period}] $switch_out
set_output_delay {*}$core -min 0 $switch_out

# Grant straight from the switch's register; the tile pops its buffer with it in the same cycle
set grant_in [get_ports grant]
set_input_delay {*}$core -max [expr {0.30 * $period}] $grant_in
set_input_delay {*}$core -min $input_min $grant_in

# Crossbar output from the switch's register, into the FIFO input register
set crossbar_in [get_ports {xb_valid xb_flit*}]
set_input_delay {*}$core -max [expr {0.50 * $period}] $crossbar_in
set_input_delay {*}$core -min $input_min $crossbar_in

# Scan chains, reached from the north pins through the top
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min $input_min [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
