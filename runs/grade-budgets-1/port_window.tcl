# Clock arrival of each port stage's registers against the mean over the
# top's registers, each midway between its early and late arrival, as
# sign-off's window for port registers counts them (record grade-budgets-1).
# Run in a flow session of the top (FLOW_* as make sets them for the views
# step) with Q_CORNER slow or fast, from the repository's root.
source flow/common.tcl

set corner $::env(Q_CORNER)
set timing_corners [list $corner [dict get {slow SS fast FF} $corner]]
read_libraries [list $corner]
read_physical
read_db $results/10_fill.odb
set ::clock_tree_built 1
read_constraints
read_routed_parasitics $results/10_fill.spef
set mean [mean_clock_arrival core_clk]
puts [format "corner %s mean %.1f window %.2f" $corner $mean [expr {0.05 * 869}]]

# Flit registers and the stage's other registers, clock gates left out
foreach stage {u_up0 u_up1 u_up2 u_up3 u_br0 u_br1 u_br2 u_br3 u_regs} {
  foreach kind {flit other} {
    set low 1e9
    set high -1e9
    set count 0
    set sum 0
    foreach pin [get_pins -quiet $stage.*/CLK] {
      set cell [get_cells -of_objects $pin]
      if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} { continue }
      if {[string match ICG* [get_property $cell ref_name]]} { continue }
      if {($kind eq "flit") != [regexp {(tile_flit|br_flit)} [get_full_name $cell]]} { continue }
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      incr count
      set sum [expr {$sum + $arrival}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    if {$count} {
      puts [format "%-6s %-5s %4d registers, %6.1f to %6.1f ps, mean %6.1f" $stage $kind $count $low $high [expr {$sum / $count}]]
    }
  }
}
