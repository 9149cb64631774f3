# On-chip variation, shared by every level and mode

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macro comes with a typical view only, so it gets twice the margin.
# Above the tiles the library is loaded but has no instance, which the guard allows.
set regfile_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile_cells]} {
  set_timing_derate -early -cell_delay 0.90 $regfile_cells
  set_timing_derate -late -cell_delay 1.10 $regfile_cells
}
