# Switch partition interfaces in the 1.15 GHz grade
#
# The pin groups are Rev A's (mrn_switch.ports.sdc), which stays as signed off.
# Each group's budget is set in mrn_switch_1150.budgets.sdc from the grade's flat
# prototype: the earliest input arrival, in ps after the switch's mean clock
# arrival, and the latest input arrival or the time that an output leaves to the
# level above, as a share of the period, so that the shift mode scales it.

# Drivers and loads
# Timing views for the top are written with sdc_views set, because the top's own
# cells already drive these pins and a driver here would be counted twice.
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
source $sdc_dir/mrn_switch_1150.budgets.sdc

# group, direction, ports
foreach {group direction ports} {
  tiles_in  input  {tq_valid* tq_targets* fifo_credit*}
  flits_in  input  {in0_flit* in1_flit* in2_flit* in3_flit*}
  grant_out output {grant*}
  tiles_out output {out0_* out1_* out2_* out3_* err_credit*}
  reset_in  input  {rst_n}
  scan_in   input  {scan_in*}
  scan_out  output {scan_out*}
} {
  lassign $budget($group) earliest share
  set objects [get_ports $ports]
  set_${direction}_delay {*}$core -max [expr {$share * $period}] $objects
  set_${direction}_delay {*}$core -min $earliest $objects
}
