# Rev A outline with each window's inputs on M4 and its outputs on M6
source [file dirname [info script]]/../../flow/settings/mrn_switch.tcl

# Pins
# A fifth field names the layers of a group. Inputs and outputs are each spread
# over their own layer's tracks in the window, so bit j of a tile's input and of
# its output lie at about the same height, one above the other.
set pin_groups {
  {left  {$die_h / 2 - 10.5} {$die_h / 2 - 60.0}
    {tq_valid[0] tq_targets[0] tq_targets[1] tq_targets[2] tq_targets[3] fifo_credit[0] in0_flit[*]} M4}
  {left  {$die_h / 2 - 10.5} {$die_h / 2 - 60.0} {grant[0] out0_valid out0_flit[*]} M6}
  {left  {$die_h / 2 + 10.5} {$die_h / 2 + 60.0}
    {tq_valid[1] tq_targets[4] tq_targets[5] tq_targets[6] tq_targets[7] fifo_credit[1] in1_flit[*]} M4}
  {left  {$die_h / 2 + 10.5} {$die_h / 2 + 60.0} {grant[1] out1_valid out1_flit[*]} M6}
  {right {$die_h / 2 - 10.5} {$die_h / 2 - 60.0}
    {tq_valid[2] tq_targets[8] tq_targets[9] tq_targets[10] tq_targets[11] fifo_credit[2] in2_flit[*]} M4}
  {right {$die_h / 2 - 10.5} {$die_h / 2 - 60.0} {grant[2] out2_valid out2_flit[*]} M6}
  {right {$die_h / 2 + 10.5} {$die_h / 2 + 60.0}
    {tq_valid[3] tq_targets[12] tq_targets[13] tq_targets[14] tq_targets[15] fifo_credit[3] in3_flit[*]} M4}
  {right {$die_h / 2 + 10.5} {$die_h / 2 + 60.0} {grant[3] out3_valid out3_flit[*]} M6}
  {top   {$die_w * 0.15} {$die_w * 0.85} {err_credit[*] rst_n scan_en scan_in[*] core_clk scan_out[*]}}
}

# The floorplan places one group at a time through the global variable group, and
# takes the side faces' layers from pin_layers(horizontal) at each call.
proc pick_group_layers {args} {
  global group pin_layers
  set layers [lindex $group 4]
  set pin_layers(horizontal) [expr {$layers ne "" ? $layers : {M4 M6}}]
}
trace add variable ::group write pick_group_layers
