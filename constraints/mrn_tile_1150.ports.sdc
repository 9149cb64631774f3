# Port tile interfaces in the 1.15 GHz grade
#
# The pin groups are Rev A's (mrn_tile.ports.sdc), which stays as signed off. Each
# group's budget is set in mrn_tile_1150.budgets.sdc from the grade's flat prototype:
# the earliest input arrival, in ps after the tile's mean clock arrival, and the
# latest input arrival or the time that an output leaves to the level above, as a
# share of the period, so that the shift mode scales it.

# Drivers and loads
# Timing views for the top are written with sdc_views set, because the top's own
# cells already drive these pins and a driver here would be counted twice.
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
source $sdc_dir/mrn_tile_1150.budgets.sdc

# group, direction, ports
foreach {group direction ports} {
  upstream_valid input {up_valid}
  upstream_in  input  {up_flit*}
  upstream_out output {up_credit up_ack_valid up_ack_tag*}
  acks_in      input  {ack_valid* ack_tag*}
  branch_out   output {br_valid br_flit*}
  error_out    output {err*}
  branch_in    input  {br_credit}
  tile_config  input  {tile_id*}
  config_in    input  {rst_n range_lo* range_hi*}
  switch_out   output {tq_valid tq_targets* sw_flit* fifo_credit}
  grant_in     input  {grant}
  crossbar_in  input  {xb_valid xb_flit*}
  scan_in      input  {scan_in*}
  scan_out     output {scan_out*}
} {
  lassign $budget($group) earliest share
  set objects [get_ports $ports]
  set_${direction}_delay {*}$core -max [expr {$share * $period}] $objects
  set_${direction}_delay {*}$core -min $earliest $objects
}
