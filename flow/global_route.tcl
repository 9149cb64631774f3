# Global route, judged for overflow and timing before detailed routing
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_stage 7_cts

set_routing_layers -signal $route(signal_min_layer)-$floorplan(max_layer) -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach adjustment $route(adjustments) {
  set_global_routing_layer_adjustment {*}$adjustment
}

# A level may give signals M1 inside its keep-outs, which hold no rows and so no
# rails or pins. Everywhere else that layer is closed to the global router, so
# the detailed router finds no guide on it there.
if {$route(signal_min_layer) ne "M2"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
  set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
  # An inset keeps the layer changes off the rows at the keep-out's edges
  set inset [expr {[info exists route(signal_min_layer_inset)] ? $route(signal_min_layer_inset) : 0.0}]
  set open_bottom 0.0
  foreach box [lsort -real -index 1 [lmap box $floorplan(keep_outs) {lmap value $box {expr $value}}]] {
    lassign $box x1 y1 x2 y2
    set y1 [expr {$y1 + $inset}]
    set y2 [expr {$y2 - $inset}]
    if {$y1 > $open_bottom} {
      set_global_routing_region_adjustment [list 0 $open_bottom $die_w $y1] \
        -layer $route(signal_min_layer) -adjustment 1.0
    }
    set open_bottom $y2
  }
  set_global_routing_region_adjustment [list 0 $open_bottom $die_w $die_h] \
    -layer $route(signal_min_layer) -adjustment 1.0
}
global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $results/reports/8_global_route.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
# A level with many port inputs may let hold repair add more buffers than the default
set hold_options [hold_repair_options [expr {[info exists route(hold_options)] ? $route(hold_options) : {}}]]
repair_timing -hold -hold_margin $route(hold_margin) {*}$hold_options
level_step route_repair
detailed_placement
global_route -start_incremental
global_route -end_incremental

global_route -guide_file $results/8_global_route.guide
estimate_parasitics -global_routing
save_stage 8_global_route
report_stage 8_global_route
report_paths 8_global_route
