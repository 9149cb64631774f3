# Filler cells, then the final database, netlist and parasitics
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
# FLOW_START names the database of a stage that a level puts after routing
load_stage [expr {[info exists ::env(FLOW_START)] ? $::env(FLOW_START) : "9_detail_route"}]

# Fillers alone: decap cells placed after routing can break spacing to the wires
filler_placement $fill(cells)
global_connect
check_placement -verbose

save_stage 10_fill
write_def $results/final.def
write_verilog $results/10_fill.v
# The final parasitics come from the open extractor, as sign-off's do
open_extract $results/final.def $results/10_fill.spef
read_routed_parasitics $results/10_fill.spef
report_stage 10_fill
report_paths 10_fill
