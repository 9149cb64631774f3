# gatesyn script for one level: gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES FILES..
lassign $argv top out sdc blackboxes
set files [lrange $argv 4 end]
file mkdir $out
set_thread_count 4

# Slow corner, three thresholds; the macro's Liberty goes last because the first sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}

# Wires from the kit's layers
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeregfile_128x64.lef]

# Cells left out
# Flip-flops only as DFFHQNx1, whose scan twin SDFHx1 the layout swaps in,
# and never at SLVT. Scan flops, clock gates and latches come only where the RTL places them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
  DFFHQNx2* DFFHQNx3* DFFHQN*_ASAP7_75t_SL
}

# Registers stay as written, in their own polarity, so that the RTL check and equivalence pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set read_words [list -top $top]
foreach box $blackboxes {
  lappend read_words -blackbox $box
}
read_rtl {*}$read_words {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% later than the layout's own derate, which leaves room for what placement loses
set_timing_derate -late -cell_delay 1.10

# The instantiated clock gates stay, including any whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -effort high -stages $out/stages
write_netlist $out/synth.v

# Reports: the estimate of the layout first, then ideal clocks and unbuffered nets
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/timing.rpt
report_worst_slack -max >> $out/timing.rpt
report_tns -max >> $out/timing.rpt
report_checks -path_count 20 -format end >> $out/timing.rpt

# Threshold mix
set total 0
array set by_vt {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr by_vt($vt)
  } else {
    incr by_vt(other)
  }
}
set channel [open $out/cells.rpt a]
puts $channel "\nThreshold mix"
foreach vt {R L SL other} {
  puts $channel [format "%-6s %8d %6.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($total, 1)}]]
}
puts $channel [format "%-6s %8d" total $total]
close $channel

# Libraries, in the order read, for the equivalence job
set channel [open $out/liberty.txt w]
puts $channel [join $libraries \n]
close $channel
