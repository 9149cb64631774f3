# Port tile, 1.15 GHz grade: Rev A's settings, outline and pins at 869 ps
source [file dirname [info script]]/mrn_tile.tcl

# Clock tree
# At 869 ps sign-off holds port registers within 43.45 ps of the mean, and behind
# Rev A's low-threshold padding buffer the input register came 44.4 ps ahead at
# SS (record grade-budgets-1): its gate takes the regular-threshold buffer of the
# same size, a few ps slower.
set cts(early_gate_padding) {
  u_input_link.u_in_gate.u_icg BUFx12f_ASAP7_75t_R
  u_branch_fifo.u_fin_gate.u_icg BUFx12f_ASAP7_75t_L
}
