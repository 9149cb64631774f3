# Rev B at 55.188 um with M1 in the band and the upper windows' pins 1.0 um farther from it
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Pins
# The M6 straps at 10.1 to 10.8 um below the midline leave M4 alone to the lower
# windows' first pins, so their flit pins reach full density 11.5 um out. Above
# the midline the straps lie inside the first 0.3 um, and the flit pins began at
# full density 10.9 um out, where the last violations were. The upper groups
# start 11.5 um out, like the lower ones.
set pin_groups {
  {left  {$die_h / 2 - 10.5} {$die_h / 2 - 60.0}
    {tq_valid[0] tq_targets[0] tq_targets[1] tq_targets[2] tq_targets[3] grant[0] out0_valid fifo_credit[0] {out0_flit[*] in0_flit[*]}}}
  {left  {$die_h / 2 + 11.5} {$die_h / 2 + 60.0}
    {tq_valid[1] tq_targets[4] tq_targets[5] tq_targets[6] tq_targets[7] grant[1] out1_valid fifo_credit[1] {out1_flit[*] in1_flit[*]}}}
  {right {$die_h / 2 - 10.5} {$die_h / 2 - 60.0}
    {tq_valid[2] tq_targets[8] tq_targets[9] tq_targets[10] tq_targets[11] grant[2] out2_valid fifo_credit[2] {out2_flit[*] in2_flit[*]}}}
  {right {$die_h / 2 + 11.5} {$die_h / 2 + 60.0}
    {tq_valid[3] tq_targets[12] tq_targets[13] tq_targets[14] tq_targets[15] grant[3] out3_valid fifo_credit[3] {out3_flit[*] in3_flit[*]}}}
  {top   {$die_w * 0.15} {$die_w * 0.85} {err_credit[*] rst_n scan_en scan_in[*] core_clk scan_out[*]}}
}
