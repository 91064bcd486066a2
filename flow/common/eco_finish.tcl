# Final views of a metal-only change

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common spares.tcl]
source [file join $flow_dir common eco_spares.tcl]
set eco_dir $::env(ECO_DIR)
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

set ::clock_tree_built 1
load_layout_stage $eco_dir 2_route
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

# List the spares, used ones marked
write_eco_spare_list [file join $final_dir ${level}_spares.csv]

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
report_stage eco_finish

# Write the partition's abstract, every layer it routes on blocked
if {$level eq "tss_partition"} {
  write_abstract_lef -bloat_occupied_layers [file join $final_dir $level.lef]
}
puts "Final views in $final_dir"
