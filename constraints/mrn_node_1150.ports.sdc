# Top-level pins and the APB crossing in the 1.15 GHz grade
#
# Rev A's pins (mrn_node.ports.sdc, which stays as signed off) with the grade's
# budgets. Each value that follows from the clock is computed from grade_period,
# the functional core period, which the mode's file sets. The link budgets are the
# node's port budgets, which keep Rev A's share of the cycle, and stay the same in
# both modes.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Upstream links, west edge
set upstream_in [get_ports {up?_valid up?_flit*}]
set_input_delay {*}$core -max [expr {round(0.445 * $grade_period)}] $upstream_in
set_input_delay {*}$core -min 0 $upstream_in
set upstream_out [get_ports {up?_credit up?_ack_valid up?_ack_tag*}]
set_output_delay {*}$core -max [expr {round(0.403 * $grade_period)}] $upstream_out
set_output_delay {*}$core -min 0 $upstream_out

# Branch links, south and east edges
set branch_out [get_ports {br?_valid br?_flit*}]
set_output_delay {*}$core -max [expr {round(0.498 * $grade_period)}] $branch_out
set_output_delay {*}$core -min 0 $branch_out
set branch_in [get_ports {br?_credit br?_ack_valid br?_ack_port* br?_ack_tag*}]
set_input_delay {*}$core -max [expr {round(0.498 * $grade_period)}] $branch_in
set_input_delay {*}$core -min 0 $branch_in

# APB, north edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 2000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 2000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan chains, north edge. Chains 0 to 22 hold core-clock flops only and chain 23
# holds the APB-side flops, since no chain mixes the two clocks.
# In the functional mode a partition's scan pins take half the cycle, so the node's
# scan ports, the top's repeaters between them and those pins must share the
# rest: the node's scan ports take scan_share of the cycle (Rev A: half, which
# with the partitions' half and the repeaters exceeded the cycle).
set scan_share 0.25
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set apb_scan_in [get_ports {scan_in[23]}]
set apb_scan_out [get_ports {scan_out[23]}]
set core_scan_in [delete_from_list $core_scan_in $apb_scan_in]
set core_scan_out [delete_from_list $core_scan_out $apb_scan_out]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# Raw resets
# Each reset pin goes only into the two-flop synchronizer of its own domain, so it
# is asynchronous. The bound of one receiving period keeps its wire short.
# Each reset pin is referred to its own clock only so that the timer counts the
# synchronizer's first flop as a timed endpoint; the bounds below replace its checks.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on an asynchronous pin; the synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports core_rst_n]
# Same for the APB reset, bounded by one APB period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check on an asynchronous pin; the synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports apb_rst_n]

# APB crossing
# The only paths between the clocks are the handshake's req, ack and core_ready,
# each into a synchronizer, and the held address, data, write flag and response,
# which stay still while req or ack is high. One core period bounds all of them,
# so the held words settle before the receiving side can see the synchronized
# handshake, which takes two of its own edges.
set crossing_bound $grade_period
# APB side into the core, bounded as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Core side into the APB side, bounded as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check between unrelated clocks; the handshake holds each word for at least two receiving edges.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same for the return direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
