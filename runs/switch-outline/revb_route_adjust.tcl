# Rev B with the global router's full M3 and M5 capacity
source [file dirname [info script]]/../../flow/settings/mrn_switch_revb.tcl

# Routing
# The band between the tile windows holds no cells, so the reserve for pin access
# is taken off the vertical layers that carry the crossbar's cut.
set route(adjustments) {{M2 0.25} {M3 0.0} {M4 0.25} {M5 0.0} {M6 0.25}}
