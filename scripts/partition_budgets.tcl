# Port budgets of one partition in one mode, as its constraints set them on its own layout

source [file dirname [info script]]/flat_load.tcl

set mode $::env(CHECK_MODE)
set out_file $::env(CHECK_OUT)/$mode.sdc
file mkdir $::env(CHECK_OUT)
write_sdc $out_file

# The flat check reads only these lines, so each must be there
set channel [open $out_file]
set text [read $channel]
close $channel
foreach pattern {create_clock set_input_delay set_output_delay "set_clock_uncertainty -setup" "set_clock_uncertainty -hold"} {
  if {[string first $pattern $text] < 0} {
    puts "partition budgets $mode $corner: FAIL, no $pattern in $out_file"
    exit 1
  }
}
puts "budgets: $out_file"
puts "partition budgets $mode $corner: PASS"
