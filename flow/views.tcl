# Views of a level for the level above: abstract, netlist, parasitics and one Liberty a session
source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_VIEW_CORNER)
set source $::env(FLOW_VIEW_FROM)
set views $results/views
file mkdir $views
set spef $results/$source.spef
if {[regexp {^(\d+)_} $source -> number] && $number >= 7} { set ::clock_tree_built 1 }
set routed [expr {[info exists number] && $number >= 9}]

if {$corner eq "abstract"} {
  read_physical
  read_db $results/$source.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  # The handed-off parasitics come from the open extractor, the one that sign-off
  # runs, and the Liberty views below are timed on them
  file delete -force $views/$design.spef
  if {$routed} {
    set def $views/$design.extract.def
    write_def $def
    open_extract $def $views/$design.spef
    file delete $def
  }
  exit
}

# One corner a session, so that each view keeps its own clock-to-output.
# The SDC is read without its input drivers, which the top's own cells provide.
set view_corners {slow SS typical TT fast FF}
set timing_corners [list $corner [dict get $view_corners $corner]]

# A top reads its partitions' Liberty at the view's corner, which its stages may not load
if {[info exists partitions]} {
  set partition_libs [dict create $corner {}]
  foreach partition $partitions {
    dict lappend partition_libs $corner $partition_folder($partition)/views/${partition}_$corner.lib
  }
}
read_libraries [list $corner]
read_physical
read_db $results/$source.odb
set ::sdc_views 1
read_constraints

if {$routed} {
  read_routed_parasitics $views/$design.spef
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
