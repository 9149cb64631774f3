# Session set-up shared by every stage

set level    $::env(FLOW_LEVEL)
set design   [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : $level}]
set stage    $::env(FLOW_STAGE)
set results  $::env(FLOW_RESULTS)
set flow_dir [file normalize [file dirname [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# FLOW_SETTINGS names another settings file, for a trial run in a folder of its own
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings/$level.tcl"}]

# Kit files
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set macro_lefs  {}
set macro_libs  {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
set lib_dir $platform/lib/NLDM
proc kit_libs {corner_tag} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  return $files
}

proc read_libraries {corners} {
  global macro_libs timing_corners partition_libs
  define_corners {*}$corners
  foreach corner $corners {
    set views [expr {[info exists partition_libs] ? [dict get $partition_libs $corner] : {}}]
    foreach file [concat [kit_libs [dict get $timing_corners $corner]] $macro_libs $views] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global tech_lef platform vt_flavours macro_lefs partition_lefs
  read_lef $tech_lef
  foreach vt $vt_flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs { read_lef $lef }
  if {[info exists partition_lefs]} {
    foreach lef $partition_lefs { read_lef $lef }
  }
}

# Options of a hold repair from a level's settings. A level that sets
# route(hold_met_untouched) gets the router's own option that leaves ends which
# already meet the margin alone; FLOW_HOLD_MET_OPTION names it.
proc hold_repair_options {options} {
  global route
  if {[info exists route(hold_met_untouched)] && $route(hold_met_untouched)} {
    if {![info exists ::env(FLOW_HOLD_MET_OPTION)]} { error "hold repair: FLOW_HOLD_MET_OPTION is not set" }
    lappend options {*}$::env(FLOW_HOLD_MET_OPTION)
  }
  return $options
}

# Steps of a level's own, named in its settings by the point of a stage where they run
proc level_step {point} {
  global level_steps
  if {[info exists level_steps($point)]} {
    uplevel #0 [list source $level_steps($point)]
  }
}

# The scan enable is held at 0 in the functional mode, where the timer sees no
# slew on its tree. The layout stages time it as a free input, so that repairs
# keep that tree within its limits; the views keep the constraints as written.
proc free_case_ports {} {
  global timing
  if {[info exists timing(case_free_ports)] && ![info exists ::sdc_views]} {
    foreach port $timing(case_free_ports) { unset_case_analysis [get_ports $port] }
  }
}

# Constraints and wire values
proc read_constraints {} {
  global platform dont_use
  if {[info exists ::env(FLOW_CLOCK_BUILT)]} { set ::clock_tree_built 1 }
  read_sdc $::env(FLOW_SDC)
  free_case_ports
  if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
  source $platform/setRC.tcl
  set_dont_use $dont_use

  # Behind a tree the port budgets refer to the register nearest the mean clock
  # arrival, which needs wire values: without them a register behind a long
  # trunk wire looks average and becomes the reference. Read them again.
  if {[info exists ::clock_tree_built]} {
    estimate_parasitics -placement
    read_sdc $::env(FLOW_SDC)
    free_case_ports
    set_propagated_clock [all_clocks]
  }
}

# Extraction takes the cut resistances from the technology, whose LEF gives none,
# so every via would count as a short. They are set from the kit's own RC values
# (kilohms there) before each extraction. Without them the flow read link 3's
# path to tile 3 20 ps faster than the sign-off extraction.
proc set_cut_resistances {} {
  global platform
  set tech [ord::get_db_tech]
  set count 0
  set channel [open $platform/setRC.tcl]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} { error "no cut resistance found in $platform/setRC.tcl" }
}

# Parasitics of a routed layout from the open extractor, the one that sign-off runs,
# written from a DEF in a session of its own
proc open_extract {def spef} {
  global results flow_dir
  file delete -force $spef
  exec env FLOW_EXTRACT_DEF=$def FLOW_EXTRACT_SPEF=$spef \
    openroad -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/open_extract.tcl \
    > $results/logs/[file rootname [file tail $spef]].extract.log 2>@1
  if {![file exists $spef]} { error "the open extractor wrote no parasitics for $def" }
}

# Sign-off reads the parasitics before the constraints, so its port budgets count
# from the register nearest the mean clock arrival on the extracted wires. A stage
# chooses that register on placement estimates, so the constraints are read again
# after the parasitics.
proc read_routed_parasitics {spef} {
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
  free_case_ports
  if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
  read_spef $spef
}

proc load_stage {previous} {
  global results timing_corners
  read_libraries [dict keys $timing_corners]
  read_physical
  read_db $results/$previous.odb
  read_constraints
}

# Saved results of a stage
proc save_stage {name} {
  global results
  write_db  $results/$name.odb
  write_def $results/$name.def
}

proc report_stage {name} {
  global results
  set report $results/reports/$name.rpt
  file mkdir $results/reports
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match "FILL*" [$master getName]]} { continue }
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $cell_area}] }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set out [open $report w]
  puts $out "stage $name"
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
  puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  foreach {kind suffix} {overflow_markers congestion drc_markers drc} {
    set file $results/reports/$name.$suffix.rpt
    if {[file exists $file]} {
      set count 0
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        if {[string match "violation type*" $line]} { incr count }
      }
      close $channel
      puts $out "$kind $count"
    }
  }
  close $out
  puts [exec cat $report]
}

proc report_paths {name} {
  global results
  set file $results/reports/$name.paths.rpt
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}
