# Flat clock insertion delay, skew and clock slew of one level in one mode and corner

source [file dirname [info script]]/flat_load.tcl

set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)
set judge_latency $::env(CHECK_LATENCY)
set max_latency $::env(CHECK_MAX_LATENCY_PS)
set max_skew $::env(CHECK_MAX_SKEW_PS)
file mkdir $out_dir
set report [open $out_dir/${mode}_${corner}.rpt w]
set failures {}

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Clock-path slew limit, if the constraints or a file that they source set one
proc sdc_files {file} {
  set files [list $file]
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {-> name} [regexp -all -inline -line {^\s*source\s+\$sdc_dir/(\S+)} $text] {
    lappend files {*}[sdc_files [file join [file dirname $file] $name]]
  }
  return $files
}
set slew_limit ""
foreach file [sdc_files $sdc_file] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(-?[0-9.]+)\s.*-clock_path} $line -> value]} {
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
  }
  close $channel
}

note "clock tree of $top, mode $mode, corner $corner (ps)"
with_output_to_variable text { report_clock_latency -digits 1 }
puts $report "\nLatency with the constraints' derates\n$text"

# Insertion delay and skew are the tree's own, without the OCV derates that the timing checks add
unset_timing_derate

# Pins of the clock network: every leaf pin that a clock reaches as a clock
set clock_pins {}
foreach pin [get_pins -quiet -hierarchical *] {
  if {[get_property $pin is_hierarchical]} { continue }
  if {[llength [get_property $pin clocks]]} { lappend clock_pins $pin }
}

# Sinks: clock inputs of cells that pass no clock on (flops and SRAMs; clock gates and buffers pass it)
proc passes_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { return 1 }
  }
  return 0
}
set sinks {}
foreach pin $clock_pins {
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} { continue }
  if {![passes_clock [get_cells -of_objects $pin]]} { lappend sinks $pin }
}

if {$judge_latency} {
  note [format "  %-8s %7s %9s %9s %7s  %s" clock sinks min max skew "latest sink"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest ""
    set earliest ""
    set count 0
    set over {}
    foreach pin $sinks {
      if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} { continue }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        lappend failures "no clock arrival at [get_full_name $pin]"
        continue
      }
      incr count
      if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
      if {$arrival > $max_latency} { lappend over [list $arrival [get_full_name $pin]] }
    }
    if {$count == 0} {
      lappend failures "$name reaches no register"
      continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    note [format "  %-8s %7d %9.1f %9.1f %7.1f  %s" $name $count [lindex $earliest 0] [lindex $latest 0] $skew [lindex $latest 1]]
    note "           earliest sink [lindex $earliest 1]"
    if {[llength $over]} {
      lappend failures "$name: [llength $over] sinks over $max_latency ps, up to [format %.1f [lindex $latest 0]]"
      foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts $report [format "    over: %9.1f %s" {*}$entry]
      }
    }
    if {$skew > $max_skew} {
      lappend failures [format "%s: skew %.1f ps over %s" $name $skew $max_skew]
    }
  }
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} { incr unclocked }
  }
  if {$unclocked} { lappend failures "$unclocked register clock pins see no clock" }
}

# Clock slew at every pin of the tree
set worst_slew 0.0
set worst_pin ""
set slow_pins {}
foreach pin $clock_pins {
  if {[get_property $pin is_hierarchical]} { continue }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} { continue }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} { lappend slow_pins [list $slew [get_full_name $pin]] }
}
if {$slew_limit eq ""} {
  note [format "clock slew: worst %.1f at %s; not judged, since the constraints set no clock-path max transition" $worst_slew $worst_pin]
} else {
  note [format "clock slew: worst %.1f at %s against %s on %d clock pins" $worst_slew $worst_pin $slew_limit [llength $clock_pins]]
  if {[llength $slow_pins]} {
    lappend failures "[llength $slow_pins] clock pins over the $slew_limit ps slew limit"
    foreach entry [lrange [lsort -real -decreasing -index 0 $slow_pins] 0 19] {
      puts $report [format "    slow: %9.1f %s" {*}$entry]
    }
  }
}
if {[llength $clock_pins] == 0} { lappend failures "no clock pins found" }

close $report
if {[info exists ::check_incomplete]} {
  puts "clock tree $mode $corner: INCOMPLETE, $::check_incomplete"
  exit 3
}
if {[llength $failures]} {
  puts "clock tree $mode $corner: FAIL, [join $failures {, }]"
  exit 1
}
puts "clock tree $mode $corner: PASS"
