# Rev A switch input hold budgets, read by both modes through mrn_switch.ports.sdc
#
# In the routed Rev A node at FF (release-1.3, sign-off's netlists and
# parasitics, loaded flat as the flat timing check loads them, both modes alike)
# the switch's registers are clocked 232.7 ps after the node's clock on average.
# The earliest flit bit reaches the switch 33.8 ps after that mean (in2_flit[177],
# from tile 2's input-link register: 33.8 ps at the tile's driver, 34.4 ps at the
# switch's first cell), the target queues and FIFO credits 67.8 ps after it
# (tq_valid[3]) and the reset 93.5 ps after it. The budgets keep about half of the
# flits' margin (16.8 ps), and 39.8 ps or more elsewhere, for changes in the top's
# clock tree; the flat hold check at FF on the node proves them. The scan inputs
# arrived 10.3 ps after it (scan_in[2]) and keep 0 ps.
set flit_input_min 17
set input_min 28
