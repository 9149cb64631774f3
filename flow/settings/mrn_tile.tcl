# Port tile settings by stage

# Libraries
set vt_flavours {RVT LVT SLVT}
set timing_corners {slow SS fast FF}
set macros {fakeregfile_128x64}
# Repairs may size the scan flops up, since the swap puts in SDFHx1 everywhere.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# Floorplan
# The outline was sized at RTL freeze from the synthesized area at the starting
# utilization of 53%, with the width over height held at the 2x2 grid's 115 to
# 100, and stays at that 115.074 x 100.44 um, since the top is built around it.
# A hair comes off the core so that the sum of exact sizes gains no site.
set floorplan(core_space) 0.54
set floorplan(core_size) [list [expr {115.074 - 2 * $floorplan(core_space) - 0.001}] [expr {100.44 - 2 * $floorplan(core_space) - 0.001}]]
set floorplan(max_layer) M6
# M6 tracks start 12 nm up like the M4 tracks, so that the top's tracks meet the
# pins of mirrored copies on both layers
set floorplan(track_offsets) {M6 0.012}

# SRAM row
# The nine slices sit flush with the bottom of the core, backs together in
# pairs, so that each channel serves the pins of two macros.
set floorplan(macro_halo) 2.0
set floorplan(macro_orients) {R0 MY}

# Pins, in the tile's own R0 frame
# Each group runs from the first coordinate toward the second along its edge.
# Ports in one braced pair are interleaved bit by bit.
set pin_groups {
  {left  {$die_h - 0.5}  {$die_h - 25.0} {br_valid br_credit br_flit[*]}}
  {left  {$die_h - 25.5} {$die_h - 50.0} {up_valid up_credit up_ack_valid up_ack_tag[*] up_flit[*]}}
  {right {$die_h - 0.5}  {$die_h - 50.0} {tq_valid tq_targets[*] grant xb_valid fifo_credit {xb_flit[*] sw_flit[*]}}}
  {top   {$die_w * 0.2}  {$die_w * 0.8}  {tile_id[*] range_lo[*] rst_n scan_en scan_in[*] core_clk scan_out[*] ack_valid[*] ack_tag[*] err[*] range_hi[*]}}
}
set pin_layers(horizontal) {M4 M6}
set pin_layers(vertical) {M5}

# Power grid
set pdn(rail_layers) {M1 M2}
set pdn(straps) {
  {M5 0.12 0.072 2.7 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn(pin_layer) M6
set pdn(connects) {{M1 M2 {}} {M2 M5 {}} {M5 M6 {}}}
# Each SRAM draws 2 mW through its M4 rails, so it gets M5 straps of its own at
# a quarter of the core pitch, joined to the core's M6 straps.
set pdn(macro_straps) {
  {M5 0.12 0.072 1.35 0.30}
}
set pdn(macro_connects) {{M4 M5 {}} {M5 M6 {}}}

# Scan
set scan(chains) 4
set scan(flop_pattern) DFFHQN*
set scan(scan_flop) SDFHx1_ASAP7_75t_R
set scan(reorder_clock) core_clk

# Timing
set timing(case_free_ports) {scan_en}

# Placement
set place(density) 0.60
set place(buffer_ports) 1

# Electrical repair
set repair(slew_margin) 10
set repair(cap_margin) 10

# Clock tree
set cts(wire_layer) M5
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(max_skew) 40
set cts(cluster_size) 24
# The gates of the input register, of the FIFO's input register and of the
# SRAMs hang on the tree's first net, so that the registers that take the
# tile's link and crossbar inputs are clocked ahead of the tile's mean, and the
# SRAMs ahead of their write data. The SRAMs' gates take a buffer of their own
# for each three slices.
set cts(early_gate_clock) core_clk
set cts(early_gates) {u_input_link.u_in_gate.u_icg u_branch_fifo.u_fin_gate.u_icg}
# Straight on the first net, in_q came 47.4 ps before the tile's mean at SS,
# past sign-off's 47.15 ps window for port registers, and fin_q 43.4 ps, so
# each of the two gates sits behind one buffer.
set cts(early_gate_padding) {
  u_input_link.u_in_gate.u_icg BUFx12f_ASAP7_75t_L
  u_branch_fifo.u_fin_gate.u_icg BUFx12f_ASAP7_75t_L
}
set cts(buffered_gates) {u_branch_fifo.g_slice*.u_*_gate.u_icg}
set cts(buffered_gate_cell) ICGx4_ASAP7_75t_R
set cts(buffered_gate_runs) 3
set cts(buffered_gate_buffer) BUFx12f_ASAP7_75t_L
# In release-1.4 the runs of slices 0 to 2 and 3 to 5 clocked their SRAMs 10.6
# and 4.5 ps ahead of the run of slices 6 to 8 at SS, and the earliest SRAM set
# the flat skew at 105.4 ps; the two runs take one buffer each ahead of theirs.
set cts(buffered_gate_padding) {
  0 BUFx12f_ASAP7_75t_L
  1 BUFx12f_ASAP7_75t_L
}
set cts(setup_margin) 10
set cts(hold_margin) 10
# Once the tree stands, the chains are ordered along it, so that a hop between
# flops of different clock gates is rare and hold repair has little to pad.
set level_steps(tree_built) [file dirname [info script]]/../scan_reorder.tcl

# Routing
set route(signal_min_layer) M2
set route(clock_min_layer) M4
set route(adjustments) {{M2-M6 0.25}}
set route(setup_margin) 0
set route(hold_margin) 5
# Ends that already meet the margin after the clock tree get no more padding
set route(hold_met_untouched) 1
set route(detail_iterations) 64
set route(extra_calls) 2

# Fill
set fill(cells) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
