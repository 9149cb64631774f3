# Switch partition, 1.15 GHz grade: Rev A's settings, outline and pins at 869 ps
source [file dirname [info script]]/mrn_switch.tcl
