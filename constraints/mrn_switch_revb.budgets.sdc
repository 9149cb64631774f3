# Rev B switch input hold budgets, read by both modes
#
# In the routed Rev B node at FF (release-1.0) the earliest flit bit reaches the
# switch 30.4 ps after the switch's mean clock arrival (in2_flit[177], from tile
# 2's input-link register), the target queues and FIFO credits 65.8 ps after it
# and the reset 49.1 ps after it. The budgets keep about half of the flits'
# margin, and 21 ps elsewhere, for changes in the top's clock tree; the flat hold
# check at FF on the node proves them. The scan inputs arrived 4.7 ps after it
# and keep 0 ps.
set flit_input_min 15
set input_min 28
