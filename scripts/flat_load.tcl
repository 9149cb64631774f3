# One level, flat, at one corner, with the parasitics of every instance

proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# CHECK_SPEFS holds pairs of instance path and file, "." for the level's own nets
foreach name {CHECK_TOP CHECK_CORNER CHECK_SDC CHECK_NETLISTS CHECK_SPEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { check_fail "$name is not set" }
}
set top $::env(CHECK_TOP)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set netlists $::env(CHECK_NETLISTS)
set spefs $::env(CHECK_SPEFS)
if {[info exists ::env(CHECK_THREADS)] && [llength [info commands set_thread_count]]} {
  set_thread_count $::env(CHECK_THREADS)
}

# Kit libraries of the one corner, every flavour, and the register file's only view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
foreach file [concat $libraries $netlists [list $sdc_file]] {
  if {![file readable $file]} { check_fail "missing $file" }
}
foreach library $libraries { read_liberty $library }

# Netlists, linked through the hierarchy
foreach netlist $netlists { read_verilog $netlist }
if {[catch {link_design $top} message]} { check_fail "link of $top: $message" }
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match mrn_* $master] && [get_property $cell is_hierarchical] == 0} {
    check_fail "[get_full_name $cell] ($master) is a black box: give its netlist"
  }
}

proc read_parasitics {} {
  global spefs
  foreach {path file} $spefs {
    if {$path eq "-"} { continue }
    if {![file readable $file]} { check_fail "missing $file" }
    if {$path eq "."} {
      read_spef $file
    } else {
      if {[llength [get_cells -quiet $path]] == 0} { check_fail "no instance $path for $file" }
      read_spef -path $path $file
    }
  }
}

# The constraints ask for the mean clock arrival, so parasitics go first. The loads that the
# constraints then set are timed right only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# Every loaded net must carry parasitics; a dangling output (an adder's unused carry) needs none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
  check_fail "no count of unannotated drivers in the annotation report"
}
set unannotated 0
set in_list 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * unannotated drivers*" $line]} { set in_list 1; continue }
  if {[string match "Found *" $line]} { set in_list 0; continue }
  if {!$in_list || [string trim $line] eq ""} { continue }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set loads 0
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
  } else {
    set loads 1
  }
  if {$loads > 0} {
    puts "no parasitics: [string trim $line]"
    incr unannotated
  }
}
puts "parasitics: $listed drivers without, $unannotated of them loaded"
# A level whose own wiring is not extracted yet can still be looked at, but never passes
if {$unannotated > 0} {
  if {[info exists ::env(CHECK_UNANNOTATED)] && $::env(CHECK_UNANNOTATED) eq "report"} {
    set ::check_incomplete "$unannotated loaded nets have no parasitics"
  } else {
    check_fail "$unannotated loaded nets have no parasitics"
  }
}
