# Views of a level for the level above: abstract, netlist, parasitics and one Liberty a session
source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_VIEW_CORNER)
set source $::env(FLOW_VIEW_FROM)
set views $results/views
file mkdir $views
set spef $results/$source.spef
if {[regexp {^(\d+)_} $source -> number] && $number >= 7} { set ::clock_tree_built 1 }

if {$corner eq "abstract"} {
  read_physical
  read_db $results/$source.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  # The handed-off parasitics come from the open extractor, the one that sign-off
  # runs: the router's own extraction reads the top's long nets up to 47 ps apart
  # from it on a path (record node-views-1).
  file delete -force $views/$design.spef
  if {[regexp {^(\d+)_} $source -> number] && $number >= 9} {
    set def $views/$design.extract.def
    write_def $def
    exec env FLOW_EXTRACT_DEF=$def FLOW_EXTRACT_SPEF=$views/$design.spef \
      openroad -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/open_extract.tcl \
      > $results/logs/views_extract.log 2>@1
    file delete $def
    if {![file exists $views/$design.spef]} { error "views: the open extractor wrote no parasitics" }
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

if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
