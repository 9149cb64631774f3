# Partitions joined to the top's grid: their M6 pins meet the M7 straps that cross them
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
foreach connect $pdn(partition_connects) {
  lassign $connect lower upper cut_pitch
  add_pdn_connect -grid partition_grid -layers [list $lower $upper] -cut_pitch $cut_pitch
}
