# Switch partition interfaces, as shares of the clock period
#
# The switch abuts the inner faces of all four tiles. Its outputs are registered,
# and its inputs feed the target queues, the crossbar and the credit counters.

# Drivers and loads
# Timing views for the top are written with sdc_views set, because the top's own
# cells already drive these pins and a driver here would be counted twice.
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Earliest input arrivals, in ps. Rev A takes them from the Rev A node
# (mrn_switch.budgets.sdc); the Rev B constraints set them from the Rev B node
# before they read this file, and then read no Rev A budget.
if {![info exists flit_input_min] || ![info exists input_min]} {
  source $sdc_dir/mrn_switch.budgets.sdc
}

# Target queue entries and FIFO credits from the tiles' registers
set tiles_in [get_ports {tq_valid* tq_targets* fifo_credit*}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $tiles_in
set_input_delay {*}$core -min $input_min $tiles_in

# Popped flits, registered in the tiles' input links
set flits_in [get_ports {in0_flit* in1_flit* in2_flit* in3_flit*}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $flits_in
set_input_delay {*}$core -min $flit_input_min $flits_in

# Grants and crossbar outputs toward the tiles, and credit errors toward the top
set tiles_out [get_ports {grant* out0_* out1_* out2_* out3_* err_credit*}]
set_output_delay {*}$core -max [expr {0.50 * $period}] $tiles_out
set_output_delay {*}$core -min 0 $tiles_out

# Reset from the top's reset tree, registered on entry
set reset_in [get_ports rst_n]
set_input_delay {*}$core -max [expr {0.60 * $period}] $reset_in
set_input_delay {*}$core -min $input_min $reset_in

# Scan chains, reached from the north pins through the top
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
