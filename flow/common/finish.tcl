# Final views

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common spares.tcl]
set ::clock_tree_built 1
load_layout_stage $layout_dir 9_recovery
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set block [ord::get_db_block]

# Check the placement and the supplies of every cell, fill included
global_connect
check_placement -verbose
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
check_supply_nets $supplies

# Check that every spare came through, and list them
write_spare_list [file join $final_dir ${level}_spares.csv]

# Write the database, the netlist without fill, decap and taps, and the parasitics
write_def [file join $final_dir $level.def]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([is_fill $master] || [string match TAPCELL* [$master getName]]) && [lsearch $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical [file join $final_dir $level.v]
set spef [file join $final_dir $level.spef]
extract_wires $spef
time_with $spef
report_stage 7_finish

# Write the partition's abstract, every layer it routes on blocked
if {$level eq "tss_partition"} {
  set lef [file join $final_dir $level.lef]
  write_abstract_lef -bloat_occupied_layers $lef.new
  replace_if_changed $lef.new $lef
}
puts "Final views in $final_dir"
