# Flat timing of one level in one mode and corner, with the paths across partition edges

source [file dirname [info script]]/flat_load.tcl

set mode $::env(CHECK_MODE)
# Checks judged at this corner: setup, hold or both
set checks $::env(CHECK_CHECKS)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set report_file $out_dir/${mode}_${corner}.rpt
set report [open $report_file w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc slack_of {text} {
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
  return ""
}

# Whole level
set failures {}
set figures [dict create \
  setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
  hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]
note "flat timing of $top, mode $mode, corner $corner (ps)"
dict for {name value} $figures {
  note [format "  %-10s %10.1f" $name $value]
}
foreach check $checks {
  set wns [dict get $figures ${check}_wns]
  if {$wns eq "" || ![string is double $wns]} {
    lappend failures "no $check slack"
  } elseif {$wns < 0} {
    lappend failures [format "%s WNS %.1f ps" $check $wns]
  }
}

with_output_to_variable text { report_checks -path_delay max -digits 1 }
puts $report "\nWorst setup path\n$text"
with_output_to_variable text { report_checks -path_delay min -digits 1 }
puts $report "\nWorst hold path\n$text"

# Paths that enter or leave each partition
set partitions [get_cells -quiet -filter "is_hierarchical == 1" *]
note "\npaths across partition edges: worst slack (ps)"
note [format "  %-10s %-4s %10s %10s" instance side setup hold]
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach side {in out} {
    set direction [expr {$side eq "in" ? "input" : "output"}]
    set pins [get_pins -quiet -of_objects $partition -filter "direction == $direction"]
    if {[llength $pins] == 0} {
      lappend failures "$name has no $direction pins"
      continue
    }
    set row {}
    foreach {kind label} {max setup min hold} {
      with_output_to_variable text { report_checks -path_delay $kind -through $pins -digits 1 }
      set slack [slack_of $text]
      lappend row [expr {$slack eq "" ? "-" : $slack}]
      puts $report "\nWorst $label path through the $direction pins of $name\n$text"
    }
    note [format "  %-10s %-4s %10s %10s" $name $side {*}$row]
  }
}
if {[llength $partitions] == 0} {
  note "  none: $top holds no partition"
}

# The worst crossing paths, by endpoint
if {[llength $partitions]} {
  set edge_pins [get_pins -quiet -of_objects $partitions]
  foreach {kind label} {max setup min hold} {
    with_output_to_variable text {
      report_checks -path_delay $kind -through $edge_pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    }
    note "\nworst $label endpoints of paths across partition edges\n$text"
  }
}

close $report
puts "paths: $report_file"
if {[info exists ::check_incomplete]} {
  puts "flat timing $mode $corner: INCOMPLETE, $::check_incomplete"
  exit 3
}
if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL, [join $failures {, }]"
  exit 1
}
puts "flat timing $mode $corner: PASS"
