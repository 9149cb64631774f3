# Port tile, 1.15 GHz grade: Rev A's settings, outline and pins at 869 ps
source [file dirname [info script]]/mrn_tile.tcl

# Clock tree
# At 869 ps sign-off holds port registers within 43.45 ps of the mean. Behind
# Rev A's padding buffer the input register came 44.4 ps ahead of it at SS, and
# 47.7 ps behind a regular-threshold one of the same size (record
# grade-budgets-1). A BUFx5 there puts it 13 ps later at SS and 8 ps at FF, in
# the tile's own timing.
set cts(early_gate_padding) {
  u_input_link.u_in_gate.u_icg BUFx5_ASAP7_75t_R
  u_branch_fifo.u_fin_gate.u_icg BUFx12f_ASAP7_75t_L
}
