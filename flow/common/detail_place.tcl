# Repair and detailed placement

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]
load_stage 3_global_place
set_dont_use $repair_dont_use

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design {*}[repair_design_margins]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_detail_place_repaired_design

# Repair setup at the slow corner
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_detail_place

save_stage 4_detail_place
write_verilog [file join $place_dir $level.v]

# Route globally once to judge congestion; the routes are not kept
tee -variable route_log {global_route -allow_congestion -verbose}
report_overflow 4_detail_place $route_log
