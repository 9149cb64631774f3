# Rev B at 55.188 um, M1 in the band, and few cells in the rows beside the band near the faces
source [file dirname [info script]]/revb_band_m1_inset.tcl

# Placement
# With M1 in the band, the last violations sat in the first 2.5 um above the
# band within 11 um of the east face, among the first pins' port buffers.
# Half band, strip height, reach from each face and density in percent.
set place(band_corner_strips) {10.2 2.7 14.0 10}
set level_steps(global_place) [file dirname [info script]]/band_corner_rows.tcl
set level_steps(repair_design) [file dirname [info script]]/band_corner_rows.tcl
