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

# Partition port budgets
# Each partition was signed off against budgets counted from its own mean clock arrival, so the
# level must keep them: inputs may change no earlier than the minimum and must settle by the
# maximum, and outputs must be given the share of the cycle that the partition left them.
# CHECK_BUDGETS holds pairs of instance and the constraints that its level's session wrote.
proc read_budgets {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set budgets [dict create]
  foreach line $lines {
    if {[regexp {^create_clock .*-period ([0-9.]+)} $line -> value]} {
      dict set budgets .period $value
      continue
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) core_clk$} $line -> kind value]} {
      dict set budgets .$kind $value
      continue
    }
    if {![regexp {^set_(input|output)_delay } $line -> direction]} { continue }
    if {![regexp {^set_(?:input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{core_clk\}\](.*)\[get_ports \{([^\}]+)\}\]$} $line -> value options ports]} {
      error "unread line in $file: $line"
    }
    set bounds {}
    if {[string first "-min" $options] >= 0} { lappend bounds min }
    if {[string first "-max" $options] >= 0} { lappend bounds max }
    if {![llength $bounds]} { set bounds {min max} }
    foreach port $ports {
      foreach bound $bounds {
        set key [list $port $direction $bound]
        # A rise and a fall budget leave the one that asks more of the level
        if {[dict exists $budgets $key]} {
          set old [dict get $budgets $key]
          set value [expr {$bound eq "min" ? max($old, $value) : min($old, $value)}]
        }
        dict set budgets $key $value
      }
    }
  }
  foreach key {.period .setup .hold} {
    if {![dict exists $budgets $key]} { error "no [string range $key 1 end] in $file" }
  }
  return $budgets
}

# Clock pins of a partition's registers, as its own budgets count them: rising-edge flops,
# without the macros and the clock gates
proc partition_sinks {instance} {
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} { continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} { continue }
    set passes 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $out clocks]]} { set passes 1 }
    }
    if {!$passes} { lappend sinks $pin }
  }
  return $sinks
}

proc finite {value} {
  expr {$value ne "" && [string is double $value] && abs($value) < 1e20}
}

# Earliest and latest arrival at a pin over both edges, and the required times of its paths
proc pin_times {pin} {
  set times [dict create]
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    set setup_slack [get_property $pin slack_max_$edge]
    set hold_slack [get_property $pin slack_min_$edge]
    if {[finite $early]} {
      dict set times early [expr {[dict exists $times early] ? min([dict get $times early], $early) : $early}]
      if {[finite $hold_slack]} {
        set need [expr {$early - $hold_slack}]
        dict set times hold_required [expr {[dict exists $times hold_required] ? max([dict get $times hold_required], $need) : $need}]
      }
    }
    if {[finite $late]} {
      dict set times late [expr {[dict exists $times late] ? max([dict get $times late], $late) : $late}]
      if {[finite $setup_slack]} {
        set need [expr {$late + $setup_slack}]
        dict set times setup_required [expr {[dict exists $times setup_required] ? min([dict get $times setup_required], $need) : $need}]
      }
    }
  }
  return $times
}

# Leaf pins on a partition pin's net, inside the partition or outside it, through other partitions
proc leaf_pins {pin side} {
  if {$side eq "inside"} {
    set nets [get_nets -quiet [get_full_name $pin]]
  } else {
    set nets [get_nets -quiet -of_objects $pin]
  }
  set leaves {}
  foreach other [get_pins -quiet -of_objects $nets] {
    if {$other eq $pin || [get_full_name $other] eq [get_full_name $pin]} { continue }
    if {[get_property $other is_hierarchical]} {
      if {$side eq "outside"} {
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $other]]] {
          if {![get_property $leaf is_hierarchical]} { lappend leaves $leaf }
        }
      }
      continue
    }
    lappend leaves $other
  }
  return $leaves
}

