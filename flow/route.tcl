# Routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_clock

step "global route"
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
global_route -congestion_report_file $reports_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global_route_before_repair

step "repair on global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(setup_margin) -skip_gate_cloning
repair_timing -hold -hold_margin $repair(hold_margin)
limit_slvt
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
save_stage 6_global_route
report_stage 6_global_route

step "detailed route"
detailed_route -output_drc $reports_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $route(signal_layers) -] 1]
save_stage 7_route
