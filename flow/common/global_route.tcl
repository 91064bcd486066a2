# Global route and repair

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]
set ::clock_tree_built 1
load_layout_stage $layout_dir 5_cts
set_dont_use $repair_dont_use
time_with placement

# Route globally, with a congestion map for inspection
set congestion_report [file join $report_dir 6_1_congestion.rpt]
tee -variable route_log {global_route -congestion_report_file $congestion_report -verbose}
set overflow [report_overflow 6_1_global_route $route_log]
if {$overflow > 0} {
  save_stage 6_1_global_route-failed
  error "global route overflows by $overflow tracks; see $congestion_report"
}
time_with global_routing
report_stage 6_1_global_route_unrepaired

# Repair on the routes, rerouting the nets that repair touches
global_route -start_incremental
repair_limits global_routing
repair_timing -setup -setup_margin $setup_margin {*}[hook setup_options]
repair_hold $hold_margin $hold_input_margin global_routing
detailed_placement
global_route -end_incremental
check_placement -verbose
time_with global_routing
report_stage 6_1_global_route

# Judge the route: detailed routing starts only with timing nearly met
set setup_misses [failing_paths max $route_setup_limit]
set hold_misses [failing_paths min $route_hold_limit]
foreach path [feedthrough_paths max 0] {
  puts [format "Port to port, left to the constraints: %.1f ps %s to %s in %s" {*}$path]
}
foreach path [lrange [concat $setup_misses $hold_misses] 0 19] {
  puts [format "Miss: %.1f ps %s to %s in %s" {*}$path]
}
if {[llength $setup_misses] + [llength $hold_misses] > 0} {
  save_stage 6_1_global_route-failed
  error "timing misses at global route: [llength $setup_misses] setup ends under $route_setup_limit ps,\
         [llength $hold_misses] hold ends under $route_hold_limit ps"
}

save_stage 6_1_global_route
