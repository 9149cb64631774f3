# Rev B top after the ID ECO: the frozen Rev B settings and the ECO's own
source [file dirname [info script]]/mrn_node_revb.tcl

# Fillers within this many um of the register that the new gate feeds are taken
# out while the gate is placed
set eco(filler_reach) 8.0
