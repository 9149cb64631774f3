# Switch partition settings by stage

# Libraries
set vt_flavours {RVT LVT SLVT}
set timing_corners {slow SS fast FF}
set macros {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
# The outline comes from the faces and the crossbar, not from the cell count:
# each side face spans two 50 um tile windows across the 20 um mid channel, and
# the crossbar's 2,300 wires across the midline need about 60 um of M3 and M5.
set floorplan(core_size) {58.92 120.96}
set floorplan(core_space) 0.54
set floorplan(max_layer) M6
# M6 tracks start 12 nm up like the M4 tracks, so that the top's tracks meet the
# pins of mirrored copies on both layers
set floorplan(track_offsets) {M6 0.012}
set floorplan(macro_halo) 2.0

# The crossbar's vertical wires all cross the band between the tile windows,
# so the band is kept free of cells and its M3 is left to them.
set floorplan(keep_outs) {
  {0 {$die_h / 2 - 10.2} {$die_w} {$die_h / 2 + 10.2}}
}

# Pins
# A tile's pin at a distance d below its inner corner faces the switch at
# 10 um + d from the die's horizontal midline, in the same order.
set pin_groups {
  {left  {$die_h / 2 - 10.5} {$die_h / 2 - 60.0}
    {tq_valid[0] tq_targets[0] tq_targets[1] tq_targets[2] tq_targets[3] grant[0] out0_valid fifo_credit[0] {out0_flit[*] in0_flit[*]}}}
  {left  {$die_h / 2 + 10.5} {$die_h / 2 + 60.0}
    {tq_valid[1] tq_targets[4] tq_targets[5] tq_targets[6] tq_targets[7] grant[1] out1_valid fifo_credit[1] {out1_flit[*] in1_flit[*]}}}
  {right {$die_h / 2 - 10.5} {$die_h / 2 - 60.0}
    {tq_valid[2] tq_targets[8] tq_targets[9] tq_targets[10] tq_targets[11] grant[2] out2_valid fifo_credit[2] {out2_flit[*] in2_flit[*]}}}
  {right {$die_h / 2 + 10.5} {$die_h / 2 + 60.0}
    {tq_valid[3] tq_targets[12] tq_targets[13] tq_targets[14] tq_targets[15] grant[3] out3_valid fifo_credit[3] {out3_flit[*] in3_flit[*]}}}
  {top   {$die_w * 0.15} {$die_w * 0.85} {err_credit[*] rst_n scan_en scan_in[*] core_clk scan_out[*]}}
}
set pin_layers(horizontal) {M4 M6}
set pin_layers(vertical) {M5}

# Power grid
set pdn(rail_layers) {M1 M2}
# The M5 straps are centred on the core, so that the port buffers along the east
# and west faces lie within 2.5 um of a strap; from the west edge the east face
# had 5.2 um of rail and dropped 0.62% on VSS.
set pdn(straps) {
  {M5 0.12 0.072 5.4 2.5}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn(pin_layer) M6
set pdn(connects) {{M1 M2 {}} {M2 M5 {}} {M5 M6 {}}}
set pdn(macro_straps) {}
set pdn(macro_connects) {}

# Scan
set scan(chains) 4
set scan(flop_pattern) DFFHQN*
set scan(scan_flop) SDFHx1_ASAP7_75t_R
set scan(reorder_clock) core_clk

# Timing
set timing(case_free_ports) {scan_en}

# Placement
# The outline is set by the pins, so the cells are spread for wiring room.
set place(density) 0.40
set place(buffer_ports) 1
# The timing-driven placement left 797 port buffers more than 10 um from their
# pins (release-1.3), the farthest 112 um, and each such port's view carries the
# wire to its buffer. After the electrical repair each one moves beside its pin,
# as in the Rev B switch.
set place(port_buffer_reach) 10.0
set level_steps(repair_design) [file dirname [info script]]/../port_buffer_pins.tcl

# Electrical repair
set repair(slew_margin) 10
set repair(cap_margin) 10

# Clock tree
set cts(wire_layer) M5
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(max_skew) 40
set cts(cluster_size) 24
set cts(setup_margin) 10
set cts(hold_margin) 10
# Once the tree stands, the chains are ordered along it and each ends beside its
# scan_out pin. Stitched by location, chain 1 ended far from its pin, and the flat
# timing of the node missed by 1.0 ps at SS on scan_out[17].
set level_steps(tree_built) [file dirname [info script]]/../scan_reorder.tcl

# Routing
set route(signal_min_layer) M2
set route(clock_min_layer) M4
set route(adjustments) {{M2-M6 0.25}}
set route(setup_margin) 0
set route(hold_margin) 5
set route(detail_iterations) 64
set route(extra_calls) 3

# Fill
set fill(cells) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
