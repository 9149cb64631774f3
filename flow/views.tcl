# Views of a partition for the top: abstract, netlist and one Liberty a session
source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_VIEW_CORNER)
set views $results/views
file mkdir $views

if {$corner eq "abstract"} {
  read_physical
  read_db $results/$::env(FLOW_VIEW_FROM).odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
  exit
}

# One corner a session, so that each view keeps its own clock-to-output.
# The SDC is read without its input drivers, which the top's own cells provide.
set view_corners {slow SS typical TT fast FF}
set timing_corners [list $corner [dict get $view_corners $corner]]
read_libraries [list $corner]
read_physical
read_db $results/$::env(FLOW_VIEW_FROM).odb
set ::sdc_views 1
read_constraints

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
