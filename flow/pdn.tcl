# Power grid: rails, straps with block pins, and the SRAMs' supply pins
source [file dirname [info script]]/common.tcl
load_stage 2_scan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected > 0} { error "pdn: $unconnected supply pins are left unconnected" }
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins $pdn(pin_layer)
foreach layer $pdn(rail_layers) {
  add_pdn_stripe -grid core_grid -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
# A strap entry may end with a count of pairs and the net that starts each pair
foreach strap $pdn(straps) {
  lassign $strap layer width spacing pitch offset count first
  set options {}
  if {$count ne ""} { lappend options -number_of_straps $count }
  if {$first ne ""} { lappend options -starts_with $first }
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$options
}
# A connection may end with further options of the via stacks
foreach connect $pdn(connects) {
  lassign $connect lower upper cut_pitch options
  if {$cut_pitch ne ""} { lappend options -cut_pitch $cut_pitch }
  add_pdn_connect -grid core_grid -layers [list $lower $upper] {*}$options
}

# SRAM supply pins run along M4 and are crossed by the M5 straps
if {[llength $macros] > 0} {
  define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macros \
    -halo {1.0 1.0 1.0 1.0}
  foreach strap [expr {[info exists pdn(macro_straps)] ? $pdn(macro_straps) : {}}] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid sram_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach connect $pdn(macro_connects) {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid sram_grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid sram_grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

level_step pdn

file mkdir $results/reports
pdngen -failed_via_report $results/reports/3_pdn_failed_vias.rpt
level_step pdn_built
file mkdir $results/reports
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
report_stage 3_pdn
