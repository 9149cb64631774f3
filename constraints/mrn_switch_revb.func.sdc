# Rev B switch partition, functional mode
#
# Rev A's constraints with the Rev B input hold budgets
source [file dirname [file normalize [info script]]]/mrn_switch_revb.budgets.sdc
source [file dirname [file normalize [info script]]]/mrn_switch.func.sdc
