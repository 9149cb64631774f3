# Rev B with the cells held near their pins, leaving the middle columns to the cut
source [file dirname [info script]]/../../flow/settings/mrn_switch_revb.tcl

# Placement
set place(density) 0.70
