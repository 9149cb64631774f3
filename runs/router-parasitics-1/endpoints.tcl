# Worst endpoints of a routed top in the flow's own session (flow/common.tcl, both
# corners, the partitions' views) on one set of parasitics (record router-parasitics-1)
# Environment: RP_TOP (mrn_node or mrn_node_revb), RP_RESULTS (the top's flow folder),
# RP_DB (a database there, without .odb), RP_VIEWS (folder of the partitions' views),
# RP_SPEF (a SPEF file, or "router" for the router's own extraction), RP_COUNT, RP_OUT,
# and RP_SDC_AGAIN (0 keeps the port budgets that the stage's constraints took on
# placement estimates, as the routed repair has them; 1 by default).
foreach name {RP_TOP RP_RESULTS RP_DB RP_VIEWS RP_SPEF RP_COUNT RP_OUT} {
  if {![info exists ::env($name)]} { puts "FAIL: $name is not set"; exit 1 }
}
set here [file dirname [file normalize [info script]]]
set ::env(FLOW_LEVEL) $::env(RP_TOP)
set ::env(FLOW_DESIGN) mrn_node
set ::env(FLOW_STAGE) endpoints
set ::env(FLOW_THREADS) 4
set ::env(FLOW_RESULTS) $::env(RP_RESULTS)
set ::env(FLOW_SDC) [file normalize $here/../../constraints/mrn_node.func.sdc]
set ::env(FLOW_PARTITION_VIEWS) $::env(RP_VIEWS)
set ::clock_tree_built 1
source $here/../../flow/common.tcl
load_stage $::env(RP_DB)

# Parasitics, then the constraints again so that the port budgets count from the
# mean clock arrival on these wires, as sign-off's session does
if {$::env(RP_SPEF) eq "router"} {
  set_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set ::env(RP_SPEF) $::env(RP_OUT).spef
  write_spef $::env(RP_SPEF)
}
proc read_parasitics {} { read_spef $::env(RP_SPEF) }
read_parasitics
if {![info exists ::env(RP_SDC_AGAIN)] || $::env(RP_SDC_AGAIN)} {
  read_sdc $::env(FLOW_SDC)
  free_case_ports
  set_propagated_clock [all_clocks]
  read_parasitics
}

set out [open $::env(RP_OUT) w]
foreach {check corner} {max slow min fast min slow} {
  set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count $::env(RP_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    puts $out [format "%s %s %s %.2f %s" $check $corner [get_full_name [get_property $end endpoint]] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]]]
  }
  puts [format "endpoints: %s %s worst %.2f ps, %d ends" $check $corner \
    [get_property [lindex $ends 0] slack] [llength $ends]]
}
# Every input pin of a partition but its clock, worst over both corners
foreach pin [get_pins {u_tile*/* u_switch/*} -filter "direction == input"] {
  if {[string match */core_clk [get_full_name $pin]] || [string match */apb_clk [get_full_name $pin]]} { continue }
  foreach {check property} {max slack_max min slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < 1e6} {
      puts $out [format "%s pin %s %.2f -" $check [get_full_name $pin] $slack]
    }
  }
}
close $out
