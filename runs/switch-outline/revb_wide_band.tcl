# Rev B with the crossbar band 4 um wider on each side
source [file dirname [info script]]/../../flow/settings/mrn_switch_revb.tcl

# Floorplan
set floorplan(keep_outs) {
  {0 {$die_h / 2 - 14.2} {$die_w} {$die_h / 2 + 14.2}}
}
