# Timing repair after the clock tree

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]

# Time the tree with port budgets counted from the registers' mean arrival
set ::clock_tree_built 1
load_layout_stage $layout_dir 5_1_clock_tree
set_dont_use $repair_dont_use
time_with placement
report_stage 5_cts_tree

# Repair slew and load, then setup and hold in every mode at both corners.
# Hold repair keeps the setup margin, so that a hold buffer shared by several
# loads lands on the branches that can take it.
repair_limits placement
repair_timing -setup -setup_margin $setup_margin {*}[hook setup_options]
if {$cts_repair_hold} {
  repair_hold $cts_hold_margin $cts_hold_margin placement
}
detailed_placement
check_placement -verbose
time_with placement
report_stage 5_cts

save_stage 5_cts
