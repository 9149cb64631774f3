# Rev B top: Rev A's settings with the north strip given up and the narrower switch
set revision B
source [file dirname [info script]]/mrn_node.tcl