set budget_pairs [expr {[info exists ::env(CHECK_BUDGETS)] ? $::env(CHECK_BUDGETS) : ""}]
if {[llength $budget_pairs]} {
  note "\npartition port budgets, from each partition's mean clock arrival (ps)"
  note [format "  %-9s %-10s %5s %6s %7s %9s  %s" instance check pins broken budget margin "worst pin (its figure)"]
  foreach {instance file} $budget_pairs {
    if {![file readable $file]} {
      lappend failures "no budgets for $instance ($file)"
      continue
    }
    if {[catch {read_budgets $file} budgets]} {
      lappend failures $budgets
      continue
    }
    set sinks [partition_sinks $instance]
    if {![llength $sinks]} {
      lappend failures "$instance: no register clock pins"
      continue
    }
    set sum 0.0
    foreach sink $sinks {
      set early [get_property $sink arrival_min_rise]
      set late [get_property $sink arrival_max_rise]
      if {![finite $early] || ![finite $late]} {
        lappend failures "$instance: no clock arrival at [get_full_name $sink]"
        set sum ""
        break
      }
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    if {$sum eq ""} { continue }
    set mean [expr {$sum / [llength $sinks]}]
    note [format "  %-9s mean clock arrival %.1f over %d registers" $instance $mean [llength $sinks]]
    set period [dict get $budgets .period]

    # Each pin's figure is the time that the level gives it, counted so that a broken budget has
    # a negative margin. Inputs are read at their driver, which is early, and at their latest
    # load inside, which is late; outputs at the partition's driver for setup and at the latest
    # load outside for hold, so that the wire between always counts against the level.
    set tally [dict create]
    set constants 0
    set unbudgeted {}
    set broken {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set port [get_name $pin]
      set direction [get_property $pin direction]
      if {[get_property $pin is_clock] || [llength [get_property $pin clocks]]} { continue }
      if {$direction ni {input output}} { continue }
      if {![dict exists $budgets [list $port $direction min]] && ![dict exists $budgets [list $port $direction max]]} {
        lappend unbudgeted $port
        continue
      }
      set measures {}
      if {$direction eq "input"} {
        set times [pin_times $pin]
        if {![dict exists $times early]} {
          set drivers [lmap leaf [leaf_pins $pin outside] {if {[get_property $leaf direction] eq "output"} {set leaf} else continue}]
          if {([llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]])
              || ![llength [leaf_pins $pin inside]]} {
            incr constants
          } else {
            lappend failures "$instance/$port: no arrival"
          }
          continue
        }
        set late [dict get $times late]
        foreach leaf [leaf_pins $pin inside] {
          set value [get_property $leaf arrival_max_rise]
          if {[finite $value]} { set late [expr {max($late, $value)}] }
          set value [get_property $leaf arrival_max_fall]
          if {[finite $value]} { set late [expr {max($late, $value)}] }
        }
        lappend measures input min [expr {[dict get $times early] - $mean}]
        lappend measures input max [expr {$late - $mean}]
      } else {
        set times [pin_times $pin]
        if {![dict exists $times setup_required] && ![dict exists $times hold_required]} {
          # An output that nothing outside times (a scan output of the last chain stage, a spare)
          if {![llength [lmap leaf [leaf_pins $pin outside] {if {[get_property $leaf direction] eq "input"} {set leaf} else continue}]]} {
            incr constants
          } else {
            lappend failures "$instance/$port: no required time"
          }
          continue
        }
        set hold_required ""
        foreach leaf [leaf_pins $pin outside] {
          if {[get_property $leaf direction] ne "input"} { continue }
          set leaf_times [pin_times $leaf]
          if {[dict exists $leaf_times hold_required]} {
            set value [dict get $leaf_times hold_required]
            set hold_required [expr {$hold_required eq "" ? $value : max($hold_required, $value)}]
          }
        }
        if {$hold_required ne ""} {
          lappend measures output min [expr {$hold_required - [dict get $budgets .hold] - $mean}]
        }
        if {[dict exists $times setup_required]} {
          lappend measures output max [expr {$mean + $period - [dict get $budgets .setup] - [dict get $times setup_required]}]
        }
      }
      foreach {side bound value} $measures {
        set key [list $port $side $bound]
        if {![dict exists $budgets $key]} { continue }
        set budget [dict get $budgets $key]
        # Input minimum: arrival no earlier than the budget. Input maximum and both output
        # figures: the level's time within the budget (an output minimum of 0 lets the level
        # need the data no later than the mean clock arrival).
        switch ${side}_$bound {
          input_min { set margin [expr {$value - $budget}] }
          input_max { set margin [expr {$budget - $value}] }
          output_max { set margin [expr {$budget - $value}] }
          output_min { set margin [expr {-$budget - $value}] }
        }
        set group [regsub {\[[0-9]+\]$} $port ""]
        foreach key [list ${side}_$bound [list ${side}_$bound $group]] {
          if {![dict exists $tally $key]} { dict set tally $key [list 0 0 "" "" ""] }
          lassign [dict get $tally $key] count failed worst worst_pin worst_budget
          incr count
          if {$margin < 0} { incr failed }
          if {$worst eq "" || $margin < $worst} {
            set worst $margin
            set worst_pin [format "%s (%.1f)" $port $value]
            set worst_budget $budget
          }
          dict set tally $key [list $count $failed $worst $worst_pin $worst_budget]
        }
        if {$margin < 0} { lappend broken [list $margin $port ${side}_$bound $value $budget] }
      }
    }
    foreach check {input_min input_max output_min output_max} {
      if {![dict exists $tally $check]} {
        note [format "  %-9s %-10s no pins" $instance $check]
        continue
      }
      note [format "  %-9s %-10s %5d %6d %7.1f %9.1f  %s" $instance $check {*}[lrange [dict get $tally $check] 0 1] \
        [lindex [dict get $tally $check] 4] {*}[lrange [dict get $tally $check] 2 3]]
    }
    # Each pin group's worst, in the report alone
    foreach key [lsort [dict keys $tally]] {
      if {[llength $key] != 2} { continue }
      lassign [dict get $tally $key] count failed worst worst_pin worst_budget
      puts $report [format "    %-9s %-10s %-14s %5d %6d %7.1f %9.1f  %s" $instance {*}$key $count $failed $worst_budget $worst $worst_pin]
    }
    if {$constants} { note "  $instance: $constants pins tied, unread inside or untimed outside, not judged" }
    if {[llength $unbudgeted]} {
      note "  $instance: [llength [lsort -unique $unbudgeted]] pins without a budget, not judged: [lrange [lsort -unique $unbudgeted] 0 9]"
    }
    if {[llength $broken]} {
      lappend failures "$instance: [llength $broken] budgets broken"
      foreach entry [lrange [lsort -real -index 0 $broken] 0 19] {
        lassign $entry margin port check value budget
        note [format "    broken: %-24s %-10s %8.1f against %7.1f (%.1f)" $port $check $value $budget $margin]
      }
    }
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
