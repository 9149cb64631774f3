# Outline at the bound of the two crossbar cuts, pins on every usable face track
source [file dirname [info script]]/../../flow/settings/mrn_switch.tcl

# Floorplan
# The width is Rev B's, which puts the 2,304 north-south wires on about 88% of the
# M3 and M5 tracks. The height puts the same count west-east on about 88% of the
# M4 and M6 tracks (278 rows, die 76.14 um).
set floorplan(core_size) {54.108 75.06}

# No band is kept free of rows, since the outline has no room for one.
set floorplan(keep_outs) {}

# Pins
# Each face half takes its ports from the midline outward, on every M4 and M6
# track that the straps leave. The tiles' windows are not kept.
set pin_groups {
  {left  {$die_h / 2 - 0.2} {0.5}
    {tq_valid[0] tq_targets[0] tq_targets[1] tq_targets[2] tq_targets[3] grant[0] out0_valid fifo_credit[0] {out0_flit[*] in0_flit[*]}}}
  {left  {$die_h / 2 + 0.2} {$die_h - 0.5}
    {tq_valid[1] tq_targets[4] tq_targets[5] tq_targets[6] tq_targets[7] grant[1] out1_valid fifo_credit[1] {out1_flit[*] in1_flit[*]}}}
  {right {$die_h / 2 - 0.2} {0.5}
    {tq_valid[2] tq_targets[8] tq_targets[9] tq_targets[10] tq_targets[11] grant[2] out2_valid fifo_credit[2] {out2_flit[*] in2_flit[*]}}}
  {right {$die_h / 2 + 0.2} {$die_h - 0.5}
    {tq_valid[3] tq_targets[12] tq_targets[13] tq_targets[14] tq_targets[15] grant[3] out3_valid fifo_credit[3] {out3_flit[*] in3_flit[*]}}}
  {top   {$die_w * 0.15} {$die_w * 0.85} {err_credit[*] rst_n scan_en scan_in[*] core_clk scan_out[*]}}
}

# Placement
# Cells fill about 59% of this core after port buffering, so the spread target
# must lie above that.
set place(density) 0.70
