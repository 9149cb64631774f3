# Rev B at 55.188 um, M1 inside the band, port buffers moved only beyond 20 um
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Placement
# The rows beside the band at the faces held 79 to 82 port buffers in 3.3 um
# above the band and 62 to 66 below it, where the last violations were. A buffer
# moves to its pin only when placement left it more than 20 um away, which still
# keeps the wire behind any pin under 5 fF.
set place(port_buffer_reach) 20.0
